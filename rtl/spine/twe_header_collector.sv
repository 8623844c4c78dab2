// Header collector of one port. Entries are written one at a time into eight
// 32-bit slots, and a full beat or a flush at frame end locks the collector
// until the manager has sent its address and then its data. The address unit
// writes no entry while the collector is locked.
module twe_header_collector (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         write,
    input  logic [2:0]   slot,
    input  logic [31:0]  entry,
    input  logic         lock,
    input  logic [2:0]   lock_count,

    input  logic         address_sent,
    input  logic         data_sent,

    output logic         locked,
    output logic         waiting,
    output logic [255:0] data,
    output logic [31:0]  strobe
);

    typedef enum logic [1:0] {
        FREE          = 2'd0,
        AWAIT_ADDRESS = 2'd1,
        AWAIT_DATA    = 2'd2
    } state_t;

    state_t     state;
    logic [2:0] count;
    logic [3:0] filled;

    // A count of 0 stands for a full beat
    assign filled = count == 3'd0 ? 4'd8 : {1'b0, count};

    // Entry slots

    for (genvar i = 0; i < 8; i++) begin : g_slot
        logic        slot_write;
        logic        slot_clk;
        logic [31:0] slot_entry;

        assign slot_write = write && slot == 3'(i);

        twe_clock_gate u_gate (
            .clk       (clk),
            .enable    (slot_write),
            .scan_en   (scan_en),
            .gated_clk (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot_entry <= entry;
        end

        assign data[32*i +: 32] = slot_entry;
        assign strobe[4*i +: 4] = {4{4'(i) < filled}};
    end

    // Lock state

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= FREE;
            count <= 3'd0;
        end else begin
            case (state)
                FREE: begin
                    if (lock) begin
                        state <= AWAIT_ADDRESS;
                        count <= lock_count;
                    end
                end
                AWAIT_ADDRESS: begin
                    if (address_sent) begin
                        state <= AWAIT_DATA;
                    end
                end
                default: begin
                    if (data_sent) begin
                        state <= FREE;
                    end
                end
            endcase
        end
    end

    assign locked  = state != FREE;
    assign waiting = state == AWAIT_ADDRESS;

    assert property (@(posedge clk) disable iff (!rst_n) !(write && locked));
    assert property (@(posedge clk) disable iff (!rst_n) !(lock && locked));

endmodule
