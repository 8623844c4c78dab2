// Packer. Coded blocks arrive from the lanes in dispatch order, at most one a
// cycle, and are joined into 256-bit beats in 16-bit words. A block of width w
// fills the lowest w words of its lane, and a rotation by the current word
// offset puts its first word there. Rotated words at or above the offset
// complete the beat being built, and those below it start the next one.
module twe_packer #(
    parameter int LANES = 8
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,

    input  logic [LANES-1:0]        coded_valid,
    input  logic [LANES-1:0][255:0] coded_words,
    input  logic [LANES-1:0][6:0]   coded_mode,
    input  logic [LANES-1:0][1:0]   coded_block,

    output logic                    beat_write,
    output logic [255:0]            beat_data,
    output logic                    tile_done,
    output logic [2:0]              tile_beats,
    output logic [27:0]             tile_mode
);

    function automatic logic [255:0] expand(input logic [15:0] word_mask);
        logic [255:0] bit_mask;
        for (int word_index = 0; word_index < 16; word_index++) begin
            bit_mask[16*word_index +: 16] = {16{word_mask[word_index]}};
        end
        return bit_mask;
    endfunction

    // Clock gates
    logic capture_clock;
    logic pack_clock;
    logic block_valid;
    logic flush_pending;

    twe_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    ((|coded_valid) || block_valid || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (capture_clock)
    );

    twe_clock_gate u_pack_gate (
        .clk       (clk),
        .enable    (block_valid || flush_pending || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (pack_clock)
    );

    // Lane selection
    // With no lane valid the selection is zero. The gate stays open in reset
    // and for the cycle after each block, so an idle cycle reads as a block of
    // width 0.
    logic [255:0] selected_words;
    logic [6:0]   selected_mode;
    logic [1:0]   selected_block;
    logic [15:0]  selected_used;
    logic [255:0] block_words;
    logic [6:0]   block_mode;
    logic [1:0]   block_index;

    always_comb begin
        selected_words = '0;
        selected_mode = '0;
        selected_block = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            selected_words |= coded_words[lane] & {256{coded_valid[lane]}};
            selected_mode |= coded_mode[lane] & {7{coded_valid[lane]}};
            selected_block |= coded_block[lane] & {2{coded_valid[lane]}};
        end
        for (int word_index = 0; word_index < 16; word_index++) begin
            selected_used[word_index] = 5'(word_index) < selected_mode[4:0];
        end
    end

    always_ff @(posedge capture_clock) begin
        block_words <= selected_words & expand(selected_used);
        block_mode <= selected_mode;
        block_index <= selected_block;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            block_valid <= 1'b0;
        end else begin
            block_valid <= |coded_valid;
        end
    end

    // Word placement
    logic [3:0]   offset;
    logic [255:0] accumulator;
    logic [4:0]   offset_sum;
    logic [15:0]  upper_words;
    logic [255:0] rotated;
    logic [255:0] merged;
    logic [255:0] carried;
    logic         tile_end;
    logic         beat_full;

    always_comb begin
        offset_sum = {1'b0, offset} + block_mode[4:0];
        for (int word_index = 0; word_index < 16; word_index++) begin
            upper_words[word_index] = 4'(word_index) >= offset;
        end
        rotated = block_words;
        for (int step = 0; step < 4; step++) begin
            if (offset[step]) begin
                rotated = (rotated << (16 << step)) | (rotated >> (256 - (16 << step)));
            end
        end
        merged = accumulator | (rotated & expand(upper_words));
        carried = rotated & expand(~upper_words);
        beat_full = offset_sum[4];
        tile_end = block_valid && block_index == 2'd3;
    end

    // Beats
    // A last block that overflows the beat leaves two beats, and the second
    // goes out in the following cycle, which dispatch keeps free of blocks.
    logic       emit;
    logic       finish;
    logic [2:0] beat_count;
    logic [2:0] beat_total;

    assign emit = flush_pending || beat_full || (tile_end && offset_sum[3:0] != 4'd0);
    assign finish = flush_pending || (tile_end && !(beat_full && offset_sum[3:0] != 4'd0));
    assign beat_total = beat_count + 3'(emit);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            offset <= 4'd0;
            flush_pending <= 1'b0;
            beat_count <= 3'd0;
            beat_write <= 1'b0;
            tile_done <= 1'b0;
        end else begin
            offset <= finish ? 4'd0 : offset_sum[3:0];
            flush_pending <= tile_end && beat_full && offset_sum[3:0] != 4'd0;
            beat_count <= finish ? 3'd0 : beat_total;
            beat_write <= emit;
            tile_done <= finish;
        end
    end

    logic [3:0][6:0] modes;

    // The accumulator is cleared through the same path as at a tile's end, so
    // its reset costs no gates.
    always_ff @(posedge pack_clock) begin
        if (finish || !rst_n) begin
            accumulator <= '0;
        end else if (beat_full) begin
            accumulator <= carried;
        end else begin
            accumulator <= merged;
        end
        if (block_valid) begin
            modes[block_index] <= block_mode;
        end
        beat_data <= flush_pending ? accumulator : merged;
        tile_beats <= beat_total;
        tile_mode <= block_valid ? {block_mode, modes[2], modes[1], modes[0]} : modes;
    end

    // Block spacing
    flush_cycle_free: assert property (@(posedge clk) disable iff (!rst_n)
        flush_pending |-> !block_valid);
    one_lane_at_a_time: assert property (@(posedge clk) disable iff (!rst_n)
        (coded_valid & (coded_valid - 1'b1)) == '0);

endmodule
