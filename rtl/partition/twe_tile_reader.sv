// Tile reader. Each port has one current event taken from its event store.
// A row-ready event is read out tile by tile, two reads of the same word in the
// half's four banks, with the two ports taking turns at tile starts. Other
// events go to the tile queue once every tile of their port has left the
// encoder, so each port's descriptors stay in order.
module twe_tile_reader #(
    parameter int QUEUE_DEPTH = 16
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [1:0]  head_valid,
    input  logic [1:0]  head_kind  [2],
    input  logic [1:0]  head_vc    [2],
    input  logic [1:0]  head_flag,
    input  logic [7:0]  head_tiles [2],
    input  logic [9:0]  head_rows  [2],
    output logic [1:0]  pop,

    input  logic        enc_ready,
    output logic        tile_start,
    output logic        start_port,
    output logic [1:0]  start_vc,
    output logic        rd_valid,
    output logic        rd_second,

    output logic [3:0]  read_half,
    output logic [7:0]  read_address,
    output logic [3:0]  read_select,

    output logic [1:0]  release_valid,
    output logic        release_half [2],

    input  logic        done_valid,
    input  logic        done_port,
    input  logic        queue_room,
    output logic        event_push,
    output logic [1:0]  event_kind,
    output logic        event_port,
    output logic [1:0]  event_vc,
    output logic [17:0] event_mode,
    output logic        event_broken
);

    localparam logic [1:0] KIND_ROW  = 2'd0;
    localparam logic [1:0] KIND_SKIP = 2'd2;
    localparam int INFLIGHT_BITS = $clog2(QUEUE_DEPTH + 1);

    // Current event of each port
    logic [1:0] current_valid;
    logic [1:0] current_kind [2];
    logic [1:0] current_vc   [2];
    logic       current_flag [2];
    logic [7:0] current_tiles[2];
    logic [9:0] current_rows [2];
    logic [6:0] next_tile    [2];
    logic [1:0] last_tile;

    logic [INFLIGHT_BITS-1:0] inflight [2];
    logic [1:0] inflight_zero;

    // Tile start choice
    logic [1:0] start_candidate;
    logic       start_turn;
    logic       can_start;
    logic       chosen;
    logic [1:0] chosen_half;

    // Second read
    logic       second_pending;
    logic [1:0] second_half;
    logic [7:0] second_address;

    // Half release, two cycles after the last tile start
    logic       release_stage1;
    logic       release_stage2;
    logic       release_port1;
    logic       release_port2;
    logic       release_half1;
    logic       release_half2;

    // Other events
    logic [1:0] event_candidate;
    logic       event_turn;
    logic       event_chosen;

    for (genvar q = 0; q < 2; q++) begin : g_port
        assign pop[q]             = !current_valid[q] && head_valid[q];
        assign last_tile[q]       = {1'b0, next_tile[q]} == current_tiles[q] - 8'd1;
        assign inflight_zero[q]   = inflight[q] == '0;
        assign start_candidate[q] = current_valid[q] && current_kind[q] == KIND_ROW;
        assign event_candidate[q] = current_valid[q] && current_kind[q] != KIND_ROW && inflight_zero[q];
    end

    assign can_start   = (start_candidate != 2'b00) && !second_pending && queue_room;
    assign chosen      = (start_candidate == 2'b11) ? start_turn : start_candidate[1];
    assign chosen_half = {chosen, current_flag[chosen]};
    assign tile_start  = can_start && enc_ready;
    assign start_port  = chosen;
    assign start_vc    = current_vc[chosen];

    assign event_chosen = (event_candidate == 2'b11) ? event_turn : event_candidate[1];
    assign event_push   = (event_candidate != 2'b00) && queue_room && !done_valid;
    assign event_kind   = current_kind[event_chosen];
    assign event_port   = event_chosen;
    assign event_vc     = current_vc[event_chosen];
    assign event_mode   = (current_kind[event_chosen] == KIND_SKIP)
                        ? {current_rows[event_chosen], current_tiles[event_chosen]}
                        : 18'd0;
    assign event_broken = current_flag[event_chosen];

    // The first read goes out in the tile start cycle itself
    always_comb begin
        read_half = 4'b0000;
        if (tile_start) begin
            read_half[chosen_half] = 1'b1;
        end
        if (second_pending) begin
            read_half[second_half] = 1'b1;
        end
    end

    assign read_address = second_pending ? second_address : {next_tile[chosen], 1'b0};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            current_valid  <= 2'b00;
            start_turn     <= 1'b0;
            event_turn     <= 1'b0;
            second_pending <= 1'b0;
            rd_valid       <= 1'b0;
            rd_second      <= 1'b0;
            read_select    <= 4'b0000;
            release_stage1 <= 1'b0;
            release_stage2 <= 1'b0;
            for (int q = 0; q < 2; q++) begin
                inflight[q] <= '0;
            end
        end else begin
            rd_valid       <= tile_start || second_pending;
            rd_second      <= second_pending;
            read_select    <= read_half;
            second_pending <= tile_start;
            release_stage1 <= tile_start && last_tile[chosen];
            release_stage2 <= release_stage1;

            if (tile_start) begin
                start_turn <= !chosen;
            end
            if (event_push) begin
                event_turn <= !event_chosen;
            end

            for (int q = 0; q < 2; q++) begin
                if (pop[q]) begin
                    current_valid[q] <= 1'b1;
                end else if (tile_start && chosen == 1'(q) && last_tile[q]) begin
                    current_valid[q] <= 1'b0;
                end else if (event_push && event_chosen == 1'(q)) begin
                    current_valid[q] <= 1'b0;
                end

                if ((tile_start && chosen == 1'(q)) && !(done_valid && done_port == 1'(q))) begin
                    inflight[q] <= inflight[q] + INFLIGHT_BITS'(1);
                end else if (!(tile_start && chosen == 1'(q)) && (done_valid && done_port == 1'(q))) begin
                    inflight[q] <= inflight[q] - INFLIGHT_BITS'(1);
                end
            end
        end
    end

    // Datapath registers
    always_ff @(posedge clk) begin
        second_half    <= chosen_half;
        second_address <= {next_tile[chosen], 1'b1};
        release_port1  <= chosen;
        release_half1  <= current_flag[chosen];
        release_port2  <= release_port1;
        release_half2  <= release_half1;

        for (int q = 0; q < 2; q++) begin
            if (pop[q]) begin
                current_kind[q]  <= head_kind[q];
                current_vc[q]    <= head_vc[q];
                current_flag[q]  <= head_flag[q];
                current_tiles[q] <= head_tiles[q];
                current_rows[q]  <= head_rows[q];
                next_tile[q]     <= 7'd0;
            end else if (tile_start && chosen == 1'(q)) begin
                next_tile[q] <= next_tile[q] + 7'd1;
            end
        end
    end

    for (genvar q = 0; q < 2; q++) begin : g_release
        assign release_valid[q] = release_stage2 && release_port2 == 1'(q);
        assign release_half[q]  = release_half2;
    end

    // Checks
    a_start_when_ready : assert property (@(posedge clk) disable iff (!rst_n)
        tile_start |-> enc_ready);
    a_one_read_a_cycle : assert property (@(posedge clk) disable iff (!rst_n)
        !(tile_start && second_pending));
    a_done_expected : assert property (@(posedge clk) disable iff (!rst_n)
        done_valid |-> inflight[done_port] != '0);

endmodule
