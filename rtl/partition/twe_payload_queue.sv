// Payload queue. Beats wait in four register-file macros side by side and
// leave on beat_ as credits allow. A tile list, written at tile start and again
// when the packer closes the tile, tells the read side where each tile ends,
// and each tile's done pulse follows its last beat out. Every started tile
// holds four entries until it is packed, so the packer never finds the queue
// full.
module twe_payload_queue (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         tile_start,
    input  logic         start_port,
    input  logic [1:0]   start_vc,
    output logic         room,

    input  logic         beat_write,
    input  logic [255:0] beat_write_data,
    input  logic         tile_done,
    input  logic [2:0]   tile_beats,
    input  logic [27:0]  tile_mode,

    output logic         beat_valid,
    output logic [255:0] beat_data,
    input  logic         beat_credit,

    output logic         done_valid,
    output logic         done_port,
    output logic [1:0]   done_vc,
    output logic [2:0]   done_beats,
    output logic [27:0]  done_mode
);

    localparam int TILES = 16;
    localparam int ENTRIES = 64;
    localparam int CREDITS = 16;

    // Tile list
    logic [4:0]              start_pointer;
    logic [4:0]              packed_pointer;
    logic [TILES-1:0][2:0]   tile_tag;
    logic [TILES-1:0][30:0]  tile_result;
    logic [TILES-1:0]        entry_clock;

    for (genvar entry = 0; entry < TILES; entry++) begin : g_entry
        logic        tag_write;
        logic        result_write;
        logic [2:0]  tag;
        logic [30:0] result;

        assign tag_write = tile_start && start_pointer[3:0] == 4'(entry);
        assign result_write = tile_done && packed_pointer[3:0] == 4'(entry);

        twe_clock_gate u_gate (
            .clk       (clk),
            .enable    (tag_write || result_write),
            .scan_en   (scan_en),
            .gated_clk (entry_clock[entry])
        );

        always_ff @(posedge entry_clock[entry]) begin
            if (tag_write) begin
                tag <= {start_port, start_vc};
            end
            if (result_write) begin
                result <= {tile_beats, tile_mode};
            end
        end

        assign tile_tag[entry] = tag;
        assign tile_result[entry] = result;
    end

    // Beat storage
    logic [5:0]   write_pointer;
    logic [5:0]   read_pointer;
    logic         read_issue;
    logic [255:0] read_data;

    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
        twe_queue_ram u_ram (
            .clk           (clk),
            .write         (beat_write),
            .write_address (write_pointer),
            .write_data    (beat_write_data[64*quarter +: 64]),
            .read          (read_issue),
            .read_address  (read_pointer),
            .read_data     (read_data[64*quarter +: 64])
        );
    end

    // Read side
    // A tile is read only once the packer has closed it, so all its beats are
    // in the macros before the first read. A tile of no beats takes one cycle
    // of the read side, which keeps the done pulses in order.
    logic       credit_returned;
    logic [4:0] credits;
    logic [4:0] read_tile;
    logic [1:0] beat_index;
    logic       head_ready;
    logic [2:0] head_beats;
    logic       head_empty;
    logic       head_last;
    logic       head_finish;

    assign head_ready = read_tile != packed_pointer;
    assign head_beats = tile_result[read_tile[3:0]][30:28];
    assign head_empty = head_beats == 3'd0;
    assign head_last = {1'b0, beat_index} + 3'd1 == head_beats;
    assign read_issue = head_ready && !head_empty && credits != 5'd0;
    assign head_finish = head_ready && (head_empty || (read_issue && head_last));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_returned <= 1'b0;
            credits <= 5'(CREDITS);
            read_tile <= 5'd0;
            beat_index <= 2'd0;
            read_pointer <= 6'd0;
        end else begin
            credit_returned <= beat_credit;
            credits <= credits + 5'(credit_returned) - 5'(read_issue);
            if (head_finish) begin
                read_tile <= read_tile + 5'd1;
                beat_index <= 2'd0;
            end else if (read_issue) begin
                beat_index <= beat_index + 2'd1;
            end
            if (read_issue) begin
                read_pointer <= read_pointer + 6'd1;
            end
        end
    end

    // Output pipeline
    logic       read_pending;
    logic       finish_pending;
    logic [3:0] finish_tile;
    logic       finish_out;
    logic [3:0] finish_out_tile;
    logic       output_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            finish_pending <= 1'b0;
            finish_tile <= 4'd0;
            beat_valid <= 1'b0;
            finish_out <= 1'b0;
            finish_out_tile <= 4'd0;
            done_valid <= 1'b0;
        end else begin
            read_pending <= read_issue;
            finish_pending <= head_finish;
            finish_tile <= read_tile[3:0];
            beat_valid <= read_pending;
            finish_out <= finish_pending;
            finish_out_tile <= finish_tile;
            done_valid <= finish_out;
        end
    end

    twe_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (read_pending),
        .scan_en   (scan_en),
        .gated_clk (output_clock)
    );

    // The macro holds its output between reads, so this register needs no
    // enable of its own when the gate is open.
    always_ff @(posedge output_clock) begin
        beat_data <= read_data;
    end

    always_ff @(posedge clk) begin
        if (finish_out) begin
            {done_port, done_vc} <= tile_tag[finish_out_tile];
            {done_beats, done_mode} <= tile_result[finish_out_tile];
        end
    end

    // Occupancy
    // Space counts free entries less four for every tile not yet packed. A
    // packed tile gives back what it did not use, and every beat read gives
    // back its entry.
    logic [6:0] space;
    logic [6:0] space_next;
    logic [4:0] tiles_open;
    logic [4:0] tiles_open_next;

    always_comb begin
        space_next = space + 7'(read_issue);
        if (tile_start) begin
            space_next = space_next - 7'd4;
        end
        if (tile_done) begin
            space_next = space_next + 7'd4 - 7'(tile_beats);
        end
        tiles_open_next = tiles_open + 5'(tile_start) - 5'(done_valid);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            space <= 7'(ENTRIES);
            tiles_open <= 5'd0;
            start_pointer <= 5'd0;
            packed_pointer <= 5'd0;
            write_pointer <= 6'd0;
        end else begin
            space <= space_next;
            tiles_open <= tiles_open_next;
            if (tile_start) begin
                start_pointer <= start_pointer + 5'd1;
            end
            if (tile_done) begin
                packed_pointer <= packed_pointer + 5'd1;
            end
            if (beat_write) begin
                write_pointer <= write_pointer + 6'd1;
            end
        end
    end

    assign room = space_next >= 7'd4 && tiles_open_next < 5'(TILES);

    // Limits
    credits_bounded: assert property (@(posedge clk) disable iff (!rst_n)
        credits <= 5'(CREDITS));
    space_bounded: assert property (@(posedge clk) disable iff (!rst_n)
        space <= 7'(ENTRIES));
    start_has_room: assert property (@(posedge clk) disable iff (!rst_n)
        tile_start |-> space >= 7'd4 && tiles_open < 5'(TILES));

endmodule
