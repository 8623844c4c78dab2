`timescale 1ns/100fs

// Checks in four states that no control output of twe_partition is unknown after reset
module twe_partition_reset_tb;
    localparam real CLK_PERIOD = 0.6896;
    localparam int RESET_CYCLES = 32;
    localparam int READY_CYCLES = 8;
    localparam int WINDOW = 50;
    localparam int CONTROLS = 3;
    localparam real SETTLE = 0.05;

    logic clk = 1'b0;

    always #(CLK_PERIOD / 2) clk = ~clk;

    // rst_n comes from a spine flop, so it changes on the rising clk edge and
    // is unknown until that flop has been reset.
    logic rst_n;
    logic low = 1'b0;

    // Outputs
    wire tile_valid, beat_valid, reg_rvalid;
    wire [1:0] tile_kind, tile_vc;
    wire tile_port, tile_broken;
    wire [2:0] tile_beats;
    wire [27:0] tile_mode;
    wire [255:0] beat_data;
    wire [31:0] reg_rdata;
    wire [7:0] scan_out;

    twe_partition dut (
        .clk (clk), .rst_n (rst_n), .scan_en (low), .test_mode (low), .scan_in (8'd0), .scan_out (scan_out),

        .in0_valid (low), .in0_data (64'd0), .in0_line_start (low), .in0_line_end (low),
        .in0_frame_start (low), .in0_frame_end (low), .in0_vc (2'd0), .in0_abort (low),
        .in1_valid (low), .in1_data (64'd0), .in1_line_start (low), .in1_line_end (low),
        .in1_frame_start (low), .in1_frame_end (low), .in1_vc (2'd0), .in1_abort (low),

        .tile_valid (tile_valid), .tile_kind (tile_kind), .tile_port (tile_port), .tile_vc (tile_vc),
        .tile_beats (tile_beats), .tile_mode (tile_mode), .tile_broken (tile_broken), .tile_credit (low),
        .beat_valid (beat_valid), .beat_data (beat_data), .beat_credit (low),

        .reg_valid (low), .reg_write (low), .reg_addr (8'd0), .reg_wdata (32'd0),
        .reg_rvalid (reg_rvalid), .reg_rdata (reg_rdata)
    );

    // Control outputs
    wire [CONTROLS-1:0] control = {reg_rvalid, beat_valid, tile_valid};
    string control_name [CONTROLS] = '{"tile_valid", "beat_valid", "reg_rvalid"};

    // The clock runs with the state unknown for four cycles, and rst_n is then
    // low for the minimum length of the top's reset.
    int edge_count = 0;
    int assert_edge = 0;
    int release_edge = 0;
    bit released = 1'b0;
    bit done = 1'b0;

    always @(posedge clk) edge_count <= edge_count + 1;

    // Assertions stay off until the release, because the design's own
    // checks read unknown state before the reset has acted.
    initial begin
        $assertoff(0, dut);
        repeat (4) @(posedge clk);
        rst_n <= 1'b0;
        #(SETTLE / 2);
        assert_edge = edge_count;
        repeat (RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
        #(SETTLE / 2);
        release_edge = edge_count;
        released = 1'b1;
        $asserton(0, dut);
        $display("rst_n low from clk edge %0d to %0d", assert_edge, release_edge);
    end

    // Samples at every clk edge, once the design has settled behind it.
    // Edge n is the nth rising clk edge after rst_n rises, so edges in reset
    // are 0 or below. A sample taken at a falling edge belongs to the rising
    // edge before it.
    int last_unknown [CONTROLS];
    bit unknown_now [CONTROLS];
    int first_high [CONTROLS];
    int failures [CONTROLS];
    int samples = 0;

    initial begin
        for (int i = 0; i < CONTROLS; i++) begin
            last_unknown[i] = 0;
            first_high[i] = -1;
            failures[i] = 0;
        end
    end

    always @(clk) begin
        int relative;
        bit in_window;
        #(SETTLE);
        relative = edge_count - (released ? release_edge : assert_edge + RESET_CYCLES);
        in_window = released && relative >= READY_CYCLES && relative < READY_CYCLES + WINDOW;
        for (int i = 0; i < CONTROLS; i++) begin
            unknown_now[i] = $isunknown(control[i]);
            if (unknown_now[i]) begin
                last_unknown[i] = edge_count;
                if (in_window && failures[i]++ == 0)
                    $display("FAIL %s is %b at clk edge %0d after release (%s)", control_name[i], control[i],
                             relative, clk ? "rising" : "falling");
            end else if (control[i] === 1'b1 && first_high[i] < 0 && released) begin
                first_high[i] = relative;
            end
        end
        samples += in_window;
        if (released && relative == READY_CYCLES + WINDOW)
            done = 1'b1;
    end

    function automatic int unknown_bits(input logic [255:0] value);
        int count;
        count = 0;
        for (int b = 0; b < 256; b++)
            count += $isunknown(value[b]);
        return count;
    endfunction

    function automatic string pad(input string text, input int width);
        string padded;
        padded = text;
        while (padded.len() < width)
            padded = {padded, " "};
        return padded;
    endfunction

    // Report
    initial begin
        int failed;
        int all_known;
        wait (done);
        failed = 0;
        all_known = -1000;
        $display("window: clk edges %0d to %0d after release, %0d samples", READY_CYCLES,
                 READY_CYCLES + WINDOW - 1, samples);
        $display("%s%s%s%s%s", pad("output", 14), pad("end", 5), pad("known from", 12), pad("first high", 12), "window");
        for (int i = 0; i < CONTROLS; i++) begin
            int known;
            known = last_unknown[i] - release_edge + 1;
            $display("%s%s%s%s%s", pad(control_name[i], 14), pad($sformatf("%b", control[i]), 5),
                     pad(unknown_now[i] ? "never" : $sformatf("edge %0d", known), 12),
                     pad(first_high[i] < 0 ? "-" : $sformatf("edge %0d", first_high[i]), 12),
                     failures[i] == 0 ? "known" : $sformatf("unknown in %0d samples", failures[i]));
            failed += failures[i] != 0;
            if (known > all_known)
                all_known = known;
        end
        if (failed == 0)
            $display("all control outputs known from clk edge %0d after release (edge %0d after assertion)",
                     all_known, all_known + release_edge - assert_edge);

        // Data outputs may stay unknown while their valid is low
        $display("unknown bits at the end: tile fields %0d, beat_data %0d, reg_rdata %0d, scan_out %0d",
                 unknown_bits({tile_kind, tile_port, tile_vc, tile_beats, tile_mode, tile_broken}),
                 unknown_bits(beat_data), unknown_bits(reg_rdata), unknown_bits(scan_out));

        if (failed != 0)
            $error("RESET-X FAIL twe_partition: %0d control outputs unknown after reset", failed);
        else
            $display("RESET-X PASS twe_partition");
        $finish;
    end

endmodule
