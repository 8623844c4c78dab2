// Ordered frame events of one port. The line writer can push up to four
// events in one cycle, or add skipped rows to the skip event at the tail.
// The tile reader pops one event a cycle from the head.
module twe_event_store #(
    parameter int EVENTS = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [3:0]  push_valid,
    input  logic        push_merge,
    input  logic [1:0]  push_kind [4],
    input  logic [1:0]  push_vc   [4],
    input  logic        push_flag [4],
    input  logic [7:0]  push_tiles,
    input  logic [1:0]  push_rows,

    output logic [$clog2(EVENTS+1)-1:0] free,
    output logic        merge_ok,

    input  logic        pop,
    output logic        head_valid,
    output logic [1:0]  head_kind,
    output logic [1:0]  head_vc,
    output logic        head_flag,
    output logic [7:0]  head_tiles,
    output logic [9:0]  head_rows
);

    localparam int POINTER_BITS = $clog2(EVENTS);
    localparam int COUNT_BITS   = $clog2(EVENTS + 1);
    localparam logic [1:0] KIND_SKIP = 2'd2;
    localparam logic [9:0] ROWS_MERGE_LIMIT = 10'd1021;

    logic [1:0] entry_kind  [EVENTS];
    logic [1:0] entry_vc    [EVENTS];
    logic       entry_flag  [EVENTS];
    logic [7:0] entry_tiles [EVENTS];
    logic [9:0] entry_rows  [EVENTS];

    logic [POINTER_BITS-1:0] head;
    logic [POINTER_BITS-1:0] tail;
    logic [COUNT_BITS-1:0]   count;
    logic                    tail_skip;
    logic [9:0]              tail_rows;
    logic                    tail_room;

    // Slot order after dropping a merged slot 0
    logic [3:0]              slot_write;
    logic [2:0]              slot_offset [4];
    logic [2:0]              push_count;
    logic [POINTER_BITS-1:0] last_entry;

    always_comb begin
        slot_write    = push_valid;
        slot_write[0] = push_valid[0] && !push_merge;
        push_count    = 3'd0;
        for (int m = 0; m < 4; m++) begin
            slot_offset[m] = push_count;
            push_count     = push_count + {2'b00, slot_write[m]};
        end
    end

    // Counts after each possible number of pushes, formed ahead of the pushes
    logic [COUNT_BITS-1:0] count_after [5];

    always_comb begin
        for (int k = 0; k < 5; k++) begin
            count_after[k] = count + COUNT_BITS'(k) - COUNT_BITS'(pop);
        end
    end

    // Merged row counts are formed ahead of the late merge decision
    logic [9:0] tail_rows_plus1;
    logic [9:0] tail_rows_plus2;
    logic [9:0] merged_rows;

    assign tail_rows_plus1 = tail_rows + 10'd1;
    assign tail_rows_plus2 = tail_rows + 10'd2;
    assign merged_rows     = push_rows[1] ? tail_rows_plus2 : tail_rows_plus1;

    assign last_entry = tail - POINTER_BITS'(1);
    assign free       = COUNT_BITS'(EVENTS) - count;
    assign merge_ok   = tail_skip
                     && !(pop && count == COUNT_BITS'(1))
                     && tail_room;

    // Entry storage
    for (genvar e = 0; e < EVENTS; e++) begin : g_entry
        logic [2:0] distance;
        logic [3:0] slot_hit;
        logic       merge_hit;
        logic [1:0] stored_kind;
        logic [1:0] stored_vc;
        logic       stored_flag;
        logic [7:0] stored_tiles;
        logic [9:0] stored_rows;

        assign distance  = 3'((POINTER_BITS'(e) - tail) & POINTER_BITS'(EVENTS - 1));
        assign merge_hit = push_merge && push_valid[0] && last_entry == POINTER_BITS'(e);
        always_comb begin
            for (int m = 0; m < 4; m++) begin
                slot_hit[m] = slot_write[m] && slot_offset[m] == distance;
            end
        end

        // No clock gate, because the load enable comes late from the line writer
        always_ff @(posedge clk) begin
            if (merge_hit) begin
                stored_rows <= merged_rows;
            end else begin
                for (int m = 0; m < 4; m++) begin
                    if (slot_hit[m]) begin
                        stored_kind  <= push_kind[m];
                        stored_vc    <= push_vc[m];
                        stored_flag  <= push_flag[m];
                        stored_tiles <= push_tiles;
                        stored_rows  <= {8'd0, push_rows};
                    end
                end
            end
        end

        assign entry_kind[e]  = stored_kind;
        assign entry_vc[e]    = stored_vc;
        assign entry_flag[e]  = stored_flag;
        assign entry_tiles[e] = stored_tiles;
        assign entry_rows[e]  = stored_rows;
    end

    // Pointers and the tail skip
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head      <= '0;
            tail      <= '0;
            count     <= '0;
            tail_skip <= 1'b0;
            tail_rows <= 10'd0;
            tail_room <= 1'b1;
        end else begin
            head  <= head + POINTER_BITS'(pop);
            tail  <= tail + POINTER_BITS'(push_count);
            count <= count_after[push_count];

            if (slot_write[3:1] != 3'b000) begin
                tail_skip <= 1'b0;
            end else if (slot_write[0]) begin
                tail_skip <= push_kind[0] == KIND_SKIP;
                tail_rows <= {8'd0, push_rows};
                tail_room <= 1'b1;
            end else if (push_merge && push_valid[0]) begin
                tail_rows <= merged_rows;
                tail_room <= merged_rows <= ROWS_MERGE_LIMIT;
            end else if (pop && count == COUNT_BITS'(1)) begin
                tail_skip <= 1'b0;
            end
        end
    end

    assign head_valid = count != '0;
    assign head_kind  = entry_kind[head];
    assign head_vc    = entry_vc[head];
    assign head_flag  = entry_flag[head];
    assign head_tiles = entry_tiles[head];
    assign head_rows  = entry_rows[head];

    // Checks
    a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
        COUNT_BITS'(push_count) <= free);
    a_no_underflow : assert property (@(posedge clk) disable iff (!rst_n)
        !(pop && count == '0));
    a_merge_allowed : assert property (@(posedge clk) disable iff (!rst_n)
        !(push_merge && push_valid[0] && !merge_ok));

endmodule
