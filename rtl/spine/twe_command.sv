// Command unit. It takes one register packet at a time from the command
// stream, executes it on the spine registers or on one partition's register
// bus, and answers with a status word and, for a read, a data word. Partition
// addresses that are unmapped, or writes to their read-only registers, are
// answered here without a bus request.
module twe_command #(
    parameter int LANES = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  cmd_valid,
    output logic                  cmd_ready,
    input  logic [31:0]           cmd_data,
    output logic                  rsp_valid,
    input  logic                  rsp_ready,
    output logic [31:0]           rsp_data,

    output logic [3:0]            reg_valid,
    output logic                  reg_write,
    output logic [7:0]            reg_addr,
    output logic [31:0]           reg_wdata,
    input  logic [3:0]            reg_rvalid,
    input  logic [3:0][31:0]      reg_rdata,

    output logic                  commit_valid,
    output logic [4:0]            commit_context,
    output logic [39:5]           commit_payload_base,
    output logic [31:5]           commit_payload_size,
    output logic [39:5]           commit_header_base,
    output logic [19:0]           commit_header_size,
    input  logic [31:0]           commit_pending,

    input  logic [7:0][31:0]      frames,
    input  logic [7:0][5:0]       port_status,
    input  logic [7:0][31:0]      tiles_dropped,
    input  logic [1:0][31:0]      axi_errors,
    input  logic [1:0][6:0]       axi_outstanding
);

    localparam logic [31:0] SPINE_ID = 32'h5457_4501;

    localparam logic [1:0] OP_READ  = 2'd0;
    localparam logic [1:0] OP_WRITE = 2'd1;

    localparam logic [1:0] STATUS_OK       = 2'd0;
    localparam logic [1:0] STATUS_UNMAPPED = 2'd1;
    localparam logic [1:0] STATUS_INVALID  = 2'd2;

    typedef enum logic [2:0] {
        HEADER,
        DATA,
        LOOKUP,
        DECODE,
        PARTITION,
        STATUS,
        READ_DATA
    } state_t;

    state_t state;

    // Command port. The word and the handshake are registered as they arrive
    // and only cmd_ready is computed from the pins, to keep the port paths
    // short.
    logic        command_taken;
    logic [31:0] command_word;
    logic        expect_data;

    always_ff @(posedge clk) begin
        command_word <= cmd_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            command_taken <= 1'b0;
            cmd_ready     <= 1'b0;
            expect_data   <= 1'b0;
        end else begin
            command_taken <= cmd_valid && cmd_ready;
            if (cmd_valid && cmd_ready) begin
                if (!expect_data && cmd_data[31:30] == OP_WRITE) begin
                    expect_data <= 1'b1;
                end else begin
                    expect_data <= 1'b0;
                    cmd_ready   <= 1'b0;
                end
            end else if (state == HEADER && !command_taken && !expect_data) begin
                cmd_ready <= 1'b1;
            end
        end
    end

    // Packet
    logic [1:0]  op;
    logic [2:0]  unit;
    logic [7:0]  address;
    logic [31:0] write_data;
    logic [31:0] read_data;

    // Spine registers
    logic [31:0] scratch;
    logic [31:5] stage_payload_lo;
    logic [7:0]  stage_payload_hi;
    logic [31:5] stage_payload_size;
    logic [31:5] stage_header_lo;
    logic [7:0]  stage_header_hi;
    logic [19:0] stage_header_size;

    // Spine read selects, decoded from the header word as it is taken so
    // that the read multiplexer starts from registered one-hot selects
    logic [14:0]       header_register_select;
    logic [23:0]       header_counter_select;
    logic [14:0]       register_select;
    logic [23:0]       counter_select;
    logic [14:0][31:0] register_values;
    logic [23:0][31:0] counter_values;
    logic [31:0]       spine_value;
    logic              spine_readable;
    logic              spine_writable;
    logic [7:0]        write_target;

    always_comb begin
        header_register_select = '0;
        case (command_word[7:0])
            8'h00: header_register_select[0] = 1'b1;
            8'h01: header_register_select[1] = 1'b1;
            8'h02: header_register_select[2] = 1'b1;
            8'h08: header_register_select[3] = 1'b1;
            8'h09: header_register_select[4] = 1'b1;
            8'h0A: header_register_select[5] = 1'b1;
            8'h0B: header_register_select[6] = 1'b1;
            8'h0C: header_register_select[7] = 1'b1;
            8'h0D: header_register_select[8] = 1'b1;
            8'h0E: header_register_select[9] = 1'b1;
            8'h0F: header_register_select[14] = 1'b1;
            8'h30: header_register_select[10] = 1'b1;
            8'h31: header_register_select[11] = 1'b1;
            8'h32: header_register_select[12] = 1'b1;
            8'h33: header_register_select[13] = 1'b1;
            default: begin
            end
        endcase
    end

    // Counters of port N sit at 0x10 + 4N to 0x12 + 4N
    always_comb begin
        header_counter_select = '0;
        for (int n = 0; n < 8; n++) begin
            for (int f = 0; f < 3; f++) begin
                if (command_word[7:0] == 8'(16 + 4 * n + f)) begin
                    header_counter_select[3 * n + f] = 1'b1;
                end
            end
        end
    end

    assign register_values[0]  = SPINE_ID;
    assign register_values[1]  = scratch;
    assign register_values[2]  = 32'(LANES);
    assign register_values[3]  = {stage_payload_lo, 5'd0};
    assign register_values[4]  = 32'(stage_payload_hi);
    assign register_values[5]  = {stage_payload_size, 5'd0};
    assign register_values[6]  = {stage_header_lo, 5'd0};
    assign register_values[7]  = 32'(stage_header_hi);
    assign register_values[8]  = 32'(stage_header_size);
    assign register_values[9]  = '0;
    assign register_values[10] = axi_errors[0];
    assign register_values[11] = axi_errors[1];
    assign register_values[12] = 32'(axi_outstanding[0]);
    assign register_values[13] = 32'(axi_outstanding[1]);
    assign register_values[14] = commit_pending;

    for (genvar n = 0; n < 8; n++) begin : g_counter
        assign counter_values[3 * n]     = frames[n];
        assign counter_values[3 * n + 1] = 32'(port_status[n]);
        assign counter_values[3 * n + 2] = tiles_dropped[n];
    end

    always_comb begin
        spine_value = '0;
        for (int i = 0; i < 15; i++) begin
            spine_value = spine_value | (register_values[i] & {32{register_select[i]}});
        end
        for (int i = 0; i < 24; i++) begin
            spine_value = spine_value | (counter_values[i] & {32{counter_select[i]}});
        end
    end

    assign spine_readable = register_select != '0 || counter_select != '0;

    // Spine register written by this packet, one-hot
    always_comb begin
        case (address)
            8'h01: write_target = 8'b0000_0001;
            8'h08: write_target = 8'b0000_0010;
            8'h09: write_target = 8'b0000_0100;
            8'h0A: write_target = 8'b0000_1000;
            8'h0B: write_target = 8'b0001_0000;
            8'h0C: write_target = 8'b0010_0000;
            8'h0D: write_target = 8'b0100_0000;
            8'h0E: write_target = 8'b1000_0000;
            default: write_target = 8'b0000_0000;
        endcase
    end

    assign spine_writable = write_target != 8'd0;

    // Partition decode
    logic partition_readable;
    logic partition_writable;

    assign partition_readable = address <= 8'h02 || (address >= 8'h08 && address <= 8'h11);
    assign partition_writable = address == 8'h01;

    // Status and read value, registered in LOOKUP
    logic        is_read;
    logic        is_write;
    logic        is_spine;
    logic        mapped;
    logic [1:0]  status;
    logic [1:0]  status_q;
    logic [7:0]  write_target_q;
    logic        spine_read_q;
    logic [31:0] spine_value_q;

    assign is_read        = op == OP_READ;
    assign is_write       = op == OP_WRITE;
    assign is_spine       = unit == 3'd4;

    always_comb begin
        if (is_spine) begin
            mapped = is_write ? spine_writable : spine_readable;
        end else begin
            mapped = is_write ? partition_writable : partition_readable;
        end
    end

    always_comb begin
        if (!(is_read || is_write) || unit > 3'd4) begin
            status = STATUS_INVALID;
        end else if (!mapped) begin
            status = STATUS_UNMAPPED;
        end else begin
            status = STATUS_OK;
        end
    end

    always_ff @(posedge clk) begin
        if (state == LOOKUP) begin
            status_q         <= status;
            write_target_q   <= (status == STATUS_OK && is_spine && is_write) ? write_target : 8'd0;
            spine_read_q     <= status == STATUS_OK && is_spine && is_read;
            spine_value_q    <= spine_value;
        end
    end

    logic [31:0] status_word;
    logic        data_next;

    // The request fields hold for the whole packet, and the boundary stages
    // register them with reg_valid.
    assign reg_write = is_write;
    assign reg_addr  = address;
    assign reg_wdata = write_data;

    assign status_word = {op, status_q, 1'b0, unit, 16'd0, address};

    // Packet state machine
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state        <= HEADER;
            rsp_valid    <= 1'b0;
            data_next    <= 1'b0;
            reg_valid    <= '0;
            commit_valid <= 1'b0;
        end else begin
            reg_valid    <= '0;
            commit_valid <= 1'b0;

            unique case (state)
                HEADER: begin
                    if (command_taken) begin
                        state <= (command_word[31:30] == OP_WRITE) ? DATA : LOOKUP;
                    end
                end

                DATA: begin
                    if (command_taken) begin
                        state <= LOOKUP;
                    end
                end

                LOOKUP: begin
                    state <= DECODE;
                end

                DECODE: begin
                    if (status_q == STATUS_OK && !is_spine) begin
                        state                <= PARTITION;
                        reg_valid[unit[1:0]] <= 1'b1;
                    end else begin
                        state     <= STATUS;
                        rsp_valid <= 1'b1;
                        data_next <= is_read;
                    end
                    if (write_target_q[7]) begin
                        commit_valid <= 1'b1;
                    end
                end

                PARTITION: begin
                    if (reg_rvalid[unit[1:0]]) begin
                        state     <= STATUS;
                        rsp_valid <= 1'b1;
                        data_next <= is_read;
                    end
                end

                STATUS: begin
                    if (rsp_ready) begin
                        state     <= is_read ? READ_DATA : HEADER;
                        rsp_valid <= is_read;
                        data_next <= 1'b0;
                    end
                end

                READ_DATA: begin
                    if (rsp_ready) begin
                        state     <= HEADER;
                        rsp_valid <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Packet fields and read data
    always_ff @(posedge clk) begin
        case (state)
            HEADER: begin
                if (command_taken) begin
                    op              <= command_word[31:30];
                    unit            <= command_word[26:24];
                    address         <= command_word[7:0];
                    register_select <= header_register_select;
                    counter_select  <= header_counter_select;
                end
            end

            DATA: begin
                if (command_taken) begin
                    write_data <= command_word;
                end
            end

            DECODE: begin
                read_data <= spine_read_q ? spine_value_q : 32'd0;
            end

            PARTITION: begin
                if (reg_rvalid[unit[1:0]] && is_read) begin
                    read_data <= reg_rdata[unit[1:0]];
                end
            end

            default: begin
            end
        endcase
    end

    // Response word. It follows the status word until that is shown, and
    // only the last multiplexer waits for rsp_ready, which arrives late.
    always_ff @(posedge clk) begin
        if (data_next && rsp_ready) begin
            rsp_data <= read_data;
        end else if (!rsp_valid) begin
            rsp_data <= status_word;
        end
    end

    // Spine register writes
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scratch            <= '0;
            stage_payload_lo   <= '0;
            stage_payload_hi   <= '0;
            stage_payload_size <= '0;
            stage_header_lo    <= '0;
            stage_header_hi    <= '0;
            stage_header_size  <= '0;
            commit_context     <= '0;
        end else if (state == DECODE) begin
            if (write_target_q[0]) begin
                scratch <= write_data;
            end
            if (write_target_q[1]) begin
                stage_payload_lo <= write_data[31:5];
            end
            if (write_target_q[2]) begin
                stage_payload_hi <= write_data[7:0];
            end
            if (write_target_q[3]) begin
                stage_payload_size <= write_data[31:5];
            end
            if (write_target_q[4]) begin
                stage_header_lo <= write_data[31:5];
            end
            if (write_target_q[5]) begin
                stage_header_hi <= write_data[7:0];
            end
            if (write_target_q[6]) begin
                stage_header_size <= write_data[19:0];
            end
            if (write_target_q[7]) begin
                commit_context <= write_data[4:0];
            end
        end
    end

    assign commit_payload_base = {stage_payload_hi, stage_payload_lo};
    assign commit_payload_size = stage_payload_size;
    assign commit_header_base  = {stage_header_hi, stage_header_lo};
    assign commit_header_size  = stage_header_size;

    // Checks
    response_only_when_asked: assert property (
        @(posedge clk)
        rst_n && reg_rvalid != 4'd0 |-> state == PARTITION && reg_rvalid == (4'd1 << unit[1:0])
    );

    one_request_at_a_time: assert property (
        @(posedge clk)
        rst_n |-> $onehot0(reg_valid)
    );

    command_held_while_busy: assert property (
        @(posedge clk)
        rst_n && cmd_ready |-> state == HEADER || state == DATA
    );

endmodule
