// Encoder lane. A 4x4 block is loaded in one cycle and shifted one pixel a
// cycle down a chain of pixel registers. The measure pass takes the four
// residuals of each pixel and keeps the widest for each predictor, and the code
// pass, 19 cycles further down the same chain, recomputes the chosen
// predictor's residuals and packs them into 16-bit words. A block can be loaded
// every 16 cycles, and its coded words leave exactly 40 cycles after the load.
module twe_lane (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         load,
    input  logic [1:0]   load_block,
    input  logic [255:0] load_pixels,
    input  logic [63:0]  load_left,
    output logic         ready,

    output logic         coded_valid,
    output logic [255:0] coded_words,
    output logic [6:0]   coded_mode,
    output logic [1:0]   coded_block
);

    // Neighbours a, b and d of the pixel at (row, column) of a block, from the
    // pixels before it in raster order and the column left of the block.
    function automatic logic [47:0] neighbours(
        input logic [15:0] previous,
        input logic [15:0] above,
        input logic [15:0] above_previous,
        input logic [15:0] left_here,
        input logic [15:0] left_above,
        input logic [1:0]  row,
        input logic [1:0]  column,
        input logic        inner
    );
        logic [15:0] a;
        logic [15:0] b;
        logic [15:0] d;
        if (column != 2'd0) begin
            a = previous;
        end else if (inner) begin
            a = left_here;
        end else if (row != 2'd0) begin
            a = above;
        end else begin
            a = 16'd0;
        end
        b = (row != 2'd0) ? above : a;
        if (row == 2'd0) begin
            d = b;
        end else if (column != 2'd0) begin
            d = above_previous;
        end else if (inner) begin
            d = left_above;
        end else begin
            d = b;
        end
        return {a, b, d};
    endfunction

    function automatic logic [15:0] average(input logic [15:0] a, input logic [15:0] b);
        return 16'(({1'b0, a} + {1'b0, b}) >> 1);
    endfunction

    // The median edge detector is split in two stages. The first compares the
    // neighbours and forms a + b - d side by side, and the second picks among
    // the residuals, so no comparison feeds a subtraction in one cycle.
    function automatic logic [2:0] median_case(
        input logic [15:0] a,
        input logic [15:0] b,
        input logic [15:0] d
    );
        return {(d >= a) && (d >= b), (d <= a) && (d <= b), a < b};
    endfunction

    function automatic logic [15:0] median_residual(
        input logic [2:0]  choice,
        input logic [15:0] residual_left,
        input logic [15:0] residual_up,
        input logic [15:0] residual_plane
    );
        if (choice[2]) begin
            return choice[0] ? residual_left : residual_up;
        end else if (choice[1]) begin
            return choice[0] ? residual_up : residual_left;
        end else begin
            return residual_plane;
        end
    endfunction

    // Bits above the sign that a residual needs, as an OR-able pattern. The
    // widest residual of a block is the highest bit set in the OR of these.
    function automatic logic [14:0] magnitude(input logic [15:0] residual);
        return residual[14:0] ^ {15{residual[15]}};
    endfunction

    function automatic logic [4:0] width_of(input logic [14:0] spread, input logic nonzero);
        logic [4:0] width;
        width = nonzero ? 5'd1 : 5'd0;
        for (int bit_index = 0; bit_index < 15; bit_index++) begin
            if (spread[bit_index]) begin
                width = 5'(bit_index + 2);
            end
        end
        return width;
    endfunction

    function automatic logic [15:0] width_mask(input logic [4:0] width);
        logic [15:0] mask;
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            mask[bit_index] = 5'(bit_index) < width;
        end
        return mask;
    endfunction

    // Control, measure pass
    logic       measure_active;
    logic [3:0] measure_index;
    logic [2:0] measure_valid;
    logic [2:0] measure_first;
    logic [2:0] measure_last;
    logic       width_due;
    logic       mode_due;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            measure_active <= 1'b0;
            measure_index <= 4'd0;
            measure_valid <= 3'b000;
            measure_first <= 3'b000;
            measure_last <= 3'b000;
            width_due <= 1'b0;
            mode_due <= 1'b0;
        end else begin
            if (load) begin
                measure_active <= 1'b1;
                measure_index <= 4'd0;
            end else if (measure_active) begin
                measure_index <= measure_index + 4'd1;
                measure_active <= measure_index != 4'd15;
            end
            measure_valid <= {measure_valid[1:0], measure_active};
            measure_first <= {measure_first[1:0], measure_active && measure_index == 4'd0};
            measure_last <= {measure_last[1:0], measure_active && measure_index == 4'd15};
            width_due <= measure_valid[2] && measure_last[2];
            mode_due <= width_due;
        end
    end

    assign ready = !load && (!measure_active || measure_index >= 4'd14);

    // Control, code pass
    logic       code_active;
    logic [3:0] code_index;
    logic [2:0] code_valid;
    logic [2:0] code_first;
    logic [2:0] code_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            code_active <= 1'b0;
            code_index <= 4'd0;
            code_valid <= 3'b000;
            code_first <= 3'b000;
            code_last <= 3'b000;
        end else begin
            if (measure_valid[2] && measure_last[2]) begin
                code_active <= 1'b1;
                code_index <= 4'd0;
            end else if (code_active) begin
                code_index <= code_index + 4'd1;
                code_active <= code_index != 4'd15;
            end
            code_valid <= {code_valid[1:0], code_active};
            code_first <= {code_first[1:0], code_active && code_index == 4'd0};
            code_last <= {code_last[1:0], code_active && code_index == 4'd15};
        end
    end

    // Clock gates
    logic chain_clock;
    logic measure_clock;
    logic code_clock;
    logic output_clock;
    logic word_valid;
    logic word_last;

    twe_clock_gate u_chain_gate (
        .clk       (clk),
        .enable    (load || measure_active || (|measure_valid) || code_active),
        .scan_en   (scan_en),
        .gated_clk (chain_clock)
    );

    twe_clock_gate u_measure_gate (
        .clk       (clk),
        .enable    (measure_active || (|measure_valid) || width_due || mode_due),
        .scan_en   (scan_en),
        .gated_clk (measure_clock)
    );

    twe_clock_gate u_code_gate (
        .clk       (clk),
        .enable    (code_active || (|code_valid)),
        .scan_en   (scan_en),
        .gated_clk (code_clock)
    );

    twe_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (word_valid || word_last),
        .scan_en   (scan_en),
        .gated_clk (output_clock)
    );

    // Pixel chain
    // Pending holds the pixels not yet measured, pixel i at 16i, and history
    // the pixels that left it, newest first. The chain shifts every cycle of
    // the gate, so idle shifts only move pixels nobody reads.
    logic [255:0] pending;
    logic [383:0] history;
    logic [63:0]  left_measure;
    logic [63:0]  left_code;
    logic [1:0]   block_measure;
    logic [1:0]   block_code;

    always_ff @(posedge chain_clock) begin
        pending <= load ? load_pixels : {16'd0, pending[255:16]};
        history <= {history[367:0], pending[15:0]};
        if (load) begin
            left_measure <= load_left;
            block_measure <= load_block;
        end
        // The code pass reads left_code until its pixel 12, which is the last
        // cycle before a block loaded 16 cycles later copies over it. A longer
        // lag between the passes would need a third copy of the left column.
        if (measure_active && measure_index == 4'd15) begin
            left_code <= left_measure;
            block_code <= block_measure;
        end
    end

    // Measure pass, neighbours
    logic [1:0]  measure_row;
    logic [1:0]  measure_row_above;
    logic [1:0]  measure_column;
    logic [47:0] measure_neighbours;
    logic [15:0] measure_pixel;
    logic [15:0] measure_a;
    logic [15:0] measure_b;
    logic [15:0] measure_d;

    assign measure_row = measure_index[3:2];
    assign measure_row_above = measure_row - 2'd1;
    assign measure_column = measure_index[1:0];
    assign measure_neighbours = neighbours(
        history[15:0],
        history[63:48],
        history[79:64],
        left_measure[16*measure_row +: 16],
        left_measure[16*measure_row_above +: 16],
        measure_row,
        measure_column,
        block_measure != 2'd0
    );

    always_ff @(posedge measure_clock) begin
        measure_pixel <= pending[15:0];
        {measure_a, measure_b, measure_d} <= measure_neighbours;
    end

    // Measure pass, predictions
    logic [15:0] measure_pixel_late;
    logic [15:0] measure_residual_left;
    logic [15:0] measure_residual_up;
    logic [15:0] measure_average;
    logic [15:0] measure_plane;
    logic [2:0]  measure_choice;

    always_ff @(posedge measure_clock) begin
        measure_pixel_late <= measure_pixel;
        measure_residual_left <= measure_pixel - measure_a;
        measure_residual_up <= measure_pixel - measure_b;
        measure_average <= average(measure_a, measure_b);
        measure_plane <= measure_a + measure_b - measure_d;
        measure_choice <= median_case(measure_a, measure_b, measure_d);
    end

    // Measure pass, residuals
    logic [3:0][15:0] measure_residual;

    always_ff @(posedge measure_clock) begin
        measure_residual[0] <= measure_residual_left;
        measure_residual[1] <= measure_residual_up;
        measure_residual[2] <= measure_pixel_late - measure_average;
        measure_residual[3] <= median_residual(measure_choice, measure_residual_left, measure_residual_up,
                                               measure_pixel_late - measure_plane);
    end

    // Measure pass, widest residual of each predictor
    logic [3:0][14:0] spread;
    logic [3:0]       nonzero;
    logic [3:0][4:0]  width;

    always_ff @(posedge measure_clock) begin
        for (int predictor = 0; predictor < 4; predictor++) begin
            if (measure_first[2]) begin
                spread[predictor] <= magnitude(measure_residual[predictor]);
                nonzero[predictor] <= measure_residual[predictor] != 16'd0;
            end else begin
                spread[predictor] <= spread[predictor] | magnitude(measure_residual[predictor]);
                nonzero[predictor] <= nonzero[predictor] || measure_residual[predictor] != 16'd0;
            end
            width[predictor] <= width_of(spread[predictor], nonzero[predictor]);
        end
    end

    // Mode choice
    // The lowest predictor number wins a tie, so each comparison keeps its
    // left side when the widths are equal.
    logic [4:0] pair_low_width;
    logic       pair_low_choice;
    logic [4:0] pair_high_width;
    logic       pair_high_choice;
    logic [1:0] mode_predictor;
    logic [4:0] mode_width;
    logic [1:0] mode_block;

    always_comb begin
        pair_low_choice = width[1] < width[0];
        pair_low_width = pair_low_choice ? width[1] : width[0];
        pair_high_choice = width[3] < width[2];
        pair_high_width = pair_high_choice ? width[3] : width[2];
    end

    always_ff @(posedge measure_clock) begin
        if (mode_due) begin
            if (pair_high_width < pair_low_width) begin
                mode_predictor <= {1'b1, pair_high_choice};
                mode_width <= pair_high_width;
            end else begin
                mode_predictor <= {1'b0, pair_low_choice};
                mode_width <= pair_low_width;
            end
            mode_block <= block_code;
        end
    end

    // Code pass, neighbours
    logic [1:0]  code_row;
    logic [1:0]  code_row_above;
    logic [1:0]  code_column;
    logic [47:0] code_neighbours;
    logic [15:0] code_pixel;
    logic [15:0] code_a;
    logic [15:0] code_b;
    logic [15:0] code_d;

    assign code_row = code_index[3:2];
    assign code_row_above = code_row - 2'd1;
    assign code_column = code_index[1:0];
    assign code_neighbours = neighbours(
        history[319:304],
        history[367:352],
        history[383:368],
        left_code[16*code_row +: 16],
        left_code[16*code_row_above +: 16],
        code_row,
        code_column,
        block_code != 2'd0
    );

    always_ff @(posedge code_clock) begin
        code_pixel <= history[303:288];
        {code_a, code_b, code_d} <= code_neighbours;
    end

    // Code pass, predictions
    logic [15:0] code_pixel_late;
    logic [15:0] code_residual_left;
    logic [15:0] code_residual_up;
    logic [15:0] code_average;
    logic [15:0] code_plane;
    logic [2:0]  code_choice;

    always_ff @(posedge code_clock) begin
        code_pixel_late <= code_pixel;
        code_residual_left <= code_pixel - code_a;
        code_residual_up <= code_pixel - code_b;
        code_average <= average(code_a, code_b);
        code_plane <= code_a + code_b - code_d;
        code_choice <= median_case(code_a, code_b, code_d);
    end

    // Code pass, chosen residual cut to the block width
    logic [15:0] code_chosen;
    logic [15:0] code_residual;
    logic [4:0]  code_width;
    logic [6:0]  code_mode;
    logic [1:0]  code_block;

    always_comb begin
        case (mode_predictor)
            2'd0:    code_chosen = code_residual_left;
            2'd1:    code_chosen = code_residual_up;
            2'd2:    code_chosen = code_pixel_late - code_average;
            default: code_chosen = median_residual(code_choice, code_residual_left, code_residual_up,
                                                   code_pixel_late - code_plane);
        endcase
    end

    always_ff @(posedge code_clock) begin
        code_residual <= code_chosen & width_mask(mode_width);
        code_width <= mode_width;
        code_mode <= {mode_predictor, mode_width};
        code_block <= mode_block;
    end

    // Bit packing
    // Residuals gather in a buffer of fewer than 16 bits, and a word leaves
    // whenever 16 are filled. The block ends on a word boundary because 16w is
    // a multiple of 16.
    logic [3:0]  fill;
    logic [14:0] buffer;
    logic [3:0]  fill_start;
    logic [14:0] buffer_start;
    logic [30:0] placed;
    logic [15:0] word_next;
    logic [4:0]  fill_total;
    logic [3:0]  slot;
    logic [3:0]  slot_start;
    logic [15:0] word;
    logic [3:0]  word_slot;
    logic [6:0]  word_mode;
    logic [1:0]  word_block;

    always_comb begin
        fill_start = code_first[2] ? 4'd0 : fill;
        slot_start = code_first[2] ? 4'd0 : slot;
        buffer_start = code_first[2] ? 15'd0 : buffer;
        placed = {15'd0, code_residual} << fill_start;
        word_next = {1'b0, buffer_start} | placed[15:0];
        fill_total = {1'b0, fill_start} + code_width;
    end

    always_ff @(posedge code_clock) begin
        if (fill_total[4]) begin
            buffer <= placed[30:16];
        end else begin
            buffer <= word_next[14:0];
        end
        fill <= fill_total[3:0];
        slot <= slot_start + 4'(fill_total[4]);
        word <= word_next;
        word_slot <= slot_start;
        word_mode <= code_mode;
        word_block <= code_block;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_last <= 1'b0;
            coded_valid <= 1'b0;
        end else begin
            word_valid <= code_valid[2] && fill_total[4];
            word_last <= code_valid[2] && code_last[2];
            coded_valid <= word_last;
        end
    end

    // Coded block
    // Word m of the block is written to slot m. Slots at and above the width
    // keep words of earlier blocks, and the packer masks them.
    always_ff @(posedge output_clock) begin
        for (int index = 0; index < 16; index++) begin
            if (word_valid && word_slot == 4'(index)) begin
                coded_words[16*index +: 16] <= word;
            end
        end
        if (word_last) begin
            coded_mode <= word_mode;
            coded_block <= word_block;
        end
    end

endmodule
