// Partition top. Two line writers fill the ports' strip buffer halves, the
// tile reader feeds finished tile rows to the encoder through one 4:1 half
// selection, and the tile queue sends descriptors in order behind the
// encoder's beats. Every functional pin is registered here.
module twe_partition #(
    parameter int LANES = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,

    input  logic         in0_valid,
    input  logic [63:0]  in0_data,
    input  logic         in0_line_start,
    input  logic         in0_line_end,
    input  logic         in0_frame_start,
    input  logic         in0_frame_end,
    input  logic [1:0]   in0_vc,
    input  logic         in0_abort,

    input  logic         in1_valid,
    input  logic [63:0]  in1_data,
    input  logic         in1_line_start,
    input  logic         in1_line_end,
    input  logic         in1_frame_start,
    input  logic         in1_frame_end,
    input  logic [1:0]   in1_vc,
    input  logic         in1_abort,

    output logic         tile_valid,
    output logic [1:0]   tile_kind,
    output logic         tile_port,
    output logic [1:0]   tile_vc,
    output logic [2:0]   tile_beats,
    output logic [27:0]  tile_mode,
    output logic         tile_broken,
    input  logic         tile_credit,

    output logic         beat_valid,
    output logic [255:0] beat_data,
    input  logic         beat_credit,

    input  logic         reg_valid,
    input  logic         reg_write,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_rvalid,
    output logic [31:0]  reg_rdata
);

    // Scan chains are stitched after placement, so scan_out is tied off here
    assign scan_out = '0;

    localparam int EVENTS      = 8;
    localparam int QUEUE_DEPTH = 16;

    // Reset from the spine flop
    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // Input pin registers
    logic        pixel_valid       [2];
    logic [63:0] pixel_data        [2];
    logic        pixel_line_start  [2];
    logic        pixel_line_end    [2];
    logic        pixel_frame_start [2];
    logic        pixel_frame_end   [2];
    logic [1:0]  pixel_vc          [2];
    logic        pixel_abort       [2];
    logic        tile_credit_in;
    logic        request_valid;
    logic        request_write;
    logic [7:0]  request_address;
    logic [31:0] request_data;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pixel_valid[0] <= 1'b0;
            pixel_valid[1] <= 1'b0;
            pixel_abort[0] <= 1'b0;
            pixel_abort[1] <= 1'b0;
            tile_credit_in <= 1'b0;
            request_valid  <= 1'b0;
        end else begin
            pixel_valid[0] <= in0_valid;
            pixel_valid[1] <= in1_valid;
            pixel_abort[0] <= in0_abort;
            pixel_abort[1] <= in1_abort;
            tile_credit_in <= tile_credit;
            request_valid  <= reg_valid;
        end
    end

    always_ff @(posedge clk) begin
        pixel_data[0]        <= in0_data;
        pixel_line_start[0]  <= in0_line_start;
        pixel_line_end[0]    <= in0_line_end;
        pixel_frame_start[0] <= in0_frame_start;
        pixel_frame_end[0]   <= in0_frame_end;
        pixel_vc[0]          <= in0_vc;
        pixel_data[1]        <= in1_data;
        pixel_line_start[1]  <= in1_line_start;
        pixel_line_end[1]    <= in1_line_end;
        pixel_frame_start[1] <= in1_frame_start;
        pixel_frame_end[1]   <= in1_frame_end;
        pixel_vc[1]          <= in1_vc;
        request_write        <= reg_write;
        request_address      <= reg_addr;
        request_data         <= reg_wdata;
    end

    // Line writers and event stores
    logic [3:0]   store_free      [2];
    logic [1:0]   store_merge_ok;
    logic [3:0]   event_valid     [2];
    logic [1:0]   event_merge;
    logic [1:0]   event_kind      [2][4];
    logic [1:0]   event_vc        [2][4];
    logic         event_flag      [2][4];
    logic [7:0]   event_tiles     [2];
    logic [1:0]   event_rows      [2];
    logic [1:0]   release_valid;
    logic         release_half    [2];
    logic         write_valid     [2];
    logic         write_half      [2];
    logic [1:0]   write_line      [2];
    logic [7:0]   write_address   [2];
    logic [127:0] write_data      [2];
    logic [1:0]   lines_dropped_add  [2];
    logic [1:0]   rows_skipped_add   [2];
    logic [1:0]   frames_broken_add  [2];
    logic         frames_dropped_add [2];
    logic         state_open      [2];
    logic [1:0]   state_vc        [2];
    logic [7:0]   state_tiles     [2];
    logic [1:0]   head_valid;
    logic [1:0]   head_kind       [2];
    logic [1:0]   head_vc         [2];
    logic [1:0]   head_flag;
    logic [7:0]   head_tiles      [2];
    logic [9:0]   head_rows       [2];
    logic [1:0]   store_pop;

    for (genvar q = 0; q < 2; q++) begin : g_port
        twe_line_writer #(
            .EVENTS (EVENTS)
        ) u_line_writer (
            .clk                (clk),
            .rst_n              (reset_n),
            .scan_en            (scan_en),
            .beat_valid         (pixel_valid[q]),
            .beat_data          (pixel_data[q]),
            .beat_line_start    (pixel_line_start[q]),
            .beat_line_end      (pixel_line_end[q]),
            .beat_frame_start   (pixel_frame_start[q]),
            .beat_frame_end     (pixel_frame_end[q]),
            .beat_vc            (pixel_vc[q]),
            .abort              (pixel_abort[q]),
            .store_free         (store_free[q]),
            .store_merge_ok     (store_merge_ok[q]),
            .event_valid        (event_valid[q]),
            .event_merge        (event_merge[q]),
            .event_kind         (event_kind[q]),
            .event_vc           (event_vc[q]),
            .event_flag         (event_flag[q]),
            .event_tiles        (event_tiles[q]),
            .event_rows         (event_rows[q]),
            .release_valid      (release_valid[q]),
            .release_half       (release_half[q]),
            .write_valid        (write_valid[q]),
            .write_half         (write_half[q]),
            .write_line         (write_line[q]),
            .write_address      (write_address[q]),
            .write_data         (write_data[q]),
            .lines_dropped_add  (lines_dropped_add[q]),
            .rows_skipped_add   (rows_skipped_add[q]),
            .frames_broken_add  (frames_broken_add[q]),
            .frames_dropped_add (frames_dropped_add[q]),
            .state_open         (state_open[q]),
            .state_vc           (state_vc[q]),
            .state_tiles        (state_tiles[q])
        );

        twe_event_store #(
            .EVENTS (EVENTS)
        ) u_event_store (
            .clk        (clk),
            .rst_n      (reset_n),
            .push_valid (event_valid[q]),
            .push_merge (event_merge[q]),
            .push_kind  (event_kind[q]),
            .push_vc    (event_vc[q]),
            .push_flag  (event_flag[q]),
            .push_tiles (event_tiles[q]),
            .push_rows  (event_rows[q]),
            .free       (store_free[q]),
            .merge_ok   (store_merge_ok[q]),
            .pop        (store_pop[q]),
            .head_valid (head_valid[q]),
            .head_kind  (head_kind[q]),
            .head_vc    (head_vc[q]),
            .head_flag  (head_flag[q]),
            .head_tiles (head_tiles[q]),
            .head_rows  (head_rows[q])
        );
    end

    // Tile reader
    logic         enc_ready;
    logic         tile_start;
    logic         start_port;
    logic [1:0]   start_vc;
    logic         rd_valid;
    logic         rd_second;
    logic [511:0] rd_data;
    logic [3:0]   read_half;
    logic [7:0]   read_address;
    logic [3:0]   read_select;
    logic         done_valid;
    logic         done_port;
    logic [1:0]   done_vc;
    logic [2:0]   done_beats;
    logic [27:0]  done_mode;
    logic         queue_room;
    logic         queue_event_push;
    logic [1:0]   queue_event_kind;
    logic         queue_event_port;
    logic [1:0]   queue_event_vc;
    logic [17:0]  queue_event_mode;
    logic         queue_event_broken;

    twe_tile_reader #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_tile_reader (
        .clk           (clk),
        .rst_n         (reset_n),
        .head_valid    (head_valid),
        .head_kind     (head_kind),
        .head_vc       (head_vc),
        .head_flag     (head_flag),
        .head_tiles    (head_tiles),
        .head_rows     (head_rows),
        .pop           (store_pop),
        .enc_ready     (enc_ready),
        .tile_start    (tile_start),
        .start_port    (start_port),
        .start_vc      (start_vc),
        .rd_valid      (rd_valid),
        .rd_second     (rd_second),
        .read_half     (read_half),
        .read_address  (read_address),
        .read_select   (read_select),
        .release_valid (release_valid),
        .release_half  (release_half),
        .done_valid    (done_valid),
        .done_port     (done_port),
        .queue_room    (queue_room),
        .event_push    (queue_event_push),
        .event_kind    (queue_event_kind),
        .event_port    (queue_event_port),
        .event_vc      (queue_event_vc),
        .event_mode    (queue_event_mode),
        .event_broken  (queue_event_broken)
    );

    // Bank 8q + 4h + i holds line i of half h of port q. The address follows
    // the writer only in its write cycles, so the late tile start (from
    // enc_ready) reaches the bank enables and not the address muxes.
    logic         bank_enable     [16];
    logic         bank_write      [16];
    logic [7:0]   bank_address    [16];
    logic [127:0] bank_write_data [16];
    logic [127:0] bank_read_data  [16];
    logic         bank_read       [16];
    logic         bank_fill       [16];

    for (genvar b = 0; b < 16; b++) begin : g_bank_control
        localparam int PORT = b / 8;
        localparam int HALF = (b / 4) % 2;
        localparam int LINE = b % 4;

        assign bank_read[b]       = read_half[b / 4];
        assign bank_fill[b]       = write_valid[PORT] && write_half[PORT] == 1'(HALF) && write_line[PORT] == 2'(LINE);
        assign bank_enable[b]     = bank_read[b] || bank_fill[b];
        assign bank_write[b]      = bank_fill[b];
        assign bank_address[b]    = bank_fill[b] ? write_address[PORT] : read_address;
        assign bank_write_data[b] = write_data[PORT];

        a_no_collision : assert property (@(posedge clk) disable iff (!reset_n)
            !(bank_read[b] && bank_fill[b]));
    end

    // Strip buffer banks
    twe_bank u_bank0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (bank_write_data[0]),
        .read_data  (bank_read_data[0])
    );

    twe_bank u_bank1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (bank_write_data[1]),
        .read_data  (bank_read_data[1])
    );

    twe_bank u_bank2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address[2]),
        .write_data (bank_write_data[2]),
        .read_data  (bank_read_data[2])
    );

    twe_bank u_bank3 (
        .clk        (clk),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address[3]),
        .write_data (bank_write_data[3]),
        .read_data  (bank_read_data[3])
    );

    twe_bank u_bank4 (
        .clk        (clk),
        .enable     (bank_enable[4]),
        .write      (bank_write[4]),
        .address    (bank_address[4]),
        .write_data (bank_write_data[4]),
        .read_data  (bank_read_data[4])
    );

    twe_bank u_bank5 (
        .clk        (clk),
        .enable     (bank_enable[5]),
        .write      (bank_write[5]),
        .address    (bank_address[5]),
        .write_data (bank_write_data[5]),
        .read_data  (bank_read_data[5])
    );

    twe_bank u_bank6 (
        .clk        (clk),
        .enable     (bank_enable[6]),
        .write      (bank_write[6]),
        .address    (bank_address[6]),
        .write_data (bank_write_data[6]),
        .read_data  (bank_read_data[6])
    );

    twe_bank u_bank7 (
        .clk        (clk),
        .enable     (bank_enable[7]),
        .write      (bank_write[7]),
        .address    (bank_address[7]),
        .write_data (bank_write_data[7]),
        .read_data  (bank_read_data[7])
    );

    twe_bank u_bank8 (
        .clk        (clk),
        .enable     (bank_enable[8]),
        .write      (bank_write[8]),
        .address    (bank_address[8]),
        .write_data (bank_write_data[8]),
        .read_data  (bank_read_data[8])
    );

    twe_bank u_bank9 (
        .clk        (clk),
        .enable     (bank_enable[9]),
        .write      (bank_write[9]),
        .address    (bank_address[9]),
        .write_data (bank_write_data[9]),
        .read_data  (bank_read_data[9])
    );

    twe_bank u_bank10 (
        .clk        (clk),
        .enable     (bank_enable[10]),
        .write      (bank_write[10]),
        .address    (bank_address[10]),
        .write_data (bank_write_data[10]),
        .read_data  (bank_read_data[10])
    );

    twe_bank u_bank11 (
        .clk        (clk),
        .enable     (bank_enable[11]),
        .write      (bank_write[11]),
        .address    (bank_address[11]),
        .write_data (bank_write_data[11]),
        .read_data  (bank_read_data[11])
    );

    twe_bank u_bank12 (
        .clk        (clk),
        .enable     (bank_enable[12]),
        .write      (bank_write[12]),
        .address    (bank_address[12]),
        .write_data (bank_write_data[12]),
        .read_data  (bank_read_data[12])
    );

    twe_bank u_bank13 (
        .clk        (clk),
        .enable     (bank_enable[13]),
        .write      (bank_write[13]),
        .address    (bank_address[13]),
        .write_data (bank_write_data[13]),
        .read_data  (bank_read_data[13])
    );

    twe_bank u_bank14 (
        .clk        (clk),
        .enable     (bank_enable[14]),
        .write      (bank_write[14]),
        .address    (bank_address[14]),
        .write_data (bank_write_data[14]),
        .read_data  (bank_read_data[14])
    );

    twe_bank u_bank15 (
        .clk        (clk),
        .enable     (bank_enable[15]),
        .write      (bank_write[15]),
        .address    (bank_address[15]),
        .write_data (bank_write_data[15]),
        .read_data  (bank_read_data[15])
    );

    // Half selection into the encoder staging
    always_comb begin
        rd_data = '0;
        for (int k = 0; k < 4; k++) begin
            for (int i = 0; i < 4; i++) begin
                rd_data[128*i +: 128] = rd_data[128*i +: 128] | (bank_read_data[4*k + i] & {128{read_select[k]}});
            end
        end
    end

    // Encoder
    twe_encoder #(
        .LANES (LANES)
    ) u_encoder (
        .clk         (clk),
        .rst_n       (reset_n),
        .scan_en     (scan_en),
        .enc_ready   (enc_ready),
        .tile_start  (tile_start),
        .start_port  (start_port),
        .start_vc    (start_vc),
        .rd_valid    (rd_valid),
        .rd_second   (rd_second),
        .rd_data     (rd_data),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .beat_credit (beat_credit),
        .done_valid  (done_valid),
        .done_port   (done_port),
        .done_vc     (done_vc),
        .done_beats  (done_beats),
        .done_mode   (done_mode)
    );

    // Tile queue
    twe_tile_queue #(
        .DEPTH   (QUEUE_DEPTH),
        .CREDITS (8)
    ) u_tile_queue (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .reserve      (tile_start),
        .room         (queue_room),
        .done_valid   (done_valid),
        .done_port    (done_port),
        .done_vc      (done_vc),
        .done_beats   (done_beats),
        .done_mode    (done_mode),
        .event_push   (queue_event_push),
        .event_kind   (queue_event_kind),
        .event_port   (queue_event_port),
        .event_vc     (queue_event_vc),
        .event_mode   (queue_event_mode),
        .event_broken (queue_event_broken),
        .credit       (tile_credit_in),
        .tile_valid   (tile_valid),
        .tile_kind    (tile_kind),
        .tile_port    (tile_port),
        .tile_vc      (tile_vc),
        .tile_beats   (tile_beats),
        .tile_mode    (tile_mode),
        .tile_broken  (tile_broken)
    );

    // Registers
    twe_partition_registers #(
        .LANES (LANES)
    ) u_registers (
        .clk                (clk),
        .rst_n              (reset_n),
        .request_valid      (request_valid),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_data       (request_data),
        .response_valid     (reg_rvalid),
        .response_data      (reg_rdata),
        .lines_dropped_add  (lines_dropped_add),
        .rows_skipped_add   (rows_skipped_add),
        .frames_broken_add  (frames_broken_add),
        .frames_dropped_add (frames_dropped_add),
        .state_open         (state_open),
        .state_vc           (state_vc),
        .state_tiles        (state_tiles)
    );

endmodule
