// Encoder datapath. Staging takes each tile from two bank reads and hands its
// four blocks to the lanes in turn. The lanes have a fixed latency, so coded
// blocks reach the packer in dispatch order, and its beats wait in the payload
// queue until beat credits let them out.
module twe_encoder #(
    parameter int LANES = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    output logic         enc_ready,
    input  logic         tile_start,
    input  logic         start_port,
    input  logic [1:0]   start_vc,

    input  logic         rd_valid,
    input  logic         rd_second,
    input  logic [511:0] rd_data,

    output logic         beat_valid,
    output logic [255:0] beat_data,
    input  logic         beat_credit,

    output logic         done_valid,
    output logic         done_port,
    output logic [1:0]   done_vc,
    output logic [2:0]   done_beats,
    output logic [27:0]  done_mode
);

    // Staging and dispatch
    logic                    buffer_free;
    logic [LANES-1:0]        lane_ready;
    logic [LANES-1:0]        lane_load;
    logic [1:0]              load_block;
    logic [255:0]            load_pixels;
    logic [63:0]             load_left;

    twe_staging #(
        .LANES (LANES)
    ) u_staging (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .tile_start  (tile_start),
        .rd_valid    (rd_valid),
        .rd_second   (rd_second),
        .rd_data     (rd_data),
        .buffer_free (buffer_free),
        .lane_ready  (lane_ready),
        .lane_load   (lane_load),
        .load_block  (load_block),
        .load_pixels (load_pixels),
        .load_left   (load_left)
    );

    // Lanes
    logic [LANES-1:0]        coded_valid;
    logic [LANES-1:0][255:0] coded_words;
    logic [LANES-1:0][6:0]   coded_mode;
    logic [LANES-1:0][1:0]   coded_block;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        twe_lane u_lane (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .load        (lane_load[lane]),
            .load_block  (load_block),
            .load_pixels (load_pixels),
            .load_left   (load_left),
            .ready       (lane_ready[lane]),
            .coded_valid (coded_valid[lane]),
            .coded_words (coded_words[lane]),
            .coded_mode  (coded_mode[lane]),
            .coded_block (coded_block[lane])
        );
    end

    // Packer
    logic         beat_write;
    logic [255:0] beat_write_data;
    logic         tile_done;
    logic [2:0]   tile_beats;
    logic [27:0]  tile_mode;

    twe_packer #(
        .LANES (LANES)
    ) u_packer (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .coded_valid (coded_valid),
        .coded_words (coded_words),
        .coded_mode  (coded_mode),
        .coded_block (coded_block),
        .beat_write  (beat_write),
        .beat_data   (beat_write_data),
        .tile_done   (tile_done),
        .tile_beats  (tile_beats),
        .tile_mode   (tile_mode)
    );

    // Payload queue
    logic room;

    twe_payload_queue u_payload_queue (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .tile_start      (tile_start),
        .start_port      (start_port),
        .start_vc        (start_vc),
        .room            (room),
        .beat_write      (beat_write),
        .beat_write_data (beat_write_data),
        .tile_done       (tile_done),
        .tile_beats      (tile_beats),
        .tile_mode       (tile_mode),
        .beat_valid      (beat_valid),
        .beat_data       (beat_data),
        .beat_credit     (beat_credit),
        .done_valid      (done_valid),
        .done_port       (done_port),
        .done_vc         (done_vc),
        .done_beats      (done_beats),
        .done_mode       (done_mode)
    );

    // Tile acceptance
    // Two bank reads follow each tile start, so a start is never taken in the
    // cycle right after another one.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enc_ready <= 1'b0;
        end else begin
            enc_ready <= !tile_start && buffer_free && room;
        end
    end

    start_when_ready: assert property (@(posedge clk) disable iff (!rst_n)
        tile_start |-> enc_ready);

endmodule
