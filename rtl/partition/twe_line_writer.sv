// Line writer of one pixel port. It pairs beats into 8-pixel words, writes
// them into the filling half of the port's strip buffer, and applies the line
// and frame rules. Every beat is judged in the cycle it arrives, and the frame
// events it causes (at most four) are pushed into the event store in the same
// cycle, so the free-entry checks always see the true store state.
module twe_line_writer #(
    parameter int EVENTS = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         beat_valid,
    input  logic [63:0]  beat_data,
    input  logic         beat_line_start,
    input  logic         beat_line_end,
    input  logic         beat_frame_start,
    input  logic         beat_frame_end,
    input  logic [1:0]   beat_vc,
    input  logic         abort,

    input  logic [$clog2(EVENTS+1)-1:0] store_free,
    input  logic         store_merge_ok,
    output logic [3:0]   event_valid,
    output logic         event_merge,
    output logic [1:0]   event_kind    [4],
    output logic [1:0]   event_vc      [4],
    output logic         event_flag    [4],
    output logic [7:0]   event_tiles,
    output logic [1:0]   event_rows,

    input  logic         release_valid,
    input  logic         release_half,

    output logic         write_valid,
    output logic         write_half,
    output logic [1:0]   write_line,
    output logic [7:0]   write_address,
    output logic [127:0] write_data,

    output logic [1:0]   lines_dropped_add,
    output logic [1:0]   rows_skipped_add,
    output logic [1:0]   frames_broken_add,
    output logic         frames_dropped_add,

    output logic         state_open,
    output logic [1:0]   state_vc,
    output logic [7:0]   state_tiles
);

    localparam logic [1:0] KIND_ROW   = 2'd0;
    localparam logic [1:0] KIND_START = 2'd1;
    localparam logic [1:0] KIND_SKIP  = 2'd2;
    localparam logic [1:0] KIND_END   = 2'd3;

    localparam int FREE_BITS = $clog2(EVENTS + 1);

    // Frame state
    logic       frame_open;
    logic       frame_broken;
    logic [1:0] frame_vc;
    logic       width_known;
    logic [7:0] frame_tiles;
    logic [6:0] frame_last_tile;

    // Tile row state
    logic [1:0] row_line;
    logic       row_skip;
    logic       fill_half;
    logic [1:0] half_busy;

    // Line state
    logic       in_line;
    logic       line_framed;
    logic       line_keep;
    logic [9:0] beat_index;
    logic       index_basic_end;
    logic       index_width_end;
    logic [63:0] low_beat;

    // Next state
    logic       next_frame_open;
    logic       next_frame_broken;
    logic [1:0] next_frame_vc;
    logic       next_width_known;
    logic [7:0] next_frame_tiles;
    logic [6:0] next_frame_last_tile;
    logic [1:0] next_row_line;
    logic       next_row_skip;
    logic       next_fill_half;
    logic [1:0] busy_set;
    logic       next_in_line;
    logic       next_line_framed;
    logic       next_line_keep;
    logic [9:0] next_beat_index;

    logic       line_start;
    logic       line_end;
    logic       frame_start;
    logic       frame_end;
    logic [9:0] index;
    logic       length_basic;
    logic       length_ok;
    logic       line_drop;
    logic       opened_now;
    logic [FREE_BITS-1:0] free;
    logic       take_word;
    logic       word_half;
    logic [1:0] word_line;

    assign line_start  = beat_valid && beat_line_start;
    assign line_end    = beat_valid && beat_line_end;
    assign frame_start = beat_frame_start;
    assign frame_end   = beat_frame_end;

    // Beat and event decisions
    always_comb begin
        next_frame_open      = frame_open;
        next_frame_broken    = frame_broken;
        next_frame_vc        = frame_vc;
        next_width_known     = width_known;
        next_frame_tiles     = frame_tiles;
        next_frame_last_tile = frame_last_tile;
        next_row_line        = row_line;
        next_row_skip        = row_skip;
        next_fill_half       = fill_half;
        next_in_line         = in_line;
        next_line_framed     = line_framed;
        next_line_keep       = line_keep;
        next_beat_index      = beat_index;
        busy_set             = 2'b00;

        free        = store_free;
        event_valid = 4'b0000;
        event_merge = 1'b0;
        for (int m = 0; m < 4; m++) begin
            event_kind[m] = KIND_END;
            event_vc[m]   = frame_vc;
            event_flag[m] = 1'b0;
        end
        event_kind[0] = KIND_SKIP;
        event_kind[2] = KIND_START;
        event_vc[2]   = beat_vc;
        event_rows    = 2'd0;

        lines_dropped_add  = 2'd0;
        rows_skipped_add   = 2'd0;
        frames_broken_add  = 2'd0;
        frames_dropped_add = 1'b0;

        opened_now   = 1'b0;
        index        = beat_index;
        length_basic = 1'b0;
        length_ok    = 1'b0;
        line_drop    = 1'b0;
        take_word    = 1'b0;
        word_half    = fill_half;
        word_line    = row_line;

        if (abort) begin
            // FIFO reset closes the open frame
            if (next_frame_open) begin
                if (next_in_line && next_line_framed && next_line_keep) begin
                    lines_dropped_add = lines_dropped_add + 2'd1;
                end
                if (next_width_known && (next_row_line != 2'd0 || (next_in_line && next_line_framed))) begin
                    rows_skipped_add = rows_skipped_add + 2'd1;
                    if (store_merge_ok) begin
                        event_valid[0] = 1'b1;
                        event_merge    = 1'b1;
                        event_rows     = event_rows + 2'd1;
                    end else if (free >= FREE_BITS'(2)) begin
                        event_valid[0] = 1'b1;
                        event_rows     = event_rows + 2'd1;
                        free           = free - FREE_BITS'(1);
                    end
                end
                event_valid[1]    = 1'b1;
                event_flag[1]     = 1'b1;
                frames_broken_add = frames_broken_add + 2'd1;
            end
            next_frame_open   = 1'b0;
            next_in_line      = 1'b0;
            next_row_line     = 2'd0;
            next_row_skip     = 1'b0;
        end else begin

            // Interrupted line
            if (line_start && next_in_line) begin
                if (next_line_framed) begin
                    if (next_line_keep) begin
                        lines_dropped_add = lines_dropped_add + 2'd1;
                    end
                    next_frame_broken = 1'b1;
                    if (!next_width_known) begin
                        event_valid[1]    = 1'b1;
                        event_flag[1]     = 1'b1;
                        frames_broken_add = frames_broken_add + 2'd1;
                        next_frame_open   = 1'b0;
                    end else if (next_row_line == 2'd3) begin
                        rows_skipped_add = rows_skipped_add + 2'd1;
                        next_row_line    = 2'd0;
                        next_row_skip    = 1'b0;
                        if (store_merge_ok) begin
                            event_valid[0] = 1'b1;
                            event_merge    = 1'b1;
                            event_rows     = event_rows + 2'd1;
                        end else if (free >= FREE_BITS'(2)) begin
                            event_valid[0] = 1'b1;
                            event_rows     = event_rows + 2'd1;
                            free           = free - FREE_BITS'(1);
                        end else begin
                            // No room for the skip, so the frame closes here
                            event_valid[1]    = 1'b1;
                            event_flag[1]     = 1'b1;
                            frames_broken_add = frames_broken_add + 2'd1;
                            next_frame_open   = 1'b0;
                        end
                    end else begin
                        next_row_line = next_row_line + 2'd1;
                        next_row_skip = 1'b1;
                    end
                end
                next_in_line = 1'b0;
            end

            // Frame start
            if (line_start && frame_start) begin
                if (next_frame_open) begin
                    if (next_row_line != 2'd0) begin
                        rows_skipped_add = rows_skipped_add + 2'd1;
                        if (event_valid[0]) begin
                            event_rows = event_rows + 2'd1;
                        end else if (store_merge_ok) begin
                            event_valid[0] = 1'b1;
                            event_merge    = 1'b1;
                            event_rows     = event_rows + 2'd1;
                        end else if (free >= FREE_BITS'(2)) begin
                            event_valid[0] = 1'b1;
                            event_rows     = event_rows + 2'd1;
                            free           = free - FREE_BITS'(1);
                        end
                    end
                    event_valid[1]    = 1'b1;
                    event_flag[1]     = 1'b1;
                    frames_broken_add = frames_broken_add + 2'd1;
                end
                if (event_valid[1]) begin
                    free = free - FREE_BITS'(1);
                end
                if (free >= FREE_BITS'(3)) begin
                    event_valid[2]    = 1'b1;
                    free              = free - FREE_BITS'(1);
                    opened_now        = 1'b1;
                    next_frame_open   = 1'b1;
                    next_frame_broken = 1'b0;
                    next_frame_vc     = beat_vc;
                    next_width_known  = 1'b0;
                    next_frame_tiles  = 8'd0;
                end else begin
                    frames_dropped_add = 1'b1;
                    next_frame_open    = 1'b0;
                end
                next_row_line = 2'd0;
                next_row_skip = 1'b0;
            end else if (event_valid[1]) begin
                free = free - FREE_BITS'(1);
            end

            // New line
            if (line_start) begin
                next_in_line     = 1'b1;
                next_line_framed = next_frame_open;
                next_line_keep   = 1'b0;
                index            = 10'd0;
                if (!next_frame_open) begin
                    lines_dropped_add = lines_dropped_add + 2'd1;
                end else if (!next_row_skip) begin
                    // A row's first line also needs a store entry for its row
                    // event beside the one kept for the frame end. Without it
                    // the line is dropped as if no half were free.
                    line_drop = (beat_vc != next_frame_vc)
                             || (next_row_line == 2'd0 && (half_busy == 2'b11 || free < FREE_BITS'(2)));
                    if (line_drop) begin
                        lines_dropped_add = lines_dropped_add + 2'd1;
                        next_row_skip     = 1'b1;
                        next_frame_broken = 1'b1;
                    end else begin
                        next_line_keep = 1'b1;
                        if (next_row_line == 2'd0) begin
                            next_fill_half = half_busy[0];
                        end
                    end
                end
            end

            // Pixels of the line
            if (beat_valid && next_in_line) begin
                word_half = next_fill_half;
                word_line = next_row_line;
                take_word = next_line_keep && !index[9] && index[0];
                next_beat_index = index[9] ? index : index + 10'd1;
            end

            // Line end
            if (line_end && next_in_line) begin
                next_in_line = 1'b0;
                length_basic = !line_start && index_basic_end;
                length_ok    = !line_start && index_width_end;
                if (next_line_framed && !next_width_known) begin
                    if (!length_basic) begin
                        // First line breaks the length rules
                        if (next_line_keep) begin
                            lines_dropped_add = lines_dropped_add + 2'd1;
                        end
                        if (opened_now) begin
                            event_valid[3] = 1'b1;
                            event_flag[3]  = 1'b1;
                            event_vc[3]    = next_frame_vc;
                        end else begin
                            event_valid[1] = 1'b1;
                            event_flag[1]  = 1'b1;
                        end
                        frames_broken_add = frames_broken_add + 2'd1;
                        next_frame_open   = 1'b0;
                    end else begin
                        next_width_known     = 1'b1;
                        next_frame_last_tile = index[8:2];
                        next_frame_tiles     = {1'b0, index[8:2]} + 8'd1;
                    end
                end else if (next_line_framed && next_line_keep && !length_ok) begin
                    lines_dropped_add = lines_dropped_add + 2'd1;
                    next_row_skip     = 1'b1;
                    next_frame_broken = 1'b1;
                end

                // Tile row end
                if (next_line_framed && next_frame_open) begin
                    if (next_row_line == 2'd3) begin
                        if (next_row_skip) begin
                            rows_skipped_add = rows_skipped_add + 2'd1;
                            if (event_valid[0]) begin
                                event_rows = event_rows + 2'd1;
                            end else if (store_merge_ok) begin
                                event_valid[0] = 1'b1;
                                event_merge    = 1'b1;
                                event_rows     = event_rows + 2'd1;
                            end else if (free >= FREE_BITS'(2)) begin
                                event_valid[0] = 1'b1;
                                event_rows     = event_rows + 2'd1;
                                free           = free - FREE_BITS'(1);
                            end else if (!frame_end) begin
                                // No room for the skip, so the frame closes here
                                event_valid[1]    = 1'b1;
                                event_flag[1]     = 1'b1;
                                frames_broken_add = frames_broken_add + 2'd1;
                                next_frame_open   = 1'b0;
                            end
                        end else begin
                            event_valid[0] = 1'b1;
                            event_kind[0]  = KIND_ROW;
                            event_flag[0]  = next_fill_half;
                            busy_set[next_fill_half] = 1'b1;
                        end
                        next_row_line = 2'd0;
                        next_row_skip = 1'b0;
                    end else begin
                        next_row_line = next_row_line + 2'd1;
                    end
                end

                // Frame end and partial tile row
                if (frame_end && next_line_framed && next_frame_open) begin
                    if (next_row_line != 2'd0) begin
                        rows_skipped_add  = rows_skipped_add + 2'd1;
                        next_frame_broken = 1'b1;
                        if (event_valid[0]) begin
                            event_rows = event_rows + 2'd1;
                        end else if (store_merge_ok) begin
                            event_valid[0] = 1'b1;
                            event_merge    = 1'b1;
                            event_rows     = event_rows + 2'd1;
                        end else if (free >= FREE_BITS'(2)) begin
                            event_valid[0] = 1'b1;
                            event_rows     = event_rows + 2'd1;
                        end
                    end
                    event_valid[1] = 1'b1;
                    event_flag[1]  = next_frame_broken;
                    if (next_frame_broken) begin
                        frames_broken_add = frames_broken_add + 2'd1;
                    end
                    next_frame_open = 1'b0;
                    next_row_line   = 2'd0;
                    next_row_skip   = 1'b0;
                end
            end
        end

        // Slot 0 belongs to the frame open at the start of the beat
        event_tiles = width_known ? frame_tiles : next_frame_tiles;
    end

    // Control registers. The line-length flags describe the next beat's index,
    // which keeps the length compare off the event decision path.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_open      <= 1'b0;
            frame_broken    <= 1'b0;
            frame_vc        <= 2'd0;
            width_known     <= 1'b0;
            frame_tiles     <= 8'd0;
            frame_last_tile <= 7'd0;
            row_line        <= 2'd0;
            row_skip        <= 1'b0;
            fill_half       <= 1'b0;
            half_busy       <= 2'b00;
            in_line         <= 1'b0;
            line_framed     <= 1'b0;
            line_keep       <= 1'b0;
            beat_index      <= 10'd0;
            index_basic_end <= 1'b0;
            index_width_end <= 1'b0;
            write_valid     <= 1'b0;
            write_half      <= 1'b0;
            write_line      <= 2'd0;
            write_address   <= 8'd0;
        end else begin
            frame_open      <= next_frame_open;
            frame_broken    <= next_frame_broken;
            frame_vc        <= next_frame_vc;
            width_known     <= next_width_known;
            frame_tiles     <= next_frame_tiles;
            frame_last_tile <= next_frame_last_tile;
            row_line        <= next_row_line;
            row_skip        <= next_row_skip;
            fill_half       <= next_fill_half;
            in_line         <= next_in_line;
            line_framed     <= next_line_framed;
            line_keep       <= next_line_keep;
            beat_index      <= next_beat_index;
            index_basic_end <= !next_beat_index[9] && next_beat_index[1:0] == 2'b11;
            index_width_end <= next_beat_index[9:2] == {1'b0, next_frame_last_tile} && next_beat_index[1:0] == 2'b11;
            write_valid     <= take_word;
            write_half      <= word_half;
            write_line      <= word_line;
            write_address   <= index[8:1];

            for (int h = 0; h < 2; h++) begin
                if (busy_set[h]) begin
                    half_busy[h] <= 1'b1;
                end else if (release_valid && release_half == 1'(h)) begin
                    half_busy[h] <= 1'b0;
                end
            end
        end
    end

    // Pixel word registers
    logic low_clock;
    logic word_clock;

    // The gates open for every beat of its parity, also on dropped lines, to
    // keep the line decisions off the gate enables.
    logic low_enable;
    logic word_enable;

    assign low_enable  = beat_valid && (beat_line_start || !beat_index[0]);
    assign word_enable = beat_valid && !beat_line_start && beat_index[0];

    twe_clock_gate u_low_gate (
        .clk       (clk),
        .enable    (low_enable),
        .scan_en   (scan_en),
        .gated_clk (low_clock)
    );

    twe_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (word_enable),
        .scan_en   (scan_en),
        .gated_clk (word_clock)
    );

    always_ff @(posedge low_clock) begin
        if (low_enable) begin
            low_beat <= beat_data;
        end
    end

    always_ff @(posedge word_clock) begin
        if (word_enable) begin
            write_data <= {beat_data, low_beat};
        end
    end

    assign state_open  = frame_open;
    assign state_vc    = frame_vc;
    assign state_tiles = (frame_open && width_known) ? frame_tiles : 8'd0;

    // Checks
    a_release_not_filled : assert property (@(posedge clk) disable iff (!rst_n)
        !(release_valid && busy_set[release_half]));
    a_release_busy_half : assert property (@(posedge clk) disable iff (!rst_n)
        release_valid |-> half_busy[release_half]);
    a_fill_free_half : assert property (@(posedge clk) disable iff (!rst_n)
        (half_busy & busy_set) == 2'b00);
    a_write_free_half : assert property (@(posedge clk) disable iff (!rst_n)
        take_word |-> !half_busy[word_half]);

endmodule
