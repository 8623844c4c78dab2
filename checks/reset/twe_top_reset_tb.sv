`timescale 1ns/100fs

// Checks in four states that no control output of twe_top is unknown after reset
module twe_top_reset_tb;
    localparam real CLK_PERIOD = 0.6896;
    localparam real PIXEL_PERIOD = 1.111;
    localparam int RESET_CYCLES = 32;
    localparam int PIXEL_RESET_CYCLES = 16;
    localparam int READY_CYCLES = 8;
    localparam int WINDOW = 50;
    localparam int CONTROLS = 10;
    localparam real SETTLE = 0.05;

    // Clocks. The pixel clocks start at staggered phases, as they are
    // asynchronous to clk and to each other.
    logic clk = 1'b0;
    logic [7:0] pix_clk = '0;

    always #(CLK_PERIOD / 2) clk = ~clk;

    for (genvar n = 0; n < 8; n++) begin : g_pixel_clock
        initial begin
            #(0.083 * (n + 1));
            forever #(PIXEL_PERIOD / 2) pix_clk[n] = ~pix_clk[n];
        end
    end

    // Resets and idle inputs
    logic rst_n = 1'b1;
    logic [7:0] pix_rst_n = '1;
    logic low = 1'b0;
    logic high = 1'b1;

    // Outputs
    wire axi0_awvalid, axi0_wvalid, axi0_wlast, axi0_bready;
    wire axi1_awvalid, axi1_wvalid, axi1_wlast, axi1_bready;
    wire [3:0] axi0_awid, axi1_awid;
    wire [39:0] axi0_awaddr, axi1_awaddr;
    wire [7:0] axi0_awlen, axi1_awlen;
    wire [2:0] axi0_awsize, axi1_awsize;
    wire [1:0] axi0_awburst, axi1_awburst;
    wire [255:0] axi0_wdata, axi1_wdata;
    wire [31:0] axi0_wstrb, axi1_wstrb;
    wire cmd_ready, rsp_valid;
    wire [31:0] rsp_data;
    wire [43:0] scan_out;

    twe_top dut (
        .clk (clk), .rst_n (rst_n),

        .pix0_clk (pix_clk[0]), .pix0_rst_n (pix_rst_n[0]), .pix0_valid (low), .pix0_data (64'd0),
        .pix0_line_start (low), .pix0_line_end (low), .pix0_frame_start (low), .pix0_frame_end (low), .pix0_vc (2'd0),
        .pix1_clk (pix_clk[1]), .pix1_rst_n (pix_rst_n[1]), .pix1_valid (low), .pix1_data (64'd0),
        .pix1_line_start (low), .pix1_line_end (low), .pix1_frame_start (low), .pix1_frame_end (low), .pix1_vc (2'd0),
        .pix2_clk (pix_clk[2]), .pix2_rst_n (pix_rst_n[2]), .pix2_valid (low), .pix2_data (64'd0),
        .pix2_line_start (low), .pix2_line_end (low), .pix2_frame_start (low), .pix2_frame_end (low), .pix2_vc (2'd0),
        .pix3_clk (pix_clk[3]), .pix3_rst_n (pix_rst_n[3]), .pix3_valid (low), .pix3_data (64'd0),
        .pix3_line_start (low), .pix3_line_end (low), .pix3_frame_start (low), .pix3_frame_end (low), .pix3_vc (2'd0),
        .pix4_clk (pix_clk[4]), .pix4_rst_n (pix_rst_n[4]), .pix4_valid (low), .pix4_data (64'd0),
        .pix4_line_start (low), .pix4_line_end (low), .pix4_frame_start (low), .pix4_frame_end (low), .pix4_vc (2'd0),
        .pix5_clk (pix_clk[5]), .pix5_rst_n (pix_rst_n[5]), .pix5_valid (low), .pix5_data (64'd0),
        .pix5_line_start (low), .pix5_line_end (low), .pix5_frame_start (low), .pix5_frame_end (low), .pix5_vc (2'd0),
        .pix6_clk (pix_clk[6]), .pix6_rst_n (pix_rst_n[6]), .pix6_valid (low), .pix6_data (64'd0),
        .pix6_line_start (low), .pix6_line_end (low), .pix6_frame_start (low), .pix6_frame_end (low), .pix6_vc (2'd0),
        .pix7_clk (pix_clk[7]), .pix7_rst_n (pix_rst_n[7]), .pix7_valid (low), .pix7_data (64'd0),
        .pix7_line_start (low), .pix7_line_end (low), .pix7_frame_start (low), .pix7_frame_end (low), .pix7_vc (2'd0),

        .axi0_awvalid (axi0_awvalid), .axi0_awready (high), .axi0_awid (axi0_awid), .axi0_awaddr (axi0_awaddr),
        .axi0_awlen (axi0_awlen), .axi0_awsize (axi0_awsize), .axi0_awburst (axi0_awburst),
        .axi0_wvalid (axi0_wvalid), .axi0_wready (high), .axi0_wdata (axi0_wdata), .axi0_wstrb (axi0_wstrb),
        .axi0_wlast (axi0_wlast), .axi0_bvalid (low), .axi0_bready (axi0_bready), .axi0_bid (4'd0), .axi0_bresp (2'd0),

        .axi1_awvalid (axi1_awvalid), .axi1_awready (high), .axi1_awid (axi1_awid), .axi1_awaddr (axi1_awaddr),
        .axi1_awlen (axi1_awlen), .axi1_awsize (axi1_awsize), .axi1_awburst (axi1_awburst),
        .axi1_wvalid (axi1_wvalid), .axi1_wready (high), .axi1_wdata (axi1_wdata), .axi1_wstrb (axi1_wstrb),
        .axi1_wlast (axi1_wlast), .axi1_bvalid (low), .axi1_bready (axi1_bready), .axi1_bid (4'd0), .axi1_bresp (2'd0),

        .cmd_valid (low), .cmd_ready (cmd_ready), .cmd_data (32'd0),
        .rsp_valid (rsp_valid), .rsp_ready (high), .rsp_data (rsp_data),

        .scan_en (low), .test_mode (low), .scan_in (44'd0), .scan_out (scan_out)
    );

    // Control outputs
    wire [CONTROLS-1:0] control = {axi1_bready, axi1_wlast, axi1_wvalid, axi1_awvalid,
                                   axi0_bready, axi0_wlast, axi0_wvalid, axi0_awvalid, rsp_valid, cmd_ready};
    string control_name [CONTROLS] = '{"cmd_ready", "rsp_valid", "axi0_awvalid", "axi0_wvalid", "axi0_wlast",
                                       "axi0_bready", "axi1_awvalid", "axi1_wvalid", "axi1_wlast", "axi1_bready"};

    // The clocks run with the state unknown for four cycles. Then every reset
    // falls at once between clk edges and rises after its minimum low time.
    int edge_count = 0;
    int assert_edge = 0;
    int release_edge = 0;
    bit released = 1'b0;
    bit done = 1'b0;

    always @(posedge clk) edge_count <= edge_count + 1;

    // Assertions stay off until the release, because the design's own
    // checks read unknown state before the resets have acted.
    initial begin
        $assertoff(0, dut);
        repeat (4) @(posedge clk);
        #(0.3 * CLK_PERIOD);
        rst_n = 1'b0;
        pix_rst_n = '0;
        assert_edge = edge_count;
        fork
            #(PIXEL_RESET_CYCLES * PIXEL_PERIOD) pix_rst_n = '1;
            #(RESET_CYCLES * CLK_PERIOD) rst_n = 1'b1;
        join
        release_edge = edge_count;
        released = 1'b1;
        $asserton(0, dut);
        $display("resets asserted after clk edge %0d, rst_n released after edge %0d at %0.3f ns",
                 assert_edge, release_edge, $realtime);
    end

    // Samples at every clk edge, once the design has settled behind it.
    // Edge n is the nth rising clk edge after the release of rst_n, so edges
    // in reset are 0 or below. A sample taken at a falling edge belongs to
    // the rising edge before it.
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
        $display("unknown bits at the end: rsp_data %0d, axi0_aw* %0d, axi0_wdata %0d, axi0_wstrb %0d, axi1_aw* %0d, axi1_wdata %0d, axi1_wstrb %0d, scan_out %0d",
                 unknown_bits(rsp_data), unknown_bits({axi0_awid, axi0_awaddr, axi0_awlen, axi0_awsize, axi0_awburst}),
                 unknown_bits(axi0_wdata), unknown_bits(axi0_wstrb),
                 unknown_bits({axi1_awid, axi1_awaddr, axi1_awlen, axi1_awsize, axi1_awburst}),
                 unknown_bits(axi1_wdata), unknown_bits(axi1_wstrb), unknown_bits(scan_out));

        if (failed != 0)
            $error("RESET-X FAIL twe_top: %0d control outputs unknown after reset", failed);
        else
            $display("RESET-X PASS twe_top");
        $finish;
    end

endmodule
