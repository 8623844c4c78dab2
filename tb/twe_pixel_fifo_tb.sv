`timescale 1ns/100fs

// Pixel FIFO alone, reset with either side released late
module twe_pixel_fifo_tb;

    localparam real CORE_PERIOD = 0.6896;
    localparam int BEATS = 12;
    // The port must take beats from the 16th pixel clock edge after the release
    localparam int FIRST_ACCESS_EDGE = 16;

    real pixel_period = 1.111;
    real skew = 0.0;
    string case_name = "power-on";
    int errors = 0;
    int resets = 0;
    int case_resets = 0;
    int case_dead = 0;
    string first_errors [$];

    logic clk = 1'b0;
    logic pixel_clk = 1'b0;
    logic rst_n = 1'b0;
    logic fifo_rst_n = 1'b0;
    logic pixel_rst_n = 1'b0;
    logic write_side_rst_n = 1'b0;
    logic pixel_valid = 1'b0;
    logic [69:0] pixel_word = '0;
    logic out_valid;
    logic out_abort;
    logic [69:0] out_word;

    // Words sent since the last release, oldest first
    logic [69:0] expected [$];
    int serial = 0;
    bit abort_seen = 1'b0;
    bit beat_seen = 1'b0;

    // Where the last release fell, as measured
    real last_pixel_rise = 0.0;
    real write_phase_seen = 0.0;
    real read_phase_seen = 0.0;
    real fifo_phase_seen = 0.0;

    function automatic void fail(string text);
        string line;
        line = $sformatf("t=%0.3f ns [%s] %s", $realtime, case_name, text);
        errors++;
        if (first_errors.size() < 10)
            first_errors.push_back(line);
        if (errors <= 40)
            $display("ERROR %s", line);
    endfunction

    twe_pixel_fifo dut (
        .pixel_clk   (pixel_clk),
        .pixel_rst_n (pixel_rst_n),
        .pixel_valid (pixel_valid),
        .pixel_word  (pixel_word),
        .clk         (clk),
        .rst_n       (rst_n),
        .fifo_rst_n  (fifo_rst_n),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .out_valid   (out_valid),
        .out_abort   (out_abort),
        .out_word    (out_word)
    );

    // The write side's synchronizer sees a copy of the reset whose release
    // comes skew later, as a longer path into the pixel domain would give it.
    initial force dut.u_write_reset.async_rst_n = write_side_rst_n;

    // Clocks
    initial begin
        forever begin
            clk = 1'b1;
            #(CORE_PERIOD / 2.0);
            clk = 1'b0;
            #(CORE_PERIOD / 2.0);
        end
    end

    // The pixel clock parks low between resets, so that each reset can
    // restart it at a chosen phase to the core clock.
    bit pixel_run = 1'b1;
    bit pixel_parked = 1'b0;

    initial begin
        #0.217;
        forever begin
            if (!pixel_run) begin
                pixel_parked = 1'b1;
                wait (pixel_run);
                pixel_parked = 1'b0;
            end
            pixel_clk = 1'b1;
            last_pixel_rise = $realtime;
            #(pixel_period / 2.0);
            pixel_clk = 1'b0;
            #(pixel_period / 2.0);
        end
    end

    task automatic align_pixel_clock(real delay);
        pixel_run = 1'b0;
        wait (pixel_parked);
        @(posedge clk);
        #(delay);
        pixel_run = 1'b1;
    endtask

    // Read side, sampled half a cycle after each edge
    always @(negedge clk) begin
        logic [69:0] word;
        if (rst_n && !fifo_rst_n && out_valid !== 1'b0) begin
            fail($sformatf("out_valid is %b while fifo_rst_n holds the read side", out_valid));
        end else if (rst_n && fifo_rst_n) begin
            if (out_abort === 1'b1)
                abort_seen = 1'b1;
            if (out_valid === 1'b1) begin
                if (!beat_seen && !abort_seen)
                    fail("first beat after the reset came without out_abort before it");
                beat_seen = 1'b1;
                if (out_word[69:68] === 2'b10) begin
                    fail($sformatf("word %h came out, sent while the port was in reset", out_word));
                end else if (expected.size() == 0) begin
                    fail($sformatf("word %h came out with none sent since the release", out_word));
                end else begin
                    word = expected.pop_front();
                    if (out_word !== word)
                        fail($sformatf("word %h came out, expected %h", out_word, word));
                end
            end else if (out_valid !== 1'b0) begin
                fail($sformatf("out_valid is %b", out_valid));
            end
        end
    end

    // Random beats while the port is in reset, which must all be discarded
    task automatic drive_in_reset(real length);
        real stop;
        stop = $realtime + length - 3.0 * pixel_period;
        while ($realtime < stop) begin
            @(negedge pixel_clk);
            pixel_valid = 1'($urandom);
            pixel_word = {2'b10, 68'({$urandom, $urandom, $urandom})};
        end
        @(negedge pixel_clk);
        pixel_valid = 1'b0;
    endtask

    // One reset at its minimum length, 16 pixel cycles, which is longer than
    // 16 core cycles at every allowed pixel period. The pixel clock is
    // restarted so that the write side's release falls write_phase after a
    // pixel edge and the read side's read_phase before a core edge.
    task automatic pulse_reset(real write_phase, real read_phase);
        real length;
        real lead;
        real delay;
        length = 16.0 * pixel_period;
        lead = 17.0 * pixel_period + write_phase - skew + read_phase;
        delay = CORE_PERIOD * $ceil(lead / CORE_PERIOD) - lead;
        align_pixel_clock(delay);
        #(pixel_period + write_phase - skew);
        pixel_rst_n = 1'b0;
        write_side_rst_n = 1'b0;
        abort_seen = 1'b0;
        beat_seen = 1'b0;
        expected.delete();
        fork
            drive_in_reset(length);
        join_none
        #(length);
        pixel_rst_n = 1'b1;
        fork
            begin
                real released;
                released = $realtime;
                @(posedge clk);
                read_phase_seen = $realtime - released;
            end
        join_none
        if (skew > 0.0) begin
            #(skew / 2.0);
            if (dut.u_read_reset.async_rst_n !== 1'b1 || dut.u_write_reset.async_rst_n !== 1'b0)
                fail($sformatf("read side sees the pin at %b and the write side at %b between the two releases",
                               dut.u_read_reset.async_rst_n, dut.u_write_reset.async_rst_n));
            #(skew / 2.0);
        end
        write_side_rst_n = 1'b1;
        write_phase_seen = $realtime - last_pixel_rise;
        resets++;
        case_resets++;
    endtask

    // Beats from the first edge at which the port must take them, some with gaps
    task automatic send_beats();
        int sent;
        repeat (FIRST_ACCESS_EDGE - 1) @(posedge pixel_clk);
        sent = 0;
        while (sent < BEATS) begin
            @(negedge pixel_clk);
            pixel_valid = (sent < 4) || ($urandom_range(3, 0) != 0);
            pixel_word = {2'b01, 32'(serial), 36'($urandom)};
            if (pixel_valid) begin
                expected.push_back(pixel_word);
                serial++;
                sent++;
            end
        end
        @(negedge pixel_clk);
        pixel_valid = 1'b0;
    endtask

    task automatic drain(string where);
        int waited;
        waited = 0;
        while (expected.size() > 0 && waited < 40) begin
            @(posedge clk);
            waited++;
        end
        if (expected.size() == BEATS) begin
            case_dead++;
            fail($sformatf("port dead, none of %0d beats came out (%s)", BEATS, where));
        end else if (expected.size() > 0) begin
            fail($sformatf("%0d of %0d beats came out (%s)", BEATS - expected.size(), BEATS, where));
        end
    endtask

    // Release phases to each side's own clock, spread over the period and
    // close to both edges, where the two synchronizers race
    function automatic void phase_list(real period, int spread, output real phases [$]);
        static real near [5] = '{0.001, 0.003, 0.006, 0.010, 0.020};
        phases.delete();
        foreach (near[i]) begin
            phases.push_back(near[i]);
            phases.push_back(period - near[i]);
        end
        for (int i = 0; i < spread; i++)
            phases.push_back((real'(i) + 0.5) * period / real'(spread));
    endfunction

    task automatic sweep(real period, real write_skew);
        real write_phases [$];
        real read_phases [$];
        pixel_period = period;
        skew = write_skew;
        case_name = $sformatf("pixel %0.3f ns, write side %0.3f ns late", period, write_skew);
        case_dead = 0;
        case_resets = 0;
        phase_list(period, 10, write_phases);
        phase_list(CORE_PERIOD, 0, read_phases);
        foreach (write_phases[i])
            foreach (read_phases[j]) begin
                pulse_reset(write_phases[i], read_phases[j]);
                send_beats();
                drain($sformatf("write side released %0.4f ns after a pixel edge, read side %0.4f ns before a core edge",
                                write_phase_seen, read_phase_seen));
            end
        $display("NOTE %s: %0d releases, %0d left the port dead", case_name, case_resets, case_dead);
    endtask

    // Whole FIFO reset, after which fifo_rst_n holds the read side for hold
    // more pixel cycles while random beats keep coming. fifo_rst_n rises on a
    // core falling edge, phase after a pixel edge.
    // The reset lasts 36 core cycles or more, so that rst_n keeps its 32 even
    // when it is released ahead of the pin.
    task automatic hold_read_side(int hold, real phase, bit core_first);
        real length;
        real lead;
        real delay;
        real release_time;
        length = 36.0 * CORE_PERIOD;
        if (length < 16.0 * pixel_period)
            length = 16.0 * pixel_period;
        length = pixel_period * $ceil(length / pixel_period);
        lead = length + real'(hold) * pixel_period + phase - CORE_PERIOD / 2.0;
        delay = CORE_PERIOD * $ceil(lead / CORE_PERIOD) - lead;
        align_pixel_clock(delay);
        release_time = $realtime + length + real'(hold) * pixel_period + phase;

        #(phase);
        rst_n = 1'b0;
        fifo_rst_n = 1'b0;
        pixel_rst_n = 1'b0;
        write_side_rst_n = 1'b0;
        abort_seen = 1'b0;
        beat_seen = 1'b0;
        expected.delete();
        fork
            drive_in_reset(release_time - $realtime);
        join_none

        // Pin and core reset, in either order
        // The forced write-side copy leaves out rst_n, so it is released here
        // with whichever of the two comes last.
        fork
            begin
                #(length);
                pixel_rst_n = 1'b1;
                write_side_rst_n = rst_n;
            end
            begin
                #(core_first ? length - 4.0 * CORE_PERIOD : length + 2.0 * CORE_PERIOD);
                @(negedge clk);
                rst_n = 1'b1;
                write_side_rst_n = pixel_rst_n;
            end
        join

        // Read side
        #(release_time - $realtime - CORE_PERIOD / 4.0);
        @(negedge clk);
        fifo_rst_n = 1'b1;
        fifo_phase_seen = $realtime - last_pixel_rise;
        resets++;
        case_resets++;
    endtask

    task automatic read_side_sweep(real period);
        static int holds [4] = '{20, 29, 44, 60};
        real phases [$];
        pixel_period = period;
        skew = 0.0;
        case_name = $sformatf("pixel %0.3f ns, read side held in reset", period);
        case_dead = 0;
        case_resets = 0;
        phase_list(period, 4, phases);
        foreach (phases[i])
            foreach (holds[j]) begin
                hold_read_side(holds[j], phases[i], (i + j) % 2 == 1);
                send_beats();
                drain($sformatf("fifo_rst_n released %0.4f ns after a pixel edge, %0d pixel cycles after the pin",
                                fifo_phase_seen, holds[j]));
            end
        $display("NOTE %s: %0d releases, %0d left the port dead", case_name, case_resets, case_dead);
    endtask

    initial begin
        static real skews [4] = '{0.0, 0.300, 0.400, 0.689};
        $display("twe_pixel_fifo_tb: %0d beats after each release", BEATS);

        // Power-on reset, as the core's reset control releases it
        $assertoff;
        repeat (32) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);
        @(negedge clk);
        fifo_rst_n = 1'b1;
        #(16.0 * pixel_period);
        pixel_rst_n = 1'b1;
        write_side_rst_n = 1'b1;
        $asserton;
        send_beats();
        drain("power-on release");

        foreach (skews[i])
            sweep(1.111, skews[i]);
        foreach (skews[i])
            sweep(10.0, skews[i]);

        read_side_sweep(1.111);
        read_side_sweep(10.0);

        $display("%0d resets, %0d beats", resets, serial);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors, the first:", errors);
            foreach (first_errors[i])
                $display("  %s", first_errors[i]);
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin : watchdog
        #2ms;
        fail("watchdog: run not finished after 2 ms");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
