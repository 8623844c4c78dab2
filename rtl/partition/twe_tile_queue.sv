// Descriptor queue in front of the tile_ pins. A slot is reserved for every
// tile the reader starts, because the encoder's done pulse cannot wait, and
// descriptors leave in order as the spine returns credits.
module twe_tile_queue #(
    parameter int DEPTH   = 16,
    parameter int CREDITS = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        reserve,
    output logic        room,

    input  logic        done_valid,
    input  logic        done_port,
    input  logic [1:0]  done_vc,
    input  logic [2:0]  done_beats,
    input  logic [27:0] done_mode,

    input  logic        event_push,
    input  logic [1:0]  event_kind,
    input  logic        event_port,
    input  logic [1:0]  event_vc,
    input  logic [17:0] event_mode,
    input  logic        event_broken,

    input  logic        credit,
    output logic        tile_valid,
    output logic [1:0]  tile_kind,
    output logic        tile_port,
    output logic [1:0]  tile_vc,
    output logic [2:0]  tile_beats,
    output logic [27:0] tile_mode,
    output logic        tile_broken
);

    localparam int POINTER_BITS = $clog2(DEPTH);
    localparam int COUNT_BITS   = $clog2(DEPTH + 1);
    localparam int CREDIT_BITS  = $clog2(CREDITS + 1);
    localparam int ENTRY_BITS   = 37;

    logic [ENTRY_BITS-1:0]   entry [DEPTH];
    logic [POINTER_BITS-1:0] head;
    logic [POINTER_BITS-1:0] tail;
    logic [COUNT_BITS-1:0]   count;
    logic [COUNT_BITS-1:0]   committed;
    logic [CREDIT_BITS-1:0]  credits;

    logic                  write;
    logic [ENTRY_BITS-1:0] write_entry;
    logic                  send;
    logic [ENTRY_BITS-1:0] head_entry;

    assign write       = done_valid || event_push;
    assign write_entry = done_valid
                       ? {2'd0, done_port, done_vc, done_beats, done_mode, 1'b0}
                       : {event_kind, event_port, event_vc, 3'd0, 10'd0, event_mode, event_broken};
    assign send        = count != '0 && credits != '0;
    assign room        = committed <= COUNT_BITS'(DEPTH - 2);
    assign head_entry  = entry[head];

    // Entry storage
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic                  load;
        logic                  entry_clock;
        logic [ENTRY_BITS-1:0] stored;

        assign load = write && tail == POINTER_BITS'(e);

        twe_clock_gate u_gate (
            .clk       (clk),
            .enable    (load),
            .scan_en   (scan_en),
            .gated_clk (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            if (load) begin
                stored <= write_entry;
            end
        end

        assign entry[e] = stored;
    end

    // Pointers, reservations and credits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head      <= '0;
            tail      <= '0;
            count     <= '0;
            committed <= '0;
            credits   <= CREDIT_BITS'(CREDITS);
        end else begin
            head      <= head + POINTER_BITS'(send);
            tail      <= tail + POINTER_BITS'(write);
            count     <= count + COUNT_BITS'(write) - COUNT_BITS'(send);
            committed <= committed + COUNT_BITS'(reserve) + COUNT_BITS'(event_push) - COUNT_BITS'(send);
            credits   <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit);
        end
    end

    // Output registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tile_valid <= 1'b0;
            {tile_kind, tile_port, tile_vc, tile_beats, tile_mode, tile_broken} <= '0;
        end else begin
            tile_valid <= send;
            if (send) begin
                {tile_kind, tile_port, tile_vc, tile_beats, tile_mode, tile_broken} <= head_entry;
            end
        end
    end

    // Checks
    a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
        !(write && count == COUNT_BITS'(DEPTH)));
    a_one_writer : assert property (@(posedge clk) disable iff (!rst_n)
        !(done_valid && event_push));
    a_reservations : assert property (@(posedge clk) disable iff (!rst_n)
        committed <= COUNT_BITS'(DEPTH) && count <= committed);
    a_credit_limit : assert property (@(posedge clk) disable iff (!rst_n)
        credits <= CREDIT_BITS'(CREDITS));

endmodule
