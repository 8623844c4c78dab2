// Receive FIFO of one partition. Descriptors and beats arrive from the
// boundary stages and are stored apart. The oldest descriptor waits in a head
// register of its own, so the address unit reads it straight from a flop, and
// a descriptor that finds the FIFO empty goes directly into that register.
// Every descriptor and beat that leaves sends one credit back.
module twe_receive_fifo #(
    parameter int DESCRIPTORS = 8,
    parameter int BEATS       = 16
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         tile_valid,
    input  logic [1:0]   tile_kind,
    input  logic         tile_port,
    input  logic [1:0]   tile_vc,
    input  logic [2:0]   tile_beats,
    input  logic [27:0]  tile_mode,
    input  logic         tile_broken,
    input  logic         beat_valid,
    input  logic [255:0] beat_data,

    output logic         head_valid,
    output logic [1:0]   head_kind,
    output logic         head_port,
    output logic [1:0]   head_vc,
    output logic [2:0]   head_beats,
    output logic [27:0]  head_mode,
    output logic         head_broken,
    input  logic         head_pop,

    output logic         beat_ready,
    output logic [255:0] beat_head,
    input  logic         beat_pop,

    output logic         tile_credit,
    output logic         beat_credit
);

    localparam int WIDTH      = 37;
    localparam int STORED     = DESCRIPTORS - 1;
    localparam int STORE_BITS = $clog2(STORED);
    localparam int BEAT_BITS  = $clog2(BEATS);

    // Descriptor store behind the head register

    logic [WIDTH-1:0]      incoming;
    logic [WIDTH-1:0]      head;
    logic [WIDTH-1:0]      store [STORED];
    logic [WIDTH-1:0]      store_head;
    logic [STORE_BITS-1:0] store_write;
    logic [STORED-1:0]     store_read;
    logic [STORE_BITS:0]   store_count;
    logic                  store_empty;
    logic                  head_take;
    logic                  refill;
    logic                  store_push;

    assign incoming = {tile_broken, tile_mode, tile_beats, tile_vc, tile_port, tile_kind};
    assign {head_broken, head_mode, head_beats, head_vc, head_port, head_kind} = head;

    assign store_empty = store_count == 0;
    assign head_take   = tile_valid && (!head_valid || head_pop) && store_empty;
    assign refill      = head_pop && !store_empty;
    assign store_push  = tile_valid && !head_take;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else begin
            head_valid <= head_take || refill || (head_valid && !head_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (refill) begin
            head <= store_head;
        end else if (head_take) begin
            head <= incoming;
        end
    end

    for (genvar i = 0; i < STORED; i++) begin : g_descriptor
        logic             entry_write;
        logic             entry_clk;
        logic [WIDTH-1:0] entry_word;

        assign entry_write = store_push && store_write == STORE_BITS'(i);

        twe_clock_gate u_gate (
            .clk       (clk),
            .enable    (entry_write),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_word <= incoming;
        end

        assign store[i] = entry_word;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            store_write <= '0;
            store_read  <= STORED'(1);
            store_count <= '0;
        end else begin
            if (store_push) begin
                store_write <= (store_write == STORE_BITS'(STORED - 1)) ? '0 : store_write + 1'b1;
            end
            if (refill) begin
                store_read <= {store_read[STORED-2:0], store_read[STORED-1]};
            end
            store_count <= store_count + (STORE_BITS+1)'(store_push) - (STORE_BITS+1)'(refill);
        end
    end

    // Both read pointers are one-hot, so each read is a plain AND-OR
    always_comb begin
        store_head = '0;
        for (int i = 0; i < STORED; i++) begin
            store_head = store_head | ({WIDTH{store_read[i]}} & store[i]);
        end
    end

    // Beat store

    logic [255:0]         beat_store [BEATS];
    logic [BEAT_BITS:0]   beat_written;
    logic [BEAT_BITS:0]   beat_taken;
    logic [BEAT_BITS-1:0] beat_write;
    logic [BEATS-1:0]     beat_read;

    // Beats written and taken are counted apart, so that the pop, which
    // comes late from wready, only advances a counter of its own.
    assign beat_write = beat_written[BEAT_BITS-1:0];

    for (genvar i = 0; i < BEATS; i++) begin : g_beat
        logic         entry_write;
        logic         entry_clk;
        logic [255:0] entry_word;

        assign entry_write = beat_valid && beat_write == BEAT_BITS'(i);

        twe_clock_gate u_gate (
            .clk       (clk),
            .enable    (entry_write),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_word <= beat_data;
        end

        assign beat_store[i] = entry_word;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_written <= '0;
            beat_taken   <= '0;
            beat_read    <= BEATS'(1);
        end else begin
            if (beat_valid) begin
                beat_written <= beat_written + 1'b1;
            end
            if (beat_pop) begin
                beat_taken <= beat_taken + 1'b1;
                beat_read  <= {beat_read[BEATS-2:0], beat_read[BEATS-1]};
            end
        end
    end

    always_comb begin
        beat_head = '0;
        for (int i = 0; i < BEATS; i++) begin
            beat_head = beat_head | ({256{beat_read[i]}} & beat_store[i]);
        end
    end

    assign beat_ready = beat_written != beat_taken;

    // Credits

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tile_credit <= 1'b0;
            beat_credit <= 1'b0;
        end else begin
            tile_credit <= head_pop;
            beat_credit <= beat_pop;
        end
    end

    // The credit loop must keep both stores from overflowing
    assert property (@(posedge clk) disable iff (!rst_n)
        !(tile_valid && head_valid && store_count == (STORE_BITS+1)'(STORED)));
    assert property (@(posedge clk) disable iff (!rst_n)
        !(beat_valid && (beat_written - beat_taken) == (BEAT_BITS+1)'(BEATS)));
    assert property (@(posedge clk) disable iff (!rst_n)
        !(head_pop && !head_valid));
    assert property (@(posedge clk) disable iff (!rst_n)
        !(beat_pop && !beat_ready));

endmodule
