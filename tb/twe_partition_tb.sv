`timescale 1ns/1ps

// Partition testbench for what only the partition's own pins can show
module twe_partition_tb;
    string test_name = "counter_reset";
    int unsigned seed = 1;
    real period_ns = 0.6896;
    int errors = 0;

    // Partition register addresses
    localparam logic [7:0] PARTITION_ID   = 8'h00;
    localparam logic [7:0] LINES_DROPPED  = 8'h08;
    localparam logic [7:0] FRAMES_DROPPED = 8'h0B;
    localparam logic [31:0] ID_VALUE      = 32'h5457_5001;

    // The spine holds rst_n low for at least 32 cycles
    localparam int RESET_CYCLES = 32;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    longint cycle = 0;

    // Pixel inputs, one set a port
    logic        in_valid [2];
    logic [63:0] in_data [2];
    logic        in_line_start [2];
    logic        in_line_end [2];
    logic        in_frame_start [2];
    logic        in_frame_end [2];
    logic [1:0]  in_vc [2];
    logic        in_abort [2];

    // Descriptor and beat outputs, with credits
    logic         tile_valid;
    logic [1:0]   tile_kind;
    logic         tile_port;
    logic [1:0]   tile_vc;
    logic [2:0]   tile_beats;
    logic [27:0]  tile_mode;
    logic         tile_broken;
    logic         tile_credit = 1'b0;
    logic         beat_valid;
    logic [255:0] beat_data;
    logic         beat_credit = 1'b0;

    // Register port
    logic        reg_valid = 1'b0;
    logic        reg_write = 1'b0;
    logic [7:0]  reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_rvalid;
    logic [31:0] reg_rdata;
    logic [7:0]  scan_out;

    int requests = 0;
    int responses = 0;
    int outputs_seen = 0;

    twe_partition dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (8'd0),
        .scan_out        (scan_out),
        .in0_valid       (in_valid[0]),
        .in0_data        (in_data[0]),
        .in0_line_start  (in_line_start[0]),
        .in0_line_end    (in_line_end[0]),
        .in0_frame_start (in_frame_start[0]),
        .in0_frame_end   (in_frame_end[0]),
        .in0_vc          (in_vc[0]),
        .in0_abort       (in_abort[0]),
        .in1_valid       (in_valid[1]),
        .in1_data        (in_data[1]),
        .in1_line_start  (in_line_start[1]),
        .in1_line_end    (in_line_end[1]),
        .in1_frame_start (in_frame_start[1]),
        .in1_frame_end   (in_frame_end[1]),
        .in1_vc          (in_vc[1]),
        .in1_abort       (in_abort[1]),
        .tile_valid      (tile_valid),
        .tile_kind       (tile_kind),
        .tile_port       (tile_port),
        .tile_vc         (tile_vc),
        .tile_beats      (tile_beats),
        .tile_mode       (tile_mode),
        .tile_broken     (tile_broken),
        .tile_credit     (tile_credit),
        .beat_valid      (beat_valid),
        .beat_data       (beat_data),
        .beat_credit     (beat_credit),
        .reg_valid       (reg_valid),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_rvalid      (reg_rvalid),
        .reg_rdata       (reg_rdata)
    );

    // Clock
    initial begin
        real high;
        void'($value$plusargs("period_ns=%f", period_ns));
        high = real'(int'(period_ns * 500.0)) / 1000.0;
        forever begin
            clk = 1'b1;
            #(high);
            clk = 1'b0;
            #(period_ns - high);
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // Output monitor. No frame is ever opened here, so nothing may leave on
    // tile_ or beat_, and each request gets exactly one response.
    always @(negedge clk) begin
        if (rst_n === 1'b1) begin
            if (tile_valid !== 1'b0 || beat_valid !== 1'b0) begin
                outputs_seen++;
                if (outputs_seen == 1)
                    fail($sformatf("tile_valid %b beat_valid %b with no frame open", tile_valid, beat_valid));
            end
            if (reg_rvalid === 1'b1)
                responses++;
            else if (reg_rvalid !== 1'b0)
                fail($sformatf("reg_rvalid is %b", reg_rvalid));
        end
    end

    function void fail(string text);
        errors++;
        if (errors <= 20)
            $display("ERROR t=%0.3f ns cycle %0d: %s", $realtime, cycle, text);
    endfunction

    // Every input changes at the falling edge
    task automatic idle_port(int port);
        in_valid[port] = 1'b0;
        in_line_start[port] = 1'b0;
        in_line_end[port] = 1'b0;
        in_frame_start[port] = 1'b0;
        in_frame_end[port] = 1'b0;
        in_abort[port] = 1'b0;
    endtask

    // A one-beat line outside any frame, which counts once in LINES_DROPPED
    task automatic stray_line(int port);
        in_valid[port] = 1'b1;
        in_data[port] = {$urandom, $urandom};
        in_line_start[port] = 1'b1;
        in_line_end[port] = 1'b1;
        in_frame_start[port] = 1'b0;
        in_frame_end[port] = 1'b0;
        in_vc[port] = 2'($urandom);
        in_abort[port] = 1'b0;
    endtask

    task automatic read_register(logic [7:0] address, output logic [31:0] value);
        int waited;
        int earlier;
        earlier = responses;
        @(negedge clk);
        reg_valid = 1'b1;
        reg_write = 1'b0;
        reg_addr = address;
        reg_wdata = $urandom;
        requests++;
        @(negedge clk);
        reg_valid = 1'b0;
        reg_addr = 8'($urandom);
        waited = 0;
        while (reg_rvalid !== 1'b1) begin
            @(negedge clk);
            waited++;
            if (waited > 16) begin
                fail($sformatf("no response to the read of %h", address));
                value = 'x;
                return;
            end
        end
        value = reg_rdata;
        @(negedge clk);
        if (responses != earlier + 1)
            fail($sformatf("%0d responses to the read of %h", responses - earlier, address));
    endtask

    // Every counter of both ports against its expected value
    task automatic check_counters(string what, int lines_expected [2]);
        logic [31:0] value;
        for (int port = 0; port < 2; port++)
            for (int index = 0; index < 4; index++) begin
                logic [7:0] address;
                logic [31:0] expected;
                address = LINES_DROPPED + 8'(4 * port + index);
                expected = (index == 0) ? 32'(lines_expected[port]) : 32'd0;
                read_register(address, value);
                if (value !== expected)
                    fail($sformatf("%s: register %h of port %0d reads %h, expected %h",
                                   what, address, port, value, expected));
            end
    endtask

    task automatic hold_reset(int count);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (count) @(negedge clk);
        rst_n = 1'b1;
    endtask

    // Counters across a reset that meets lines in flight. The spine's north
    // partitions see their last beat in the cycle before rst_n falls, so the
    // drop counts of that beat are still on their way to the counters when
    // the reset acts. They must be cleared with the counters, and every
    // counter reads 0 after the release.
    task automatic test_counter_reset();
        logic [31:0] value;
        int lines [2];
        int burst [2];

        // Power-on reset and identity
        for (int port = 0; port < 2; port++)
            idle_port(port);
        hold_reset(RESET_CYCLES);
        repeat (4) @(negedge clk);
        read_register(PARTITION_ID, value);
        if (value !== ID_VALUE)
            fail($sformatf("ID reads %h", value));
        lines = '{0, 0};
        check_counters("after power-on reset", lines);

        // Counting, with a different count on each port
        burst = '{$urandom_range(12, 5), $urandom_range(12, 5)};
        for (int beat = 0; beat < 12; beat++) begin
            @(negedge clk);
            for (int port = 0; port < 2; port++)
                if (beat < burst[port])
                    stray_line(port);
                else
                    idle_port(port);
        end
        @(negedge clk);
        for (int port = 0; port < 2; port++)
            idle_port(port);
        repeat (4) @(negedge clk);
        check_counters("after stray lines", burst);

        // Reset in the middle of a stream of stray lines on both ports
        for (int beat = 0; beat < 20; beat++) begin
            @(negedge clk);
            for (int port = 0; port < 2; port++)
                stray_line(port);
        end
        @(negedge clk);
        rst_n = 1'b0;
        for (int port = 0; port < 2; port++)
            idle_port(port);
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        lines = '{0, 0};
        check_counters("after a reset during stray lines", lines);

        // Counting starts again from 0
        for (int beat = 0; beat < 3; beat++) begin
            @(negedge clk);
            stray_line(1);
        end
        @(negedge clk);
        idle_port(1);
        repeat (4) @(negedge clk);
        lines = '{0, 3};
        check_counters("after a reset and three stray lines", lines);
    endtask

    // Run
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("twe_partition_tb: test %s seed %0d clk period %0.4f ns", test_name, seed, period_ns);
        for (int port = 0; port < 2; port++) begin
            idle_port(port);
            in_data[port] = '0;
            in_vc[port] = 2'd0;
        end

        // The design's assertions start once the reset has acted
        $assertoff;
        case (test_name)
            "counter_reset": begin
                fork
                    begin
                        repeat (4) @(posedge clk);
                        $asserton;
                    end
                join_none
                test_counter_reset();
            end
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

    task automatic finish_run();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // Watchdog
    initial begin
        repeat (5000) @(posedge clk);
        fail("watchdog: run not finished after 5000 cycles");
        finish_run();
    end

endmodule
