// Staging and dispatch. Two tile buffers take the bank reads straight into
// their flops, one tile being dispatched while the next one loads. Blocks go
// out in order, one a cycle at most, each to the next lane in turn once that
// lane is ready. A dispatch is decided one cycle and loaded the next.
module twe_staging #(
    parameter int LANES = 8
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               tile_start,
    input  logic               rd_valid,
    input  logic               rd_second,
    input  logic [511:0]       rd_data,
    output logic               buffer_free,

    input  logic [LANES-1:0]   lane_ready,
    output logic [LANES-1:0]   lane_load,
    output logic [1:0]         load_block,
    output logic [255:0]       load_pixels,
    output logic [63:0]        load_left
);

    // Tile buffers
    // The bank outputs reach these flops through no logic, because this is the
    // SRAM read path. The gates alone select the buffer and half written.
    logic       fill_buffer;
    logic [1:0] buffer_full;
    logic [1:0] first_half_ready;
    logic [1:0] second_half_ready;
    logic       start_late;
    logic       read_buffer;

    logic [1:0][1:0]        half_clock;
    logic [1:0][1:0][511:0] stage;

    for (genvar buffer_index = 0; buffer_index < 2; buffer_index++) begin : g_buffer
        for (genvar half = 0; half < 2; half++) begin : g_half
            logic [511:0] pixels;

            twe_clock_gate u_gate (
                .clk       (clk),
                .enable    (rd_valid && rd_second == 1'(half) && read_buffer == 1'(buffer_index)),
                .scan_en   (scan_en),
                .gated_clk (half_clock[buffer_index][half])
            );

            always_ff @(posedge half_clock[buffer_index][half]) begin
                pixels <= rd_data;
            end

            assign stage[buffer_index][half] = pixels;
        end
    end

    // Dispatch decision
    logic             head_buffer;
    logic [1:0]       next_block;
    logic [LANES-1:0] lane_turn;
    logic             after_tile;
    logic             head_data_ready;
    logic             dispatch;
    logic             dispatch_last;
    logic [LANES-1:0] dispatch_lane;
    logic             dispatch_buffer;
    logic [1:0]       dispatch_block;

    always_comb begin
        case (next_block)
            2'd0, 2'd1: head_data_ready = first_half_ready[head_buffer];
            2'd2:       head_data_ready = first_half_ready[head_buffer] && second_half_ready[head_buffer];
            default:    head_data_ready = second_half_ready[head_buffer];
        endcase
    end

    // A tile's first block never follows its predecessor's last block in the
    // next cycle. The packer then has that cycle free for the zero-padded last
    // beat, and the lanes are the bottleneck anyway.
    assign dispatch = buffer_full[head_buffer] && head_data_ready && (|(lane_ready & lane_turn))
                      && !(after_tile && next_block == 2'd0);
    assign dispatch_last = dispatch && next_block == 2'd3;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_buffer <= 1'b0;
            next_block <= 2'd0;
            lane_turn <= LANES'(1);
            after_tile <= 1'b0;
            dispatch_lane <= '0;
            dispatch_buffer <= 1'b0;
            dispatch_block <= 2'd0;
        end else begin
            after_tile <= dispatch_last;
            dispatch_lane <= dispatch ? lane_turn : '0;
            if (dispatch) begin
                dispatch_buffer <= head_buffer;
                dispatch_block <= next_block;
                next_block <= next_block + 2'd1;
                lane_turn <= {lane_turn[LANES-2:0], lane_turn[LANES-1]};
            end
            if (dispatch_last) begin
                head_buffer <= !head_buffer;
            end
        end
    end

    // Buffer state
    // Half 0 can be dispatched from the cycle after the first read, and half 1
    // from the cycle after the second, because the load happens a cycle after
    // the decision.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_buffer <= 1'b0;
            buffer_full <= 2'b00;
            first_half_ready <= 2'b00;
            second_half_ready <= 2'b00;
            start_late <= 1'b0;
            read_buffer <= 1'b0;
        end else begin
            start_late <= tile_start;
            if (tile_start) begin
                read_buffer <= fill_buffer;
                fill_buffer <= !fill_buffer;
                buffer_full[fill_buffer] <= 1'b1;
                first_half_ready[fill_buffer] <= 1'b1;
            end
            if (start_late) begin
                second_half_ready[read_buffer] <= 1'b1;
            end
            if (dispatch_last) begin
                buffer_full[head_buffer] <= 1'b0;
                first_half_ready[head_buffer] <= 1'b0;
                second_half_ready[head_buffer] <= 1'b0;
            end
        end
    end

    assign buffer_free = !(buffer_full[0] && buffer_full[1]) || dispatch_last;

    // Dispatch bus
    // Block k is tile columns 4k to 4k+3, and its left column is 4k-1. Block 0
    // has no left column, so it takes block 1's to keep the selection small.
    logic [511:0] source_half;
    logic [511:0] left_half;

    assign source_half = stage[dispatch_buffer][dispatch_block[1]];
    assign left_half = stage[dispatch_buffer][dispatch_block == 2'd3];

    always_comb begin
        for (int row = 0; row < 4; row++) begin
            for (int column = 0; column < 4; column++) begin
                load_pixels[16*(4*row + column) +: 16] =
                    source_half[128*row + 16*(4*dispatch_block[0] + column) +: 16];
            end
            load_left[16*row +: 16] = (dispatch_block == 2'd2) ? left_half[128*row + 112 +: 16]
                                                                : left_half[128*row + 48 +: 16];
        end
    end

    assign lane_load = dispatch_lane;
    assign load_block = dispatch_block;

    // Read timing
    rd_first_follows_start: assert property (@(posedge clk) disable iff (!rst_n)
        tile_start |=> rd_valid && !rd_second);
    rd_second_follows_first: assert property (@(posedge clk) disable iff (!rst_n)
        rd_valid && !rd_second |=> rd_valid && rd_second);
    start_only_when_free: assert property (@(posedge clk) disable iff (!rst_n)
        tile_start |-> !buffer_full[fill_buffer]);

endmodule
