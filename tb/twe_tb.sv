`timescale 1ns/1ps

// Self-checking testbench of twe_top
module twe_tb;
    import twe_tb_pkg::*;
    localparam int STIM_DEPTH = 1 << 17;
    localparam int EXPECT_DEPTH = 1 << 16;
    localparam real PIXEL_PERIOD = 1.111;
    // A pixel port must take beats from the 16th pixel clock edge after its release
    localparam int FIRST_ACCESS_EDGE = 16;

    // Run options
    string test_name = "workload";
    string case_name = "";
    int unsigned seed = 1;
    real period_ns = 0.6896;

    // Errors
    string phase = "start";
    int errors = 0;
    string first_errors [$];

    // Clocks and resets
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic pix_clk [8];
    logic pix_rst_n [8];
    real pixel_period [8] = '{default: PIXEL_PERIOD};
    longint cycle = 0;

    // Pixel sources
    bit [71:0] stimulus [8][$];
    bit quiet [8];
    int idle_edges [8];
    bit idle_junk = 1'b0;
    // A pixel clock stops after 64 idle cycles and restarts for new beats or any reset.
    // Each running clock costs simulation time, and an idle port has nothing to clock.
    bit stop_idle_clocks = 1'b1;
    bit clock_wake [8];
    int since_release [8];
    int start_gate [8];
    int beats_driven [8];
    logic pix_valid [8];
    logic [63:0] pix_data [8];
    logic pix_line_start [8];
    logic pix_line_end [8];
    logic pix_frame_start [8];
    logic pix_frame_end [8];
    logic [1:0] pix_vc [8];

    // Design
    logic awvalid [2];
    logic awready [2];
    logic [3:0] awid [2];
    logic [39:0] awaddr [2];
    logic [7:0] awlen [2];
    logic [2:0] awsize [2];
    logic [1:0] awburst [2];
    logic wvalid [2];
    logic wready [2];
    logic [255:0] wdata [2];
    logic [31:0] wstrb [2];
    logic wlast [2];
    logic bvalid [2];
    logic bready [2];
    logic [3:0] bid [2];
    logic [1:0] bresp [2];
    logic cmd_valid = 1'b0;
    logic cmd_ready;
    logic [31:0] cmd_data = '0;
    logic rsp_valid;
    logic rsp_ready = 1'b0;
    logic [31:0] rsp_data;
    logic [43:0] scan_out;

    // Pins of the design that the test's class code sets. In Verilator a
    // write made from class code did not wake the logic behind the pin (seen
    // on the synthesized netlist, where the command handshake is a gate), so
    // a module process copies these variables to the pins every 10 ps.
    // Command words change at the falling clk edge and reach the pins at most
    // 10 ps later; resets are asynchronous and keep their own timing to 10 ps.
    logic rst_n_pin = 1'b0;
    logic pix_rst_n_pin [8];
    logic cmd_valid_pin = 1'b0;
    logic [31:0] cmd_data_pin = '0;

    initial begin : pin_relay
        for (int n = 0; n < 8; n++)
            pix_rst_n_pin[n] = 1'b0;
        #0.003;
        forever begin
            if (rst_n_pin !== rst_n)
                rst_n_pin = rst_n;
            for (int n = 0; n < 8; n++)
                if (pix_rst_n_pin[n] !== pix_rst_n[n])
                    pix_rst_n_pin[n] = pix_rst_n[n];
            if (cmd_valid_pin !== cmd_valid)
                cmd_valid_pin = cmd_valid;
            if (cmd_data_pin !== cmd_data)
                cmd_data_pin = cmd_data;
            #0.010;
        end
    end

    // The design's outputs as they stand half a cycle before each rising
    // edge. Every check at a rising edge reads these copies, so that it sees
    // the values that the edge's handshakes use in any simulator and on any
    // netlist, whatever order it updates flops and the testbench in.
    logic cmd_ready_s;
    logic rsp_valid_s;
    logic [31:0] rsp_data_s;
    logic awvalid_s [2];
    logic wvalid_s [2];
    logic bready_s [2];

    always @(negedge clk) begin
        cmd_ready_s = cmd_ready;
        rsp_valid_s = rsp_valid;
        rsp_data_s = rsp_data;
        for (int m = 0; m < 2; m++) begin
            awvalid_s[m] = awvalid[m];
            wvalid_s[m] = wvalid[m];
            bready_s[m] = bready[m];
        end
    end

    // Quiet outputs in reset and the time to cmd_ready
    int edges_in_reset = 0;
    int edges_since_release = 0;
    bit ready_seen = 1'b0;

    // Command and response streams
    bit [31:0] response_words [$];
    int words_owed = 0;
    int rsp_ready_percent = 100;
    int cmd_gap_percent = 0;
    bit command_busy = 1'b0;
    bit response_waiting = 1'b0;
    bit [31:0] response_held;

    typedef struct {
        bit [1:0]  op;
        bit [2:0]  unit;
        bit [7:0]  address;
        bit [31:0] value;
        bit        scramble;
    } packet_t;

    // One process sends every packet, so that callers stay small
    packet_t requests [$];
    bit [31:0] replies [$];
    int tickets_issued = 0;
    int tickets_done = 0;

    // Stage mirror, active context sets and every set each port was given
    context_set_t staged;
    context_set_t active_set [32];
    context_set_t set_history [8][$];

    // Port counters
    typedef struct {
        bit [31:0] frames;
        bit [31:0] status;
        bit [31:0] tiles_dropped;
        bit [31:0] lines_dropped;
        bit [31:0] rows_skipped;
        bit [31:0] frames_broken;
        bit [31:0] frames_dropped;
    } counters_t;

    // Write checks against the buffers of the writing port
    int header_writes [8];
    int payload_writes [8];
    int missing_entries [8];
    int writes_to_set [bit [39:0]];
    int header_writes_to_set [bit [39:0]];
    int payload_writes_to_set [bit [39:0]];
    bit [39:0] last_header [bit [39:0]];
    bit [39:0] last_payload [bit [39:0]];
    longint first_header_cycle = -1;
    longint last_header_cycle = -1;
    longint tiles_in_header_writes = 0;

    // Frame rules of every port, and expectations that the rules cannot give
    port_rules rules [8];
    frame_result pending [$];
    counters_t base_counters [8];
    int extra_frames [8];
    int extra_lines_dropped [8];
    int extra_rows_skipped [8];
    int extra_frames_broken [8];
    int extra_frames_dropped [8];
    int tiles_dropped_total [8];
    bit [5:0] last_status [8];
    bit last_status_known [8];
    bit junk_markers = 1'b0;
    bit outside_beats = 1'b0;
    bit frame_gaps = 1'b0;

    // States of a tile row seen in memory
    typedef enum int { ROW_ABSENT, ROW_MISSING, ROW_PRESENT, ROW_MIXED } row_state_t;

    // Resets at their minimum lengths
    real core_reset_ns;
    real port_reset_ns;

    // File cases from the reference model
    bit [71:0] stim_file [STIM_DEPTH];
    bit [327:0] expect_file [EXPECT_DEPTH];
    bit [143:0] config_file [64];
    bit [159:0] counts_file [8];

    // Reset scenarios
    bit contexts_ready [8];
    int scenario_count = 0;

    // Register values the commands test expects
    bit [31:0] register_model [8][256];

    function automatic real now_ns();
        return $realtime;
    endfunction

    // Test procedures. Methods of a class are not inlined at each call, which keeps the build small.
    class twe_tb_env;

        function void fail(string text);
            string line;
            line = $sformatf("t=%0.3f ns [%s] %s", now_ns(), phase, text);
            errors++;
            if (first_errors.size() < 20)
                first_errors.push_back(line);
            if (errors <= 60)
                $display("ERROR %s", line);
        endfunction

        function void note(string text);
            $display("NOTE t=%0.3f ns [%s] %s", now_ns(), phase, text);
        endfunction

        function beat_t random_beat(bit valid);
            beat_t beat;
            beat = beat_t'({$urandom, $urandom, $urandom});
            beat.last = 1'b0;
            beat.valid = valid;
            return beat;
        endfunction

        function void memory_setup(int ready_percent, int latency_min, int latency_max);
            u_memory0.aw_ready_percent = ready_percent;
            u_memory0.w_ready_percent = ready_percent;
            u_memory0.latency_min = latency_min;
            u_memory0.latency_max = latency_max;
            u_memory1.aw_ready_percent = ready_percent;
            u_memory1.w_ready_percent = ready_percent;
            u_memory1.latency_min = latency_min;
            u_memory1.latency_max = latency_max;
        endfunction

        function bit [255:0] memory_data(int manager, bit [39:0] address);
            return (manager == 0) ? u_memory0.read_line(address) : u_memory1.read_line(address);
        endfunction

        function bit [31:0] memory_written(int manager, bit [39:0] address);
            return (manager == 0) ? u_memory0.read_written(address) : u_memory1.read_written(address);
        endfunction

        function void memory_forget(int manager, bit [39:0] low, bit [39:0] high);
            if (manager == 0)
                u_memory0.forget(low, high);
            else
                u_memory1.forget(low, high);
        endfunction

        function bit memories_idle();
            return u_memory0.idle() && u_memory1.idle();
        endfunction

        // Words are driven at the falling edge, like every input of the design. Once word i is taken,
        // owed[i] response words are due.
        task send_words(bit [31:0] words [$], int owed [$]);
            foreach (words[i]) begin
                while (cmd_gap_percent > 0 && $urandom_range(99, 0) < cmd_gap_percent) begin
                    @(negedge clk);
                    cmd_valid = 1'b0;
                    cmd_data = $urandom;
                    @(posedge clk);
                end
                @(negedge clk);
                cmd_valid = 1'b1;
                cmd_data = words[i];
                @(posedge clk);
                while (cmd_ready_s !== 1'b1)
                    @(posedge clk);
                words_owed += owed[i];
            end
            @(negedge clk);
            cmd_valid = 1'b0;
            cmd_data = $urandom;
        endtask

        task take_word(output bit [31:0] word, output bit ok);
            int waited;
            waited = 0;
            ok = 1'b1;
            word = '0;
            while (response_words.size() == 0) begin
                @(posedge clk);
                waited++;
                if (waited > 400) begin
                    fail("no response word within 400 cycles");
                    ok = 1'b0;
                    return;
                end
            end
            word = response_words.pop_front();
        endtask

        function bit spine_mapped(bit [7:0] address);
            if (address <= 8'h02)
                return 1'b1;
            if (address >= 8'h08 && address <= 8'h0F)
                return 1'b1;
            if (address >= 8'h10 && address <= 8'h2F)
                return address[1:0] != 2'd3;
            return address >= 8'h30 && address <= 8'h33;
        endfunction

        function bit partition_mapped(bit [7:0] address);
            return address <= 8'h02 || (address >= 8'h08 && address <= 8'h11);
        endfunction

        function int expected_status(bit [1:0] op, bit [2:0] unit, bit [7:0] address);
            if (op >= 2'd2 || unit >= 3'd5)
                return 2;
            if (unit == 3'd4) begin
                if (!spine_mapped(address))
                    return 1;
                if (op == 2'd1 && !(address == 8'h01 || (address >= 8'h08 && address <= 8'h0E)))
                    return 1;
                return 0;
            end
            if (!partition_mapped(address))
                return 1;
            if (op == 2'd1 && address != 8'h01)
                return 1;
            return 0;
        endfunction

        function bit [31:0] packet_header(packet_t packet);
            bit [31:0] header;
            header = {packet.op, 3'b000, packet.unit, 16'h0000, packet.address};
            if (packet.scramble)
                header = header | ($urandom & 32'h38FF_FF00);
            return header;
        endfunction

        function void packet_words(packet_t packet, ref bit [31:0] words [$], ref int owed [$]);
            words.push_back(packet_header(packet));
            owed.push_back(0);
            if (packet.op == 2'd1) begin
                words.push_back(packet.value);
                owed.push_back(0);
            end
            owed[owed.size() - 1] = (packet.op == 2'd0) ? 2 : 1;
        endfunction

        task send_packet(packet_t packet);
            bit [31:0] words [$];
            int owed [$];
            packet_words(packet, words, owed);
            send_words(words, owed);
        endtask

        task check_response(packet_t packet, output bit [31:0] read_value, output int status);
            bit [31:0] word;
            bit ok;
            int expected;
            expected = expected_status(packet.op, packet.unit, packet.address);
            read_value = '0;
            status = -1;
            take_word(word, ok);
            if (!ok)
                return;
            status = int'(word[29:28]);
            if (word[31:30] != packet.op || word[26:24] != packet.unit || word[7:0] != packet.address ||
                word[27] || word[23:8] != 16'h0000)
                fail($sformatf("status word %h for op %0d unit %0d address %h", word, packet.op, packet.unit, packet.address));
            if (status != expected)
                fail($sformatf("status %0d, expected %0d, for op %0d unit %0d address %h",
                               status, expected, packet.op, packet.unit, packet.address));
            if (packet.op == 2'd0) begin
                take_word(word, ok);
                read_value = word;
                if (ok && expected != 0 && word != 32'h0)
                    fail($sformatf("read data %h after status %0d for unit %0d address %h", word, expected, packet.unit, packet.address));
            end
        endtask

        task lock_commands();
            while (command_busy || requests.size() > 0)
                @(posedge clk);
            command_busy = 1'b1;
        endtask

        task access(packet_t packet, output bit [31:0] read_value);
            int ticket;
            ticket = tickets_issued;
            tickets_issued++;
            requests.push_back(packet);
            while (tickets_done <= ticket)
                @(posedge clk);
            read_value = replies.pop_front();
        endtask

        function void mirror_write(bit [2:0] unit, bit [7:0] address, bit [31:0] value);
            if (unit != 3'd4)
                return;
            case (address)
                8'h08: staged.payload_base[31:0] = {value[31:5], 5'b0};
                8'h09: staged.payload_base[39:32] = value[7:0];
                8'h0A: staged.payload_size = {value[31:5], 5'b0};
                8'h0B: staged.header_base[31:0] = {value[31:5], 5'b0};
                8'h0C: staged.header_base[39:32] = value[7:0];
                8'h0D: staged.header_size = value[19:0];
                8'h0E: begin
                    active_set[value[4:0]] = staged;
                    set_history[value[4:2]].push_back(staged);
                end
                default: ;
            endcase
        endfunction

        task write_register(bit [2:0] unit, bit [7:0] address, bit [31:0] value);
            bit [31:0] unused;
            access('{op: 2'd1, unit: unit, address: address, value: value, scramble: 1'b0}, unused);
            if (expected_status(2'd1, unit, address) == 0)
                mirror_write(unit, address, value);
        endtask

        task read_register(bit [2:0] unit, bit [7:0] address, output bit [31:0] value);
            access('{op: 2'd0, unit: unit, address: address, value: 32'h0, scramble: 1'b0}, value);
        endtask

        task stage_set(context_set_t set);
            write_register(3'd4, 8'h08, {set.payload_base[31:5], 5'b0});
            write_register(3'd4, 8'h09, {24'h0, set.payload_base[39:32]});
            write_register(3'd4, 8'h0A, {set.payload_size[31:5], 5'b0});
            write_register(3'd4, 8'h0B, {set.header_base[31:5], 5'b0});
            write_register(3'd4, 8'h0C, {24'h0, set.header_base[39:32]});
            write_register(3'd4, 8'h0D, {12'h0, set.header_size});
        endtask

        task program_context(int context_number, context_set_t set);
            stage_set(set);
            write_register(3'd4, 8'h0E, 32'(context_number));
        endtask

        function context_set_t buffer_set(int context_number, int round);
            context_set_t set;
            int slot;
            slot = round * 32 + context_number;
            set.payload_base = 40'h80_0000_0000 + 40'(slot) * 40'h4_0000 + 40'((slot * 416 + 96) & 32'hFE0);
            set.payload_size = 32'h3_0000;
            set.header_base = 40'h41_0000_0000 + 40'(slot) * 40'h2000 + 40'((slot * 160) & 32'hFE0);
            set.header_size = 20'd1024;
            return set;
        endfunction

        task program_round(int round);
            for (int c = 0; c < 32; c++)
                program_context(c, buffer_set(c, round));
        endtask

        task read_counters(int port, output counters_t counters);
            bit [2:0] unit;
            bit [7:0] offset;
            unit = 3'(port / 2);
            offset = 8'(4 * (port % 2));
            read_register(3'd4, 8'(8'h10 + 4 * port), counters.frames);
            read_register(3'd4, 8'(8'h11 + 4 * port), counters.status);
            read_register(3'd4, 8'(8'h12 + 4 * port), counters.tiles_dropped);
            read_register(unit, 8'h08 + offset, counters.lines_dropped);
            read_register(unit, 8'h09 + offset, counters.rows_skipped);
            read_register(unit, 8'h0A + offset, counters.frames_broken);
            read_register(unit, 8'h0B + offset, counters.frames_dropped);
        endtask

        task read_frames(int port, output bit [31:0] frames);
            read_register(3'd4, 8'(8'h10 + 4 * port), frames);
        endtask

        task cycles(int count);
            repeat (count) @(posedge clk);
        endtask

        // Poll FRAMES_N until it reaches a count
        task wait_frames(int port, int count, int timeout, output bit [31:0] frames);
            longint start;
            start = cycle;
            forever begin
                read_frames(port, frames);
                if (int'(frames) >= count)
                    return;
                if (cycle - start > longint'(timeout)) begin
                    fail($sformatf("port %0d: FRAMES_%0d is %0d after %0d cycles, expected %0d",
                                   port, port, frames, timeout, count));
                    return;
                end
                cycles(40);
            end
        endtask

        task wait_stimulus(int timeout);
            longint start;
            bit busy;
            start = cycle;
            do begin
                busy = 1'b0;
                for (int n = 0; n < 8; n++)
                    if (stimulus[n].size() > 0)
                        busy = 1'b1;
                if (busy)
                    cycles(16);
                if (cycle - start > longint'(timeout)) begin
                    fail("pixel stimulus not drained");
                    return;
                end
            end while (busy);
        endtask

        task wait_memories_idle(int timeout);
            longint start;
            start = cycle;
            while (!memories_idle()) begin
                cycles(8);
                if (cycle - start > longint'(timeout)) begin
                    fail($sformatf("memory side not idle: %0d and %0d writes outstanding",
                                   u_memory0.outstanding, u_memory1.outstanding));
                    return;
                end
            end
        endtask

        function void check_write(int manager, axi_write_t write);
            int port;
            bit found;
            bit [39:0] header_end;
            bit [39:0] payload_end;
            bit [31:0] strobe;
            bit [31:0] entry;
            context_set_t set;
            port = int'(write.id);
            found = 1'b0;
            if (port / 4 != manager)
                return;
            for (int i = set_history[port].size() - 1; i >= 0 && !found; i--) begin
                set = set_history[port][i];
                header_end = set.header_base + 40'(4 * int'(set.header_size));
                payload_end = set.payload_base + 40'(set.payload_size);
                if (write.address >= set.header_base && write.address < header_end) begin
                    found = 1'b1;
                    header_writes[port]++;
                    writes_to_set[set.header_base] = writes_to_set.exists(set.header_base) ? writes_to_set[set.header_base] + 1 : 1;
                    header_writes_to_set[set.header_base] = header_writes_to_set.exists(set.header_base) ?
                                                            header_writes_to_set[set.header_base] + 1 : 1;
                    if (last_header.exists(set.header_base) && write.address <= last_header[set.header_base] &&
                        write.address != set.header_base)
                        fail($sformatf("port %0d header write at %h after one at %h", port, write.address, last_header[set.header_base]));
                    last_header[set.header_base] = write.address;
                    strobe = write.strobe[0];
                    if (write.length != 0)
                        fail($sformatf("port %0d header write at %h of %0d beats", port, write.address, write.length + 1));
                    if (!(strobe inside {32'h0000_000F, 32'h0000_00FF, 32'h0000_0FFF, 32'h0000_FFFF,
                                         32'h000F_FFFF, 32'h00FF_FFFF, 32'h0FFF_FFFF, 32'hFFFF_FFFF}))
                        fail($sformatf("port %0d header write at %h with strobes %h", port, write.address, strobe));
                    for (int slot = 0; slot < 8; slot++)
                        if (strobe[4*slot]) begin
                            if (write.address + 40'(4 * slot) >= header_end)
                                fail($sformatf("port %0d header entry at %h past the header size %0d",
                                               port, write.address + 40'(4 * slot), set.header_size));
                            entry = write.data[0][32*slot +: 32];
                            if (entry == MISSING_ENTRY)
                                missing_entries[port]++;
                            else
                                tiles_in_header_writes++;
                        end
                    if (first_header_cycle < 0)
                        first_header_cycle = write.cycle;
                    last_header_cycle = write.cycle;
                end else if (write.address >= set.payload_base && write.address < payload_end) begin
                    found = 1'b1;
                    payload_writes[port]++;
                    writes_to_set[set.header_base] = writes_to_set.exists(set.header_base) ? writes_to_set[set.header_base] + 1 : 1;
                    payload_writes_to_set[set.header_base] = payload_writes_to_set.exists(set.header_base) ?
                                                             payload_writes_to_set[set.header_base] + 1 : 1;
                    if (last_payload.exists(set.header_base) && write.address <= last_payload[set.header_base] &&
                        write.address != set.payload_base)
                        fail($sformatf("port %0d payload write at %h after one at %h", port, write.address, last_payload[set.header_base]));
                    last_payload[set.header_base] = write.address;
                    if (write.address + 40'(32 * (write.length + 1)) > payload_end)
                        fail($sformatf("port %0d payload burst at %h of %0d beats ends past %h",
                                       port, write.address, write.length + 1, payload_end));
                    for (int beat = 0; beat <= write.length; beat++)
                        if (write.strobe[beat] != 32'hFFFF_FFFF)
                            fail($sformatf("port %0d payload beat at %h with strobes %h",
                                           port, write.address + 40'(32 * beat), write.strobe[beat]));
                end
            end
            if (!found)
                fail($sformatf("write by ID %0d at %h (%0d beats) lies in no buffer of port %0d",
                               write.id, write.address, write.length + 1, port));
        endfunction

        // Compare one buffer of memory with the expected image
        function void compare_region(int manager, memory_image image, bit [39:0] low, bit [39:0] high, string what);
            bit [34:0] keys [$];
            bit [255:0] actual;
            bit [31:0] written;
            foreach (image.strobe[key]) begin
                if ({key, 5'b0} < low || {key, 5'b0} >= high)
                    continue;
                actual = memory_data(manager, {key, 5'b0});
                written = memory_written(manager, {key, 5'b0});
                if (written != image.strobe[key]) begin
                    fail($sformatf("%s: line %h written bytes %h, expected %h", what, {key, 5'b0}, written, image.strobe[key]));
                    continue;
                end
                for (int j = 0; j < 32; j += 4)
                    if (image.strobe[key][j] && actual[8*j +: 32] != image.data[key][8*j +: 32]) begin
                        fail($sformatf("%s: word at %h is %h, expected %h", what, {key, 5'b0} + 40'(j),
                                       actual[8*j +: 32], image.data[key][8*j +: 32]));
                        break;
                    end
            end
            if (manager == 0)
                u_memory0.written_lines(keys);
            else
                u_memory1.written_lines(keys);
            foreach (keys[i])
                if ({keys[i], 5'b0} >= low && {keys[i], 5'b0} < high && !image.strobe.exists(keys[i]))
                    fail($sformatf("%s: line %h written (bytes %h) but not expected", what, {keys[i], 5'b0},
                                   memory_written(manager, {keys[i], 5'b0})));
        endfunction

        function void restart_rules(int port, counters_t base);
            rules[port] = new(port);
            base_counters[port] = base;
            extra_frames[port] = 0;
            extra_lines_dropped[port] = 0;
            extra_rows_skipped[port] = 0;
            extra_frames_broken[port] = 0;
            extra_frames_dropped[port] = 0;
            tiles_dropped_total[port] = 0;
            last_status_known[port] = 1'b0;
            header_writes[port] = 0;
            payload_writes[port] = 0;
            missing_entries[port] = 0;
        endfunction

        // Follow the port from the counters it has now
        task rebase_port(int port);
            counters_t base;
            read_counters(port, base);
            restart_rules(port, base);
            for (int i = pending.size() - 1; i >= 0; i--)
                if (pending[i].port == port)
                    pending.delete(i);
        endtask

        // After rst_n every counter, context and frame starts from zero
        function void core_reset_expectations();
            counters_t zero;
            zero = '{default: '0};
            for (int n = 0; n < 8; n++) begin
                restart_rules(n, zero);
                set_history[n].delete();
            end
            for (int c = 0; c < 32; c++)
                active_set[c] = '{default: '0};
            staged = '{default: '0};
            pending.delete();
        endfunction

        function int expected_frames(int port);
            return int'(base_counters[port].frames) + rules[port].closed_frames.size() + extra_frames[port];
        endfunction

        function beat_t line_beat(line_t line, int b, int beats);
            beat_t beat;
            beat = random_beat(1'b1);
            beat.line_start = (b == 0);
            beat.line_end = (b == beats - 1) && !line.cut;
            if (b == 0) begin
                beat.frame_start = line.frame_start;
                beat.vc = 2'(line.vc);
            end else if (!junk_markers) begin
                beat.frame_start = 1'b0;
                beat.vc = 2'(line.vc);
            end
            if (beat.line_end)
                beat.frame_end = line.frame_end;
            else if (!junk_markers)
                beat.frame_end = 1'b0;
            for (int p = 0; p < 4; p++)
                beat.data[16*p +: 16] = pixel_value(line.key, line.style, line.index, 4 * b + p);
            return beat;
        endfunction

        // Queue one line on a port, and optionally follow it through the rules
        task push_line(int port, line_t line, bit follow = 1'b1);
            int beats;
            beat_t beat;
            // The store of frame events fills when short frames queue behind the tiles of a long one,
            // and which frame it then refuses depends on timing. A gap after each frame avoids that.
            if (frame_gaps && follow && line.frame_start && rules[port].current != null)
                repeat (12 * rules[port].current.tiles() + 40)
                    stimulus[port].push_back(72'(random_beat(1'b0)));
            beats = line.length / 4;
            for (int b = 0; b < beats; b++)
                stimulus[port].push_back(72'(line_beat(line, b, beats)));
            clock_wake[port] = 1'b1;
            for (int i = 0; i < line.idle; i++) begin
                beat = random_beat(outside_beats && !line.cut && ($urandom_range(3, 0) == 0));
                if (beat.valid) begin
                    beat.line_start = 1'b0;
                    beat.line_end = 1'b0;
                end
                stimulus[port].push_back(72'(beat));
            end
            if (!follow)
                return;
            rules[port].take_line(line);
            if (line.frame_start) begin
                rules[port].current.set = active_set[4 * port + line.vc];
                pending.push_back(rules[port].current);
            end
        endtask

        function line_t make_line(int vc, int length, bit frame_start, bit frame_end, bit [31:0] key,
                                  int style, int index, int idle = 0);
            line_t line;
            line.length = length;
            line.vc = vc;
            line.frame_start = frame_start;
            line.frame_end = frame_end;
            line.cut = 1'b0;
            line.idle = idle;
            line.key = key;
            line.style = style;
            line.index = index;
            return line;
        endfunction

        task push_frame(int port, int vc, int width, int lines, int style, bit [31:0] key,
                        int idle = 0, bit follow = 1'b1);
            for (int l = 0; l < lines; l++)
                push_line(port, make_line(vc, width, l == 0, l == lines - 1, key, style, l, idle), follow);
        endtask

        function row_state_t observe_row(frame_result frame, int row);
            int manager;
            int present;
            int missing;
            int absent;
            bit [39:0] address;
            bit [31:0] entry;
            bit [31:0] written;
            manager = frame.port / 4;
            present = 0;
            missing = 0;
            absent = 0;
            for (int t = 0; t < frame.tiles_per_row(); t++) begin
                address = frame.set.header_base + 40'(4 * (row * frame.tiles_per_row() + t));
                written = memory_written(manager, address);
                entry = memory_data(manager, address) >> (32 * int'(address[4:2]));
                if (written[4*int'(address[4:2]) +: 4] == 4'h0)
                    absent++;
                else if (entry == MISSING_ENTRY)
                    missing++;
                else
                    present++;
            end
            if (absent == frame.tiles_per_row())
                return ROW_ABSENT;
            if (missing == frame.tiles_per_row())
                return ROW_MISSING;
            if (present == frame.tiles_per_row())
                return ROW_PRESENT;
            return ROW_MIXED;
        endfunction

        // Rows that overrun may skip are read back, so that the image check covers the rest
        function int observe_skips(frame_result frame);
            int skipped;
            row_state_t state;
            skipped = 0;
            foreach (frame.row_present[r]) begin
                state = observe_row(frame, r);
                if (state == ROW_MIXED || state == ROW_ABSENT)
                    fail($sformatf("port %0d frame %0d row %0d: header entries %s", frame.port, frame.serial, r,
                                   (state == ROW_MIXED) ? "mix missing and present tiles" : "not written"));
                if (state == ROW_MISSING && frame.row_present[r]) begin
                    frame.row_present[r] = 1'b0;
                    skipped++;
                end
            end
            if (skipped > 0) begin
                if (!frame.broken)
                    extra_frames_broken[frame.port]++;
                frame.broken = 1'b1;
                extra_rows_skipped[frame.port] += skipped;
                extra_lines_dropped[frame.port] += skipped;
            end
            return skipped;
        endfunction

        function bit last_on_context(int index);
            for (int i = index + 1; i < pending.size(); i++)
                if (pending[i].set.header_base == pending[index].set.header_base)
                    return 1'b0;
            return 1'b1;
        endfunction

        // Decode every tile a frame left in memory and compare it with the pixels sent
        function void decode_frame(frame_result frame, string what);
            int manager;
            int beats;
            bit [39:0] pointer;
            bit [39:0] address;
            bit [31:0] entry;
            bit [31:0] written;
            bit [1023:0] payload;
            tile_t tile;
            tile_t sent;
            string problem;
            manager = frame.port / 4;
            pointer = frame.set.payload_base;
            for (int i = 0; i < frame.tiles(); i++) begin
                address = frame.set.header_base + 40'(4 * i);
                written = memory_written(manager, address);
                if (written[4*int'(address[4:2]) +: 4] != 4'hF)
                    break;
                entry = 32'(memory_data(manager, address) >> (32 * int'(address[4:2])));
                if (entry == MISSING_ENTRY) begin
                    if (frame.row_present[i / frame.tiles_per_row()])
                        fail($sformatf("%s port %0d frame %0d: tile %0d of a row sent whole is missing", what, frame.port, frame.serial, i));
                    continue;
                end
                beats = entry_beats(entry);
                payload = '0;
                for (int b = 0; b < beats; b++)
                    payload[256*b +: 256] = memory_data(manager, pointer + 40'(32 * b));
                pointer += 40'(32 * beats);
                problem = decode_tile(entry, payload, tile);
                frame.tile_pixels(i, sent);
                if (problem != "")
                    fail($sformatf("%s port %0d frame %0d: tile %0d entry %h does not decode: %s", what, frame.port, frame.serial, i, entry, problem));
                else if (tile != sent)
                    fail($sformatf("%s port %0d frame %0d: tile %0d decodes to other pixels than were sent", what, frame.port, frame.serial, i));
            end
        endfunction

        // Compare every pending frame with memory, then the counters of every port
        task check_frames(string what);
            memory_image image;
            frame_outcome outcome;
            int expected_header_writes [8];
            int expected_payload_writes [8];
            context_set_t set;
            bit [39:0] regions [$];
            int region_ports [$];
            image = new();
            for (int n = 0; n < 8; n++) begin
                expected_header_writes[n] = 0;
                expected_payload_writes[n] = 0;
            end
            foreach (pending[i]) begin
                if (!pending[i].closed)
                    continue;
                outcome = expect_frame(pending[i], pending[i].set, image);
                tiles_dropped_total[pending[i].port] += outcome.tiles_dropped;
                last_status[pending[i].port] = outcome.status | {4'b0, pending[i].write_error, 1'b0};
                last_status_known[pending[i].port] = 1'b1;
                expected_header_writes[pending[i].port] += outcome.header_writes;
                expected_payload_writes[pending[i].port] += outcome.payload_writes;
                if (!pending[i].skip_image) begin
                    set = pending[i].set;
                    regions.push_back(set.header_base);
                    regions.push_back(set.header_base + 40'(4 * int'(set.header_size)));
                    region_ports.push_back(pending[i].port);
                    regions.push_back(set.payload_base);
                    regions.push_back(set.payload_base + 40'(set.payload_size));
                    region_ports.push_back(pending[i].port);
                end
            end
            foreach (region_ports[i])
                compare_region(region_ports[i] / 4, image, regions[2*i], regions[2*i+1],
                               $sformatf("%s port %0d buffer %h", what, region_ports[i], regions[2*i]));
            foreach (pending[i])
                if (pending[i].closed && !pending[i].skip_image && last_on_context(i))
                    decode_frame(pending[i], what);
            foreach (region_ports[i])
                memory_forget(region_ports[i] / 4, regions[2*i], regions[2*i+1]);
            for (int n = 0; n < 8; n++) begin
                if (header_writes[n] != expected_header_writes[n])
                    fail($sformatf("%s port %0d: %0d header writes, expected %0d", what, n, header_writes[n], expected_header_writes[n]));
                if (payload_writes[n] != expected_payload_writes[n])
                    fail($sformatf("%s port %0d: %0d payload writes, expected %0d", what, n, payload_writes[n], expected_payload_writes[n]));
                header_writes[n] = 0;
                payload_writes[n] = 0;
            end
            for (int i = pending.size() - 1; i >= 0; i--)
                if (pending[i].closed)
                    pending.delete(i);
        endtask

        // A counter that differs is reported once, and later checks follow its new value
        task check_counters(int port, string what);
            counters_t counters;
            counters_t base;
            int expected;
            read_counters(port, counters);
            base = base_counters[port];
            expected = expected_frames(port);
            if (int'(counters.frames) != expected) begin
                fail($sformatf("%s port %0d: FRAMES %0d, expected %0d", what, port, counters.frames, expected));
                extra_frames[port] += int'(counters.frames) - expected;
            end
            expected = int'(base.lines_dropped) + rules[port].lines_dropped + extra_lines_dropped[port];
            if (int'(counters.lines_dropped) != expected) begin
                fail($sformatf("%s port %0d: LINES_DROPPED %0d, expected %0d", what, port, counters.lines_dropped, expected));
                extra_lines_dropped[port] += int'(counters.lines_dropped) - expected;
                foreach (rules[port].history[i])
                    note($sformatf("port %0d line %0d: %s", port, i, rules[port].history[i]));
            end
            expected = int'(base.rows_skipped) + rules[port].rows_skipped + extra_rows_skipped[port];
            if (int'(counters.rows_skipped) != expected) begin
                fail($sformatf("%s port %0d: ROWS_SKIPPED %0d, expected %0d", what, port, counters.rows_skipped, expected));
                extra_rows_skipped[port] += int'(counters.rows_skipped) - expected;
            end
            expected = int'(base.frames_broken) + rules[port].frames_broken + extra_frames_broken[port];
            if (int'(counters.frames_broken) != expected) begin
                fail($sformatf("%s port %0d: FRAMES_BROKEN %0d, expected %0d", what, port, counters.frames_broken, expected));
                extra_frames_broken[port] += int'(counters.frames_broken) - expected;
            end
            expected = int'(base.frames_dropped) + extra_frames_dropped[port];
            if (int'(counters.frames_dropped) != expected) begin
                fail($sformatf("%s port %0d: FRAMES_DROPPED %0d, expected %0d", what, port, counters.frames_dropped, expected));
                extra_frames_dropped[port] += int'(counters.frames_dropped) - expected;
            end
            expected = int'(base.tiles_dropped) + tiles_dropped_total[port];
            if (int'(counters.tiles_dropped) != expected) begin
                fail($sformatf("%s port %0d: TILES_DROPPED %0d, expected %0d", what, port, counters.tiles_dropped, expected));
                tiles_dropped_total[port] += int'(counters.tiles_dropped) - expected;
            end
            if (last_status_known[port] && counters.status != 32'(last_status[port]))
                fail($sformatf("%s port %0d: PORT_STATUS %h, expected %h", what, port, counters.status, last_status[port]));
        endtask

        // Wait until every closed frame is complete and the memory side is idle
        task settle(int timeout = 40000);
            bit [31:0] frames;
            wait_stimulus(timeout);
            for (int n = 0; n < 8; n++)
                wait_frames(n, expected_frames(n), timeout, frames);
            wait_memories_idle(timeout);
            cycles(20);
        endtask

        task finish_round(string what, int timeout = 40000);
            settle(timeout);
            check_frames(what);
            for (int n = 0; n < 8; n++)
                check_counters(n, what);
        endtask

        // Beats that reach a port between the release and its ready point may be taken or not,
        // so the random beats sent in reset stop three pixel cycles before the release
        function void set_quiet(bit value);
            for (int n = 0; n < 8; n++)
                quiet[n] = value;
        endfunction

        task power_on_reset();
            phase = "power-on reset";
            rst_n = 1'b0;
            for (int n = 0; n < 8; n++)
                pix_rst_n[n] = 1'b0;
            #(port_reset_ns);
            for (int n = 0; n < 8; n++)
                pix_rst_n[n] = 1'b1;
            #(core_reset_ns - port_reset_ns - 3.0 * PIXEL_PERIOD);
            set_quiet(1'b1);
            #(3.0 * PIXEL_PERIOD);
            rst_n = 1'b1;
            set_quiet(1'b0);
            core_reset_expectations();
            @(posedge clk);
            while (!ready_seen)
                @(posedge clk);
        endtask

        function bit file_exists(string path);
            int descriptor;
            descriptor = $fopen(path, "r");
            if (descriptor == 0)
                return 1'b0;
            $fclose(descriptor);
            return 1'b1;
        endfunction

        task run_case(string name, int ready_percent, int latency_min, int latency_max);
            string folder;
            string path;
            context_set_t set;
            bit found;
            int records;
            int longest;
            bit [31:0] frames;
            counters_t counters;
            bit [159:0] count;
            bit [34:0] keys [$];
            bit [34:0] line;
            bit [31:0] written [2];
            bit [255:0] actual;
            bit [31:0] strobe;
            bit [255:0] data;
            bit expected_line [bit [34:0]];
            int lines;
            real figure;

            folder = {"tests/cases/", name, "/"};
            phase = {"case ", name};
            path = {folder, "config.memh"};
            if (name == "" || !file_exists(path) || !file_exists({folder, "expect.memh"}) ||
                !file_exists({folder, "expect_counts.memh"})) begin
                fail($sformatf("case files missing in %s", folder));
                return;
            end
            memory_setup(ready_percent, latency_min, latency_max);

            // Contexts
            foreach (config_file[i])
                config_file[i] = '1;
            $readmemh(path, config_file);
            found = 1'b0;
            foreach (config_file[i]) begin
                if (config_file[i][143:136] == 8'hFF) begin
                    found = 1'b1;
                    break;
                end
                set.payload_base = config_file[i][135:96];
                set.payload_size = config_file[i][95:64];
                set.header_base = config_file[i][63:24];
                set.header_size = config_file[i][19:0];
                if (config_file[i][23:20] != 4'h0)
                    fail($sformatf("context %0d header size %0d does not fit STAGE_HEADER_SIZE", config_file[i][143:136], config_file[i][23:0]));
                program_context(int'(config_file[i][143:136]), set);
            end
            if (!found)
                fail("config.memh has no end record");

            // Pixel streams
            longest = 0;
            for (int n = 0; n < 8; n++) begin
                path = $sformatf("%sstim_p%0d.memh", folder, n);
                if (!file_exists(path)) begin
                    fail($sformatf("%s missing", path));
                    continue;
                end
                foreach (stim_file[i])
                    stim_file[i] = {1'b1, 71'h0};
                $readmemh(path, stim_file);
                records = 0;
                while (records < STIM_DEPTH && !stim_file[records][71])
                    records++;
                if (records == STIM_DEPTH)
                    fail($sformatf("%s has no end record within %0d records", path, STIM_DEPTH));
                for (int i = 0; i < records; i++)
                    stimulus[n].push_back(stim_file[i]);
                clock_wake[n] = 1'b1;
                if (records > longest)
                    longest = records;
            end
            $readmemh({folder, "expect_counts.memh"}, counts_file);
            note($sformatf("longest stream %0d records", longest));

            // Completion
            wait_stimulus(2 * longest + 1000);
            for (int n = 0; n < 8; n++)
                wait_frames(n, int'(counts_file[n][159:128]), 30000, frames);
            wait_memories_idle(30000);
            cycles(50);

            // Memory image
            foreach (expect_file[i])
                expect_file[i] = '1;
            $readmemh({folder, "expect.memh"}, expect_file);
            lines = 0;
            foreach (expect_file[i]) begin
                if (expect_file[i][295:256] == '1)
                    break;
                lines++;
                strobe = expect_file[i][327:296];
                line = expect_file[i][295:261];
                data = expect_file[i][255:0];
                expected_line[line] = 1'b1;
                written[0] = memory_written(0, {line, 5'b0});
                written[1] = memory_written(1, {line, 5'b0});
                if (written[0] != 0 && written[1] != 0)
                    fail($sformatf("line %h written by both managers", {line, 5'b0}));
                actual = (written[0] != 0) ? memory_data(0, {line, 5'b0}) : memory_data(1, {line, 5'b0});
                if ((written[0] | written[1]) != strobe) begin
                    fail($sformatf("line %h written bytes %h, expected %h", {line, 5'b0}, written[0] | written[1], strobe));
                    continue;
                end
                for (int j = 0; j < 32; j += 4)
                    if (strobe[j] && actual[8*j +: 32] != data[8*j +: 32]) begin
                        fail($sformatf("word at %h is %h, expected %h", {line, 5'b0} + 40'(j), actual[8*j +: 32], data[8*j +: 32]));
                        break;
                    end
            end
            if (lines == EXPECT_DEPTH)
                fail("expect.memh has no end record");
            for (int m = 0; m < 2; m++) begin
                if (m == 0)
                    u_memory0.written_lines(keys);
                else
                    u_memory1.written_lines(keys);
                foreach (keys[i])
                    if (!expected_line.exists(keys[i]))
                        fail($sformatf("line %h written by manager %0d (bytes %h) but not expected", {keys[i], 5'b0}, m,
                                       memory_written(m, {keys[i], 5'b0})));
            end
            note($sformatf("%0d memory lines compared", lines));

            // Counters
            for (int n = 0; n < 8; n++) begin
                read_counters(n, counters);
                count = counts_file[n];
                if (counters.frames != count[159:128] || counters.frames_broken != count[127:96] ||
                    counters.lines_dropped != count[95:64] || counters.rows_skipped != count[63:32] ||
                    counters.tiles_dropped != count[31:0])
                    fail($sformatf("port %0d counters frames/broken/lines/rows/tiles %0d/%0d/%0d/%0d/%0d, expected %0d/%0d/%0d/%0d/%0d",
                                   n, counters.frames, counters.frames_broken, counters.lines_dropped, counters.rows_skipped,
                                   counters.tiles_dropped, count[159:128], count[127:96], count[95:64], count[63:32], count[31:0]));
                if (counters.frames_dropped != 0)
                    fail($sformatf("port %0d: FRAMES_DROPPED %0d", n, counters.frames_dropped));
                if (name == "workload" && counters.lines_dropped != 0)
                    fail($sformatf("port %0d dropped %0d lines in the workload", n, counters.lines_dropped));
            end

            // Throughput, as pixels of written tiles a core cycle between the first and last header write
            figure = 0.0;
            if (last_header_cycle > first_header_cycle)
                figure = 64.0 * real'(tiles_in_header_writes) / real'(last_header_cycle - first_header_cycle);
            if (name == "workload") begin
                $display("FIGURE pixels_per_cycle %0.2f", figure);
                if (figure < 18.0)
                    note($sformatf("pixels_per_cycle %0.2f is below the goal of 18.0", figure));
            end else begin
                note($sformatf("%0.2f pixels a cycle", figure));
            end
        endtask

        // Strip buffer overrun behind a stalled manager
        task test_overrun();
            int skipped;
            phase = "overrun";
            memory_setup(100, 10, 80);
            program_round(0);
            for (int n = 0; n < 8; n++) begin
                push_frame(n, 0, 128, 32, (n < 4) ? STYLE_RAW : STYLE_MIXED, $urandom);
                push_frame(n, 1, 128, 32, (n < 4) ? STYLE_RAW : STYLE_MIXED, $urandom);
            end
            cycles(500);
            u_memory0.aw_stall = 1'b1;
            u_memory0.w_stall = 1'b1;
            cycles(1600);
            u_memory0.aw_stall = 1'b0;
            u_memory0.w_stall = 1'b0;
            settle();
            skipped = 0;
            foreach (pending[i])
                if (pending[i].port < 4)
                    skipped += observe_skips(pending[i]);
                else
                    void'(observe_skips(pending[i]));
            note($sformatf("%0d tile rows skipped behind the stall", skipped));
            if (skipped == 0)
                fail("a 1600-cycle stall of manager 0 skipped no tile row");
            for (int n = 4; n < 8; n++)
                if (extra_rows_skipped[n] != 0)
                    fail($sformatf("port %0d on the running manager skipped %0d rows", n, extra_rows_skipped[n]));
            check_frames("overrun");
            for (int n = 0; n < 8; n++)
                check_counters(n, "overrun");
        endtask

        // Frames keep arriving while AWREADY is held low
        task test_event_stall();
            int sent [8];
            int refused;
            int rows;
            counters_t counters;
            bit [31:0] frames;
            bit [31:0] dropped;
            longint start;
            bit done;
            int one_line_ports [2] = '{0, 7};
            phase = "event store stall";
            memory_setup(100, 10, 60);
            u_memory0.w_ready_percent = 90;
            u_memory1.w_ready_percent = 90;
            program_round(0);
            for (int n = 0; n < 8; n += 2)
                push_frame(n, 0, 64, 144, STYLE_MIXED, $urandom);
            for (int n = 1; n < 8; n += 2) begin
                sent[n] = 56;
                for (int f = 0; f < sent[n]; f++)
                    push_frame(n, f % 4, 32, 4, STYLE_MIXED, $urandom, 0, 1'b0);
            end
            cycles(300);
            u_memory0.aw_stall = 1'b1;
            u_memory1.aw_stall = 1'b1;
            cycles(2500);
            u_memory0.aw_stall = 1'b0;
            u_memory1.aw_stall = 1'b0;
            wait_stimulus(20000);

            // Every frame closes, refused or complete
            start = cycle;
            for (int n = 1; n < 8; n += 2) begin
                done = 1'b0;
                while (!done) begin
                    read_frames(n, frames);
                    read_register(3'(n / 2), 8'h0F, dropped);
                    done = (int'(frames + dropped) >= sent[n]);
                    if (!done && cycle - start > 30000) begin
                        fail($sformatf("port %0d: FRAMES %0d and FRAMES_DROPPED %0d after %0d frames", n, frames, dropped, sent[n]));
                        done = 1'b1;
                    end
                    if (!done)
                        cycles(50);
                end
            end
            settle();

            // Long frames keep their row places across the stall
            foreach (pending[i]) begin
                rows = observe_skips(pending[i]);
                note($sformatf("port %0d: %0d of %0d rows skipped", pending[i].port, rows, pending[i].row_present.size()));
                if (!pending[i].row_present[pending[i].row_present.size() - 1] || !pending[i].row_present[pending[i].row_present.size() - 2])
                    fail($sformatf("port %0d: the last rows, sent long after the stall, are missing", pending[i].port));
            end

            // Short frames, refused or written whole
            refused = 0;
            for (int n = 1; n < 8; n += 2) begin
                read_counters(n, counters);
                refused += int'(counters.frames_dropped);
                if (int'(counters.frames + counters.frames_dropped) != sent[n])
                    fail($sformatf("port %0d: %0d complete and %0d refused of %0d frames", n, counters.frames, counters.frames_dropped, sent[n]));
                if (header_writes[n] != int'(counters.frames))
                    fail($sformatf("port %0d: %0d header writes for %0d complete one-beat frames", n, header_writes[n], counters.frames));
                if (int'(counters.rows_skipped) != missing_entries[n] / 2)
                    fail($sformatf("port %0d: ROWS_SKIPPED %0d, %0d rows written as missing", n, counters.rows_skipped, missing_entries[n] / 2));
                if (counters.frames_broken != counters.rows_skipped)
                    fail($sformatf("port %0d: FRAMES_BROKEN %0d for %0d one-row frames skipped", n, counters.frames_broken, counters.rows_skipped));
                if (counters.lines_dropped < counters.rows_skipped)
                    fail($sformatf("port %0d: LINES_DROPPED %0d below ROWS_SKIPPED %0d", n, counters.lines_dropped, counters.rows_skipped));
                header_writes[n] = 0;
                payload_writes[n] = 0;
            end
            note($sformatf("%0d frames refused during the stall", refused));
            check_frames("event store stall");
            for (int n = 0; n < 8; n += 2)
                check_counters(n, "event store stall");

            // Afterwards every context of the short-frame ports works exactly
            phase = "after the event store stall";
            for (int n = 1; n < 8; n += 2) begin
                rebase_port(n);
                for (int v = 0; v < 4; v++) begin
                    memory_forget(n / 4, active_set[4 * n + v].header_base, active_set[4 * n + v].header_base + 40'h1000);
                    memory_forget(n / 4, active_set[4 * n + v].payload_base, active_set[4 * n + v].payload_base + 40'(active_set[4 * n + v].payload_size));
                end
                for (int v = 0; v < 4; v++)
                    push_frame(n, v, 32, 4, STYLE_MIXED, $urandom);
            end
            finish_round("after the event store stall");

            // One-line frames behind a short stall. Every frame that is not
            // refused leaves a partial row and must write its missing tile,
            // however little room its frame end finds in the event store. The
            // stall ends while frames still arrive, so the store drains slowly.
            phase = "one-line frames behind a stall";
            rebase_port(0);
            rebase_port(7);
            sent[0] = 32;
            sent[7] = 32;
            u_memory0.aw_stall = 1'b1;
            u_memory1.aw_stall = 1'b1;
            for (int f = 0; f < 32; f++) begin
                push_frame(0, f % 4, 16, 1, STYLE_MIXED, $urandom, 2, 1'b0);
                push_frame(7, f % 4, 16, 1, STYLE_MIXED, $urandom, 2, 1'b0);
            end
            cycles(200);
            u_memory0.aw_stall = 1'b0;
            u_memory1.aw_stall = 1'b0;
            start = cycle;
            foreach (one_line_ports[i]) begin
                int n;
                n = one_line_ports[i];
                done = 1'b0;
                while (!done) begin
                    read_frames(n, frames);
                    read_register(3'(n / 2), 8'(8'h0B + 4 * (n % 2)), dropped);
                    done = (int'(frames - base_counters[n].frames + dropped - base_counters[n].frames_dropped) >= sent[n]);
                    if (!done && cycle - start > 20000) begin
                        fail($sformatf("port %0d: FRAMES %0d and FRAMES_DROPPED %0d after %0d one-line frames", n, frames, dropped, sent[n]));
                        done = 1'b1;
                    end
                    if (!done)
                        cycles(50);
                end
            end
            settle();
            foreach (one_line_ports[i]) begin
                int n;
                n = one_line_ports[i];
                read_counters(n, counters);
                frames = counters.frames - base_counters[n].frames;
                dropped = counters.frames_dropped - base_counters[n].frames_dropped;
                note($sformatf("port %0d: %0d of %0d one-line frames refused", n, dropped, sent[n]));
                if (int'(frames + dropped) != sent[n])
                    fail($sformatf("port %0d: %0d complete and %0d refused of %0d one-line frames", n, frames, dropped, sent[n]));
                if (header_writes[n] != int'(frames) || missing_entries[n] != int'(frames))
                    fail($sformatf("port %0d: %0d header writes and %0d missing entries for %0d complete one-line frames",
                                   n, header_writes[n], missing_entries[n], frames));
                if (counters.rows_skipped - base_counters[n].rows_skipped != frames)
                    fail($sformatf("port %0d: ROWS_SKIPPED rose by %0d for %0d complete one-line frames",
                                   n, counters.rows_skipped - base_counters[n].rows_skipped, frames));
                if (counters.frames_broken - base_counters[n].frames_broken != frames)
                    fail($sformatf("port %0d: FRAMES_BROKEN rose by %0d for %0d complete one-line frames",
                                   n, counters.frames_broken - base_counters[n].frames_broken, frames));
                if (int'(counters.lines_dropped - base_counters[n].lines_dropped) > sent[n])
                    fail($sformatf("port %0d: LINES_DROPPED rose by %0d for %0d one-line frames",
                                   n, counters.lines_dropped - base_counters[n].lines_dropped, sent[n]));
            end
        endtask

        function int writes_seen(context_set_t set);
            return writes_to_set.exists(set.header_base) ? writes_to_set[set.header_base] : 0;
        endfunction

        task wait_writes_to(context_set_t set, int count, int timeout);
            longint start;
            start = cycle;
            while (writes_seen(set) < count) begin
                cycles(4);
                if (cycle - start > longint'(timeout)) begin
                    fail($sformatf("fewer than %0d writes to the buffers at %h within %0d cycles", count, set.header_base, timeout));
                    return;
                end
            end
        endtask

        function int header_writes_seen(context_set_t set);
            return header_writes_to_set.exists(set.header_base) ? header_writes_to_set[set.header_base] : 0;
        endfunction

        function int payload_writes_seen(context_set_t set);
            return payload_writes_to_set.exists(set.header_base) ? payload_writes_to_set[set.header_base] : 0;
        endfunction

        // The header and payload writes that landed in a set's buffers, against
        // those of the one frame that should have used it (none for null)
        function void check_set_writes(string what, context_set_t set, frame_result frame);
            frame_outcome outcome;
            memory_image scratch;
            int headers;
            int payloads;
            headers = 0;
            payloads = 0;
            if (frame != null) begin
                scratch = new();
                outcome = expect_frame(frame, set, scratch);
                headers = outcome.header_writes;
                payloads = outcome.payload_writes;
            end
            if (header_writes_seen(set) != headers || payload_writes_seen(set) != payloads)
                fail($sformatf("%s: %0d header and %0d payload writes into the set with headers at %h and payload at %h, expected %0d and %0d",
                               what, header_writes_seen(set), payload_writes_seen(set), set.header_base, set.payload_base,
                               headers, payloads));
        endfunction

        task wait_port_open(int port, int vc, int timeout);
            bit [31:0] value;
            longint start;
            start = cycle;
            forever begin
                read_register(3'(port / 2), 8'(8'h10 + port % 2), value);
                if (value[0] && int'(value[2:1]) == vc)
                    return;
                if (cycle - start > longint'(timeout)) begin
                    fail($sformatf("PORT_STATE of port %0d is %h, not open on channel %0d, after %0d cycles", port, value, vc, timeout));
                    return;
                end
                cycles(10);
            end
        endtask

        // Software's wait before it commits the next set of a context
        task wait_commit_taken(int context_number, int timeout, output int high_reads);
            bit [31:0] value;
            longint start;
            start = cycle;
            high_reads = 0;
            forever begin
                read_register(3'd4, 8'h0F, value);
                if (!value[context_number])
                    return;
                high_reads++;
                if (cycle - start > longint'(timeout)) begin
                    fail($sformatf("bit %0d of COMMIT_PENDING still 1 after %0d cycles", context_number, timeout));
                    return;
                end
                cycles(10);
            end
        endtask

        // A frame takes its set only when its frame start reaches the address
        // unit. Software commits the next set once COMMIT_PENDING shows the
        // set before it taken, and the frames that were open keep theirs.
        task test_commit_order();
            context_set_t set_a;
            context_set_t set_a2;
            context_set_t set_b;
            frame_result first;
            frame_result second;
            frame_result further;
            bit [31:0] value;
            bit [31:0] frames;
            bit [31:0] earlier_frames;
            int high_reads;

            // Port 5, channels 1 and 2, behind a tile row of each port of partition 2
            phase = "commit order";
            memory_setup(100, 1, 30);
            set_a = buffer_set(21, 5);
            set_a2 = buffer_set(22, 5);
            set_b = buffer_set(22, 6);
            program_context(21, set_a);
            program_context(22, set_a2);
            read_register(3'd4, 8'h0F, value);
            if (value[22:21] != 2'b11)
                fail($sformatf("COMMIT_PENDING %h after COMMITs to contexts 21 and 22", value));
            read_frames(5, earlier_frames);
            push_frame(5, 1, 2048, 4, STYLE_MIXED, $urandom, 20);
            first = pending[pending.size() - 1];
            push_frame(5, 2, 2048, 4, STYLE_MIXED, $urandom, 20);
            second = pending[pending.size() - 1];
            push_frame(4, 0, 2048, 8, STYLE_MIXED, $urandom, 20);

            wait_port_open(5, 2, 8000);
            wait_commit_taken(22, 8000, high_reads);
            note($sformatf("bit 22 of COMMIT_PENDING read 1 %0d times after frame 2 opened", high_reads));
            stage_set(set_b);
            write_register(3'd4, 8'h0E, 32'd22);
            read_register(3'd4, 8'h0F, value);
            if (!value[22])
                fail($sformatf("COMMIT_PENDING %h right after the COMMIT of the next set to context 22", value));

            wait_frames(5, int'(earlier_frames) + 2, 20000, frames);
            read_register(3'd4, 8'h25, value);
            if (value != 32'h20)
                fail($sformatf("PORT_STATUS_5 %h after frame 2, expected 20 (complete on channel 2)", value));
            check_set_writes("frame 1 on context 21", set_a, first);
            check_set_writes("frame 2 on context 22", set_a2, second);
            check_set_writes("the next set of context 22, before its frame", set_b, null);

            // The frame after them takes the new set
            push_frame(5, 2, 64, 4, STYLE_MIXED, $urandom);
            further = pending[pending.size() - 1];
            wait_frames(5, int'(earlier_frames) + 3, 5000, frames);
            read_register(3'd4, 8'h0F, value);
            if (value[22:21] != 2'b00)
                fail($sformatf("COMMIT_PENDING %h after frames took the sets of contexts 21 and 22", value));
            finish_round("commit order");
            check_set_writes("frame 2 on context 22, at the end", set_a2, second);
            check_set_writes("frame 3 on context 22", set_b, further);
        endtask

        // The same procedure while a memory stall holds the frame start back
        task test_commit_order_stall();
            context_set_t set_old;
            context_set_t set_new;
            frame_result opened;
            frame_result next;
            bit [31:0] value;
            longint stall_end;
            int high_reads;

            phase = "commit order under a stall";
            memory_setup(100, 1, 30);
            set_old = buffer_set(25, 5);
            set_new = buffer_set(25, 6);
            program_context(25, set_old);
            u_memory1.aw_stall = 1'b1;
            u_memory1.w_stall = 1'b1;
            // Port 7 fills the queues with a tile row of raw tiles before port 6's frame starts
            push_frame(7, 0, 256, 16, STYLE_RAW, $urandom);
            cycles(600);
            push_frame(6, 1, 64, 4, STYLE_MIXED, $urandom);
            opened = pending[pending.size() - 1];
            wait_port_open(6, 1, 2000);
            read_register(3'd4, 8'h0F, value);
            note($sformatf("bit 25 of COMMIT_PENDING is %0d with the frame open and the memory side stalled", value[25]));

            // The stall ends 1000 cycles after the frame opened, whenever software commits
            stall_end = cycle + 1000;
            high_reads = 0;
            forever begin
                if (cycle >= stall_end) begin
                    u_memory1.aw_stall = 1'b0;
                    u_memory1.w_stall = 1'b0;
                end
                read_register(3'd4, 8'h0F, value);
                if (!value[25])
                    break;
                high_reads++;
                if (cycle > stall_end + 8000) begin
                    fail("bit 25 of COMMIT_PENDING still 1 8000 cycles after the stall");
                    break;
                end
                cycles(10);
            end
            note($sformatf("bit 25 of COMMIT_PENDING read 1 %0d times, until %0d cycles %s the stall's end", high_reads,
                           (cycle > stall_end) ? cycle - stall_end : stall_end - cycle, (cycle > stall_end) ? "after" : "before"));
            stage_set(set_new);
            write_register(3'd4, 8'h0E, 32'd25);
            while (cycle < stall_end)
                cycles(1);
            u_memory1.aw_stall = 1'b0;
            u_memory1.w_stall = 1'b0;
            push_frame(6, 1, 64, 4, STYLE_MIXED, $urandom);
            next = pending[pending.size() - 1];
            settle();
            foreach (pending[i])
                if (pending[i].port == 7)
                    void'(observe_skips(pending[i]));
            check_set_writes("the frame open during the stall", set_old, opened);
            check_set_writes("the frame after it", set_new, next);
            read_register(3'd4, 8'h0F, value);
            if (value[25])
                fail($sformatf("COMMIT_PENDING %h after a frame took the set of context 25", value));
            check_frames("commit order under a stall");
            for (int n = 0; n < 8; n++)
                check_counters(n, "commit order under a stall");
        endtask

        // Buffer change between frames, frame completion and write errors
        task test_frames();
            context_set_t set_a;
            context_set_t set_b;
            context_set_t set_c;
            bit [31:0] value;
            bit [31:0] frames;
            bit [31:0] earlier;
            bit [31:0] errors_before [2];
            frame_result frame;
            frame_outcome outcome;
            memory_image scratch;
            int writes;
            int error_count [2];
            longint start;
            tile_t tile;
            bit [31:0] entry;
            bit [1023:0] payload;
            int bytes;

            program_round(0);

            // Raw data on every port with back-pressure on both managers drops nothing
            phase = "raw data under back-pressure";
            memory_setup(80, 100, 200);
            for (int n = 0; n < 8; n++)
                push_frame(n, 0, 256, 16, STYLE_RAW, $urandom);
            finish_round("raw data under back-pressure");
            memory_setup(85, 1, 120);

            // COMMIT during an open frame: the open frame keeps its set
            phase = "buffer change";
            set_a = buffer_set(9, 1);
            set_b = buffer_set(9, 2);
            set_c = buffer_set(9, 3);
            program_context(9, set_a);
            push_frame(2, 1, 128, 16, STYLE_MIXED, $urandom);
            wait_writes_to(set_a, writes_seen(set_a) + 1, 3000);
            read_register(3'd1, 8'h10, value);
            if (!value[0] || value[2:1] != 2'd1 || value[15:8] != 8'd8)
                fail($sformatf("PORT_STATE_0 of partition 1 is %h in an open frame on channel 1 of 128 pixels", value));
            if (stimulus[2].size() == 0)
                fail("the frame ended before the COMMIT; lengthen it");
            program_context(9, set_b);
            write_register(3'd4, 8'h08, {set_c.payload_base[31:5], 5'b0});
            push_frame(2, 1, 64, 8, STYLE_MIXED, $urandom);
            wait_writes_to(set_b, writes_seen(set_b) + 1, 5000);
            stage_set(set_c);
            write_register(3'd4, 8'h0E, 32'd9);
            push_frame(2, 1, 96, 12, STYLE_MIXED, $urandom);
            push_frame(3, 2, 32, 8, STYLE_SMOOTH, $urandom);
            finish_round("buffer change");

            // FRAMES_N rises only after the last response of the frame
            phase = "frame completion";
            u_memory1.b_allowed = 0;
            read_frames(6, earlier);
            writes = writes_seen(active_set[24]);
            push_frame(6, 0, 64, 8, STYLE_MIXED, $urandom);
            frame = pending[pending.size() - 1];
            scratch = new();
            outcome = expect_frame(frame, frame.set, scratch);
            wait_writes_to(frame.set, writes + outcome.header_writes + outcome.payload_writes, 4000);
            writes = outcome.header_writes + outcome.payload_writes;
            cycles(60);
            read_frames(6, frames);
            if (frames != earlier)
                fail($sformatf("FRAMES_6 rose to %0d with none of %0d responses given", frames, writes));
            read_register(3'd4, 8'h33, value);
            if (int'(value) != u_memory1.outstanding || int'(value) != writes)
                fail($sformatf("AXI_OUTSTANDING_1 %0d with %0d writes awaiting responses, %0d expected", value, u_memory1.outstanding, writes));
            for (int w = 1; w <= writes; w++) begin
                u_memory1.b_allowed = 1;
                start = cycle;
                while (u_memory1.b_allowed != 0 && cycle - start < 200)
                    cycles(1);
                cycles(12);
                read_frames(6, frames);
                if (w < writes && frames != earlier)
                    fail($sformatf("FRAMES_6 rose after %0d of %0d responses", w, writes));
            end
            u_memory1.b_allowed = -1;
            start = cycle;
            do begin
                read_frames(6, frames);
            end while (frames == earlier && cycle - start < 200);
            if (frames != earlier + 1)
                fail($sformatf("FRAMES_6 is %0d after the last response, expected %0d", frames, earlier + 1));
            finish_round("frame completion");

            // Error responses set the write error flag of their own frame only
            phase = "write errors";
            memory_setup(90, 1, 60);
            read_register(3'd4, 8'h30, errors_before[0]);
            read_register(3'd4, 8'h31, errors_before[1]);
            error_count[0] = 0;
            error_count[1] = 0;
            for (int f = 0; f < 5; f++) begin
                for (int side = 0; side < 2; side++) begin
                    int port;
                    context_set_t set;
                    port = (side == 0) ? 1 : 5;
                    set = active_set[4 * port + f % 4];
                    push_frame(port, f % 4, 64, 8, STYLE_MIXED, $urandom);
                    frame = pending[pending.size() - 1];
                    if (f == 0 || f == 4 || (side == 1 && f != 2))
                        continue;
                    frame.write_error = 1'b1;
                    frame.skip_image = 1'b1;
                    error_count[side]++;
                    if (side == 0) begin
                        u_memory0.error_budget = 1;
                        u_memory0.error_response = 2'(f);
                        u_memory0.error_low = (f == 1) ? set.header_base : set.payload_base;
                        u_memory0.error_high = (f == 1) ? set.header_base + 40'h1000 : set.payload_base + 40'(set.payload_size);
                    end else begin
                        u_memory1.error_budget = 1;
                        u_memory1.error_response = 2'd3;
                        u_memory1.error_low = set.header_base;
                        u_memory1.error_high = set.header_base + 40'h1000;
                    end
                end
                settle();
                if (u_memory0.error_budget != 0 || u_memory1.error_budget != 0)
                    fail("an error response was not used");
                u_memory0.error_budget = 0;
                u_memory1.error_budget = 0;
                check_frames($sformatf("write errors frame %0d", f));
                check_counters(1, $sformatf("write errors frame %0d", f));
                check_counters(5, $sformatf("write errors frame %0d", f));
            end
            read_register(3'd4, 8'h30, value);
            if (value != errors_before[0] + error_count[0] || int'(value) != u_memory0.errors_sent)
                fail($sformatf("AXI_ERRORS_0 %0d, expected %0d", value, errors_before[0] + error_count[0]));
            read_register(3'd4, 8'h31, value);
            if (value != errors_before[1] + error_count[1] || int'(value) != u_memory1.errors_sent)
                fail($sformatf("AXI_ERRORS_1 %0d, expected %0d", value, errors_before[1] + error_count[1]));
            read_register(3'd4, 8'h32, value);
            if (value != 0)
                fail($sformatf("AXI_OUTSTANDING_0 %0d when idle", value));
            read_register(3'd4, 8'h33, value);
            if (value != 0)
                fail($sformatf("AXI_OUTSTANDING_1 %0d when idle", value));

            // A payload buffer on port 0 that ends inside tile 5, after which
            // the frame's later tiles stay unwritten
            phase = "payload limit on port 0";
            frame = new(0, 3, $urandom, STYLE_RAW, 0);
            frame.width = 64;
            frame.row_present.push_back(1'b1);
            frame.row_present.push_back(1'b1);
            bytes = 0;
            for (int i = 0; i < 5; i++) begin
                frame.tile_pixels(i, tile);
                encode_tile(tile, entry, payload);
                bytes += 32 * entry_beats(entry);
            end
            frame.tile_pixels(5, tile);
            encode_tile(tile, entry, payload);
            set_a = active_set[3];
            set_a.payload_size = 32'(bytes + 32 * (entry_beats(entry) - 1));
            program_context(3, set_a);
            push_frame(0, 3, 64, 8, STYLE_RAW, frame.key);
            finish_round("payload limit on port 0");

            test_commit_order();
            test_commit_order_stall();
        endtask


        // Line and frame rules with deterministic outcomes
        task test_rules();
            bit [31:0] key;
            line_t line;
            context_set_t set;
            frame_result probe;
            tile_t tile;
            bit [31:0] entry;
            bit [1023:0] payload;
            int bytes;

            memory_setup(80, 1, 150);
            junk_markers = 1'b1;
            outside_beats = 1'b1;
            idle_junk = 1'b1;
            frame_gaps = 1'b1;
            program_round(0);

            // Limits: a payload buffer that ends inside tile 5, and 13 header entries
            phase = "rules: limits";
            probe = new(1, 0, $urandom, STYLE_RAW, 0);
            probe.width = 64;
            probe.row_present.push_back(1'b1);
            probe.row_present.push_back(1'b1);
            bytes = 0;
            for (int i = 0; i < 5; i++) begin
                probe.tile_pixels(i, tile);
                encode_tile(tile, entry, payload);
                bytes += 32 * entry_beats(entry);
            end
            probe.tile_pixels(5, tile);
            encode_tile(tile, entry, payload);
            set = active_set[4];
            set.payload_size = 32'(bytes + 32 * (entry_beats(entry) - 1));
            program_context(4, set);
            set = active_set[5];
            set.header_size = 20'd13;
            program_context(5, set);
            push_frame(1, 0, 64, 8, STYLE_RAW, probe.key);
            push_frame(1, 1, 64, 8, STYLE_MIXED, $urandom);
            push_frame(1, 2, 64, 4, STYLE_ZERO, $urandom);

            // Port 0: the last tile row and the frame end line dropped
            phase = "rules: dropped last row";
            key = $urandom;
            for (int l = 0; l < 12; l++) begin
                line = make_line(0, 64, l == 0, l == 11, key, STYLE_MIXED, l);
                if (l == 8)
                    line.length = 48;
                push_line(0, line);
            end
            push_frame(0, 1, 64, 8, STYLE_MIXED, $urandom);
            key = $urandom;
            for (int l = 0; l < 8; l++) begin
                line = make_line(2, 32, l == 0, l == 7, key, STYLE_SMOOTH, l);
                if (l == 7)
                    line.length = 36;
                push_line(0, line);
            end
            push_frame(0, 3, 32, 4, STYLE_MIXED, $urandom);

            // Port 3: frame end lost, then alternating channels
            key = $urandom;
            for (int l = 0; l < 8; l++) begin
                line = make_line(0, 48, l == 0, l == 7, key, STYLE_MIXED, l);
                line.cut = (l == 7);
                push_line(3, line);
            end
            push_frame(3, 1, 48, 4, STYLE_MIXED, $urandom);
            key = $urandom;
            for (int l = 0; l < 8; l++) begin
                line = make_line(2, 48, l == 0, l == 7, key, STYLE_MIXED, l);
                if (l == 7)
                    line.vc = 3;
                push_line(3, line);
            end
            push_frame(3, 3, 48, 4, STYLE_MIXED, $urandom);
            push_frame(3, 0, 48, 8, STYLE_MIXED, $urandom);

            // Port 4: a short line in mid-frame, lines not a multiple of 16, too long, or too long first
            key = $urandom;
            for (int l = 0; l < 16; l++) begin
                line = make_line(0, 128, l == 0, l == 15, key, STYLE_MIXED, l);
                if (l == 5)
                    line.length = 64;
                push_line(4, line);
            end
            key = $urandom;
            for (int l = 0; l < 12; l++) begin
                line = make_line(1, 128, l == 0, l == 11, key, STYLE_NOISY, l);
                if (l == 2)
                    line.length = 2064;
                if (l == 6)
                    line.length = 100;
                push_line(4, line);
            end
            push_line(4, make_line(2, 2080, 1'b1, 1'b0, $urandom, STYLE_MIXED, 0));
            push_frame(4, 3, 2048, 4, STYLE_MIXED, $urandom);

            // Port 7: lines outside frames, a partial last row, a frame start in an open frame
            push_line(7, make_line(1, 32, 1'b0, 1'b0, $urandom, STYLE_MIXED, 0, 3));
            push_frame(7, 1, 80, 10, STYLE_MIXED, $urandom, 2);
            key = $urandom;
            for (int l = 0; l < 6; l++)
                push_line(7, make_line(2, 16, l == 0, 1'b0, key, STYLE_MIXED, l));
            push_frame(7, 3, 32, 4, STYLE_FLAT, $urandom, 5);
            push_frame(7, 0, 16, 1, STYLE_MIXED, $urandom);
            push_line(7, make_line(0, 16, 1'b0, 1'b1, $urandom, STYLE_MIXED, 0));

            // Other ports: plain frames of several widths
            push_frame(2, 0, 256, 8, STYLE_MIXED, $urandom);
            push_frame(2, 1, 16, 4, STYLE_RAW, $urandom, 1);
            push_frame(5, 2, 160, 12, STYLE_SMOOTH, $urandom);
            push_frame(6, 3, 48, 20, STYLE_NOISY, $urandom, 3);
            phase = "rules";
            finish_round("rules round 1");

            // Random streams that break the rules now and then
            phase = "rules: random";
            program_round(1);
            for (int n = 0; n < 8; n++)
                random_stream(n, 6);
            finish_round("rules round 2");

            // A frame start on a one-beat line closes a frame with a partial
            // row, and the new frame breaks at once on that line, so one beat
            // pushes all four frame events. The new frame is the port's last,
            // which puts its broken flag in PORT_STATUS.
            phase = "rules: four events in one beat";
            key = $urandom;
            for (int l = 0; l < 5; l++)
                push_line(3, make_line(1, 48, l == 0, 1'b0, key, STYLE_MIXED, l));
            push_line(3, make_line(2, 4, 1'b1, 1'b1, $urandom, STYLE_MIXED, 0));
            finish_round("rules round 3");
        endtask

        // Random frames with rule breaks whose outcome does not depend on timing
        task random_stream(int port, int count);
            int width;
            int lines;
            int vc;
            int style;
            bit [31:0] key;
            line_t line;
            for (int f = 0; f < count; f++) begin
                width = 16 * $urandom_range(12, 1);
                lines = $urandom_range(14, 1);
                vc = $urandom_range(3, 0);
                style = $urandom_range(STYLE_ZERO, STYLE_MIXED);
                key = $urandom;
                if ($urandom_range(9, 0) == 0)
                    push_line(port, make_line(vc, width, 1'b0, 1'b0, key, style, 0, $urandom_range(4, 0)));
                for (int l = 0; l < lines; l++) begin
                    line = make_line(vc, width, l == 0, l == lines - 1, key, style, l, $urandom_range(3, 0) == 0 ? $urandom_range(6, 1) : 0);
                    if (l > 0)
                        case ($urandom_range(39, 0))
                            0: line.length = width + 16;
                            1: line.length = width - 4;
                            2: line.vc = (vc + 1) % 4;
                            3: line.cut = (l < lines - 1);
                            4: line.frame_end = line.frame_end && f == count - 1;
                            default: ;
                        endcase
                    push_line(port, line);
                end
            end
        endtask

        task ready_contexts(int port);
            if (contexts_ready[port])
                return;
            program_context(4 * port, buffer_set(4 * port, 4));
            program_context(4 * port + 1, buffer_set(4 * port + 1, 4));
            contexts_ready[port] = 1'b1;
        endtask

        function void clear_buffers();
            context_set_t set;
            for (int c = 0; c < 32; c++) begin
                set = buffer_set(c, 4);
                memory_forget(c / 16, set.header_base, set.header_base + 40'h1000);
                memory_forget(c / 16, set.payload_base, set.payload_base + 40'(set.payload_size));
            end
        endfunction

        task first_command();
            bit [31:0] value;
            read_register(3'd4, 8'h00, value);
            if (value != 32'h5457_4501)
                fail($sformatf("ID read in the first cycle of cmd_ready is %h", value));
        endtask

        task reset_scenario(int kind, int port, real offset, int busy_ports [$], int gap = 0);
            bit [31:0] key;
            int target;
            int other;
            frame_result interrupted;
            counters_t earlier;
            counters_t after;
            bit [31:0] frames;
            row_state_t state;
            longint start;
            bit status_seen;
            bit row_missing;
            bit [31:0] value;

            scenario_count++;
            phase = $sformatf("reset %0d kind %0d port %0d offset %0.3f", scenario_count, kind, port, offset);
            if (gap > 0)
                phase = {phase, " between lines"};
            ready_contexts(port);
            foreach (busy_ports[i])
                ready_contexts(busy_ports[i]);
            clear_buffers();
            if (kind == 0)
                read_counters(port, earlier);

            // Traffic when the reset comes
            key = $urandom;
            push_frame(port, 0, 16, 24, STYLE_MIXED, key, gap, 1'b0);
            interrupted = new(port, 0, key, STYLE_MIXED, -1);
            interrupted.width = 16;
            interrupted.set = active_set[4 * port];
            interrupted.broken = 1'b1;
            interrupted.closed = 1'b1;
            foreach (busy_ports[i])
                push_frame(busy_ports[i], 1, 32, 16, STYLE_MIXED, $urandom, 0, kind == 0);
            // Line 10 starts with beat 41; with gaps the reset follows the end of line 9 instead
            target = beats_driven[port] + ((gap > 0) ? 40 : 41);
            while (beats_driven[port] < target)
                @(negedge pix_clk[port]);
            #(offset);

            // Reset at its minimum length, then the first beat in the first cycle the port must take
            if (kind == 0) begin
                pix_rst_n[port] = 1'b0;
                stimulus[port].delete();
                start_gate[port] = FIRST_ACCESS_EDGE - 1;
                #(port_reset_ns - 3.0 * PIXEL_PERIOD);
                set_quiet(1'b1);
                #(3.0 * PIXEL_PERIOD);
                pix_rst_n[port] = 1'b1;
                set_quiet(1'b0);
                push_frame(port, 1, 32, 8, STYLE_MIXED, $urandom);
            end else begin
                rst_n = 1'b0;
                if (kind == 2)
                    for (int n = 0; n < 8; n++)
                        pix_rst_n[n] = 1'b0;
                for (int n = 0; n < 8; n++) begin
                    stimulus[n].delete();
                    start_gate[n] = FIRST_ACCESS_EDGE - 1;
                end
                // The command is offered from the fourth edge of the reset and held until cmd_ready
                fork
                    begin
                        repeat (4) @(posedge clk);
                        first_command();
                    end
                join_none
                if (kind == 2) begin
                    #(port_reset_ns);
                    for (int n = 0; n < 8; n++)
                        pix_rst_n[n] = 1'b1;
                    #(core_reset_ns - port_reset_ns - 3.0 * PIXEL_PERIOD);
                end else begin
                    #(core_reset_ns - 3.0 * PIXEL_PERIOD);
                end
                set_quiet(1'b1);
                #(3.0 * PIXEL_PERIOD);
                rst_n = 1'b1;
                set_quiet(1'b0);
                core_reset_expectations();
                clear_buffers();
                for (int n = 0; n < 8; n++)
                    contexts_ready[n] = 1'b0;
                // Channel 2 stays at its reset value, so this frame passes the header limit at its first tile
                push_frame(port, 2, 32, 8, STYLE_ZERO, $urandom);
            end

            // The interrupted frame is closed as broken and completes
            if (kind == 0) begin
                status_seen = 1'b0;
                start = cycle;
                while (cycle - start < 4000) begin
                    read_frames(port, frames);
                    if (frames == earlier.frames + 1) begin
                        read_register(3'd4, 8'(8'h11 + 4 * port), frames);
                        if (frames[0] != 1'b1 || frames[5:4] != 2'd0)
                            fail($sformatf("PORT_STATUS %h after the interrupted frame, expected broken on channel 0", frames));
                        status_seen = 1'b1;
                        break;
                    end
                    if (frames > earlier.frames + 1)
                        break;
                    cycles(6);
                end
                if (!status_seen)
                    note("the interrupted frame's status was not caught before the next frame completed");
                extra_frames[port]++;
                extra_frames_broken[port]++;
            end else begin
                cycles(40);
                foreach (busy_ports[i]) begin
                    ready_contexts(busy_ports[i]);
                    push_frame(busy_ports[i], 1, 32, 8, STYLE_MIXED, $urandom);
                end
            end
            settle(20000);

            // Rows sent well before the reset are written, the partial row is missing or absent
            if (kind == 0) begin
                for (int r = 0; r < 6; r++) begin
                    state = observe_row(interrupted, r);
                    if (r < 2 && state != ROW_PRESENT)
                        fail($sformatf("interrupted frame row %0d, sent before the reset, is %s", r, state.name()));
                    if (r == 2 && state == ROW_MISSING)
                        extra_rows_skipped[port]++;
                    if (r == 2)
                        row_missing = (state == ROW_MISSING);
                    if (r == 2 && !(state inside {ROW_MISSING, ROW_ABSENT}))
                        fail($sformatf("interrupted frame row 2 is %s", state.name()));
                    if (r > 2 && state != ROW_ABSENT)
                        fail($sformatf("interrupted frame row %0d, never sent whole, is %s", r, state.name()));
                    if (r < 2 || state == ROW_MISSING)
                        interrupted.row_present.push_back(r < 2);
                end
                pending.push_front(interrupted);

                // Whether a FIFO reset drops the open line is not specified; a dropped line must skip its row
                read_register(3'(port / 2), 8'(8'h08 + 4 * (port % 2)), value);
                if (gap == 0 && value == earlier.lines_dropped + 1 && row_missing) begin
                    extra_lines_dropped[port]++;
                    note("the line open at the FIFO reset was counted as dropped");
                end
            end
            check_frames(phase);
            check_counters(port, phase);
            for (int n = 0; n < 8; n++)
                if (kind != 0 || n inside {busy_ports})
                    if (n != port)
                        check_counters(n, phase);

            // A second frame on the reset port after a core reset
            if (kind != 0) begin
                ready_contexts(port);
                push_frame(port, 1, 32, 8, STYLE_MIXED, $urandom);
                finish_round({phase, " second frame"}, 20000);
            end
        endtask

        // pixN_rst_n alone at a random phase and its minimum length, then a
        // frame from the first cycle that the port must take
        task pixel_reset_frame(int port, int vc, output real offset);
            real length;
            int period_ps;
            period_ps = int'(pixel_period[port] * 1000.0);
            // An idle clock has stopped, and it restarts at once when woken. The
            // offset keeps the release clear of the edges, so that the pin
            // relay's 10 ps cannot move it across one.
            offset = real'($urandom_range(period_ps - 20, 20)) / 1000.0;
            #(real'($urandom_range(999, 0)) / 1000.0 * period_ns);
            clock_wake[port] = 1'b1;
            @(posedge pix_clk[port]);
            #(offset);
            length = (16.0 * pixel_period[port] > 16.0 * period_ns) ? 16.0 * pixel_period[port] : 16.0 * period_ns;
            pix_rst_n[port] = 1'b0;
            stimulus[port].delete();
            start_gate[port] = FIRST_ACCESS_EDGE - 1;
            rules[port].abort();
            #(length - 3.0 * pixel_period[port]);
            quiet[port] = 1'b1;
            #(3.0 * pixel_period[port]);
            pix_rst_n[port] = 1'b1;
            quiet[port] = 1'b0;
            push_frame(port, vc, 16, 4, STYLE_MIXED, $urandom);
        endtask

        // Twelve pixel resets on every port at once, with the ports' clocks
        // between 1.4 and 10 ns, and the frame after each one counted and written
        task test_pixel_resets();
            real periods [8] = '{1.400, 1.720, 10.000, 1.530, 1.610, 10.000, 1.470, 1.680};
            real offsets [8];
            bit [31:0] first [8];
            bit [31:0] frames;
            int finished;
            longint start;

            phase = "pixel resets";
            memory_setup(100, 1, 30);
            for (int n = 0; n < 8; n++) begin
                ready_contexts(n);
                pixel_period[n] = periods[n];
            end
            clear_buffers();
            for (int n = 0; n < 8; n++)
                read_frames(n, first[n]);

            for (int round = 0; round < 12; round++) begin
                phase = $sformatf("pixel reset %0d", round + 1);
                finished = 0;
                for (int n = 0; n < 8; n++)
                    fork
                        automatic int port = n;
                        begin
                            pixel_reset_frame(port, round % 2, offsets[port]);
                            finished++;
                        end
                    join_none
                while (finished < 8)
                    @(posedge clk);
                wait_stimulus(4000);

                // A port whose write side stayed shut never counts its frame
                for (int n = 0; n < 8; n++) begin
                    start = cycle;
                    do begin
                        read_frames(n, frames);
                        if (int'(frames) >= expected_frames(n))
                            break;
                        cycles(20);
                    end while (cycle - start < 2000);
                    if (int'(frames) != expected_frames(n)) begin
                        fail($sformatf("port %0d at %0.3f ns: FRAMES_%0d is %0d, expected %0d, after the reset released %0.3f ns after a pixel edge",
                                       n, pixel_period[n], n, frames, expected_frames(n), offsets[n]));
                        extra_frames[n] += int'(frames) - expected_frames(n);
                    end
                end
                wait_memories_idle(4000);
                cycles(20);
                check_frames(phase);
            end

            phase = "pixel resets";
            for (int n = 0; n < 8; n++) begin
                read_frames(n, frames);
                if (frames - first[n] != 32'd12)
                    fail($sformatf("port %0d at %0.3f ns: FRAMES_%0d rose by %0d over 12 pixel resets, expected 12",
                                   n, pixel_period[n], n, frames - first[n]));
                check_counters(n, "pixel resets");
                pixel_period[n] = PIXEL_PERIOD;
            end
        endtask

        // Each reset alone in mid-traffic, then together
        task test_resets();
            int busy [$];
            memory_setup(90, 1, 30);
            for (int p = 0; p < 8; p++) begin
                busy.delete();
                busy.push_back(p ^ 1);
                busy.push_back((p + 4) % 8);
                reset_scenario(0, p, real'($urandom_range(2221, 0)) / 1000.0, busy);
            end
            reset_scenario(0, 2, 5.5, '{3}, 10);
            busy.delete();
            for (int n = 0; n < 8; n++)
                if (n != 3)
                    busy.push_back(n);
            reset_scenario(1, 3, real'($urandom_range(2221, 0)) / 1000.0, busy);
            busy.delete();
            for (int n = 0; n < 8; n++)
                if (n != 6)
                    busy.push_back(n);
            reset_scenario(2, 6, real'($urandom_range(2221, 0)) / 1000.0, busy);
            test_pixel_resets();
        endtask

        // The assertion point walks over two pixel clock periods after a line start
        task test_reset_sweep();
            int busy [$];
            int port;
            int kind;
            memory_setup(95, 1, 20);
            for (int step = 0; step < 16; step++) begin
                port = (step * 3) % 8;
                kind = (step % 8 == 3) ? 1 : (step % 8 == 6) ? 2 : 0;
                busy.delete();
                busy.push_back(port ^ 1);
                reset_scenario(kind, port, 0.0137 + real'(step) * 2.0 * PIXEL_PERIOD / 16.0, busy);
            end
        endtask

        function bit [31:0] write_mask(bit [2:0] unit, bit [7:0] address);
            if (address == 8'h01)
                return 32'hFFFF_FFFF;
            if (unit != 3'd4)
                return 32'h0;
            case (address)
                8'h08, 8'h0A, 8'h0B: return 32'hFFFF_FFE0;
                8'h09, 8'h0C: return 32'h0000_00FF;
                8'h0D: return 32'h000F_FFFF;
                default: return 32'h0;
            endcase
        endfunction

        function bit [7:0] interesting_address();
            bit [7:0] choices [$] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D,
                                      8'h0E, 8'h0F, 8'h10, 8'h11, 8'h12, 8'h13, 8'h2E, 8'h2F, 8'h30, 8'h33, 8'h34, 8'hFF};
            if ($urandom_range(4, 0) == 0)
                return 8'($urandom);
            return choices[$urandom_range(choices.size() - 1, 0)];
        endfunction

        // A COMMIT also leaves its context's bit of COMMIT_PENDING set until a frame takes the set
        function void model_write(bit [2:0] unit, bit [7:0] address, bit [31:0] value);
            register_model[unit][address] = value & write_mask(unit, address);
            if (unit == 3'd4 && address == 8'h0E)
                register_model[4][8'h0F][value[4:0]] = 1'b1;
            mirror_write(unit, address, value);
        endfunction

        task model_access(packet_t packet);
            bit [31:0] value;
            int expected;
            expected = expected_status(packet.op, packet.unit, packet.address);
            access(packet, value);
            if (packet.op == 2'd0 && expected == 0 && value != register_model[packet.unit][packet.address])
                fail($sformatf("unit %0d register %h reads %h, expected %h", packet.unit, packet.address, value,
                               register_model[packet.unit][packet.address]));
            if (packet.op == 2'd1 && expected == 0)
                model_write(packet.unit, packet.address, packet.value);
        endtask

        task test_commands();
            bit [31:0] value;
            bit [31:0] lanes;
            packet_t packet;
            packet_t burst [$];
            bit [31:0] words [$];
            int owed [$];
            int status;
            bit [31:0] port_state;
            bit [31:0] taken;

            memory_setup(100, 1, 20);

            // Identity
            phase = "commands: identity";
            read_register(3'd4, 8'h00, value);
            if (value != 32'h5457_4501)
                fail($sformatf("spine ID %h", value));
            read_register(3'd4, 8'h02, lanes);
            if (lanes[31:4] != 0 || lanes[3:0] < 4 || lanes[3:0] > 8)
                fail($sformatf("spine CONFIG %h, expected 4 to 8 lanes", lanes));
            for (int k = 0; k < 4; k++) begin
                read_register(3'(k), 8'h00, value);
                if (value != 32'h5457_5001)
                    fail($sformatf("partition %0d ID %h", k, value));
                read_register(3'(k), 8'h02, value);
                if (value != lanes)
                    fail($sformatf("partition %0d CONFIG %h, spine CONFIG %h", k, value, lanes));
            end

            // Every address of every unit after reset
            phase = "commands: reset values";
            for (int unit = 0; unit < 8; unit++)
                for (int address = 0; address < 256; address++) begin
                    if (unit >= 5 && $urandom_range(7, 0) != 0)
                        continue;
                    read_register(3'(unit), 8'(address), value);
                    register_model[unit][address] = value;
                    if (expected_status(2'd0, 3'(unit), 8'(address)) == 0 && !(address inside {0, 2}) && value != 0)
                        fail($sformatf("unit %0d register %h is %h after reset", unit, address, value));
                end
            register_model[4][0] = 32'h5457_4501;
            register_model[4][2] = lanes;
            for (int k = 0; k < 4; k++) begin
                register_model[k][0] = 32'h5457_5001;
                register_model[k][2] = lanes;
            end

            // Writes that must change nothing
            phase = "commands: read-only and unmapped writes";
            for (int unit = 0; unit < 5; unit++)
                for (int address = 0; address < 256; address++) begin
                    if (write_mask(3'(unit), 8'(address)) != 0 || (unit == 4 && address == 8'h0E))
                        continue;
                    if (unit < 4 && !partition_mapped(8'(address)) && $urandom_range(3, 0) != 0)
                        continue;
                    model_access('{op: 2'd1, unit: 3'(unit), address: 8'(address), value: $urandom, scramble: 1'b0});
                    if (partition_mapped(8'(address)) || unit == 4)
                        model_access('{op: 2'd0, unit: 3'(unit), address: 8'(address), value: 0, scramble: 1'b0});
                end

            // Scratch and stage registers keep their own fields
            phase = "commands: scratch and stage registers";
            for (int unit = 0; unit < 5; unit++)
                model_access('{op: 2'd1, unit: 3'(unit), address: 8'h01, value: $urandom, scramble: 1'b0});
            for (int address = 8'h08; address <= 8'h0D; address++)
                model_access('{op: 2'd1, unit: 3'd4, address: 8'(address), value: $urandom, scramble: 1'b0});
            for (int unit = 0; unit < 5; unit++)
                model_access('{op: 2'd0, unit: 3'(unit), address: 8'h01, value: 0, scramble: 1'b0});
            for (int address = 8'h08; address <= 8'h0E; address++)
                model_access('{op: 2'd0, unit: 3'd4, address: 8'(address), value: 0, scramble: 1'b0});

            // Invalid op and unit, and ignored header bits, with gaps in cmd_valid
            phase = "commands: invalid packets";
            cmd_gap_percent = 40;
            for (int i = 0; i < 24; i++) begin
                packet = '{op: 2'($urandom_range(3, 2)), unit: 3'($urandom), address: interesting_address(),
                           value: $urandom, scramble: 1'($urandom)};
                model_access(packet);
                packet = '{op: 2'($urandom_range(1, 0)), unit: 3'($urandom_range(7, 5)), address: 8'h01,
                           value: $urandom, scramble: 1'($urandom)};
                model_access(packet);
                model_access('{op: 2'd0, unit: 3'($urandom_range(4, 0)), address: 8'h01, value: 0, scramble: 1'b0});
            end
            for (int i = 0; i < 16; i++)
                model_access('{op: 2'($urandom_range(1, 0)), unit: 3'($urandom_range(4, 0)), address: interesting_address(),
                               value: $urandom, scramble: 1'b1});

            // Packets back to back, answered in order while rsp_ready is mostly low
            phase = "commands: back to back";
            cmd_gap_percent = 0;
            rsp_ready_percent = 30;
            for (int round = 0; round < 3; round++) begin
                burst.delete();
                for (int i = 0; i < 24; i++)
                    burst.push_back('{op: ($urandom_range(5, 0) == 0) ? 2'($urandom_range(3, 2)) : 2'($urandom_range(1, 0)),
                                      unit: ($urandom_range(7, 0) == 0) ? 3'($urandom_range(7, 5)) : 3'($urandom_range(4, 0)),
                                      address: interesting_address(), value: $urandom, scramble: 1'($urandom)});
                lock_commands();
                words.delete();
                owed.delete();
                foreach (burst[i])
                    packet_words(burst[i], words, owed);
                send_words(words, owed);
                foreach (burst[i]) begin
                    check_response(burst[i], value, status);
                    if (burst[i].op == 2'd0 && status == 0 && value != register_model[burst[i].unit][burst[i].address])
                        fail($sformatf("back-to-back read of unit %0d register %h gave %h, expected %h", burst[i].unit,
                                       burst[i].address, value, register_model[burst[i].unit][burst[i].address]));
                    if (burst[i].op == 2'd1 && status == 0)
                        model_write(burst[i].unit, burst[i].address, burst[i].value);
                end
                command_busy = 1'b0;
            end
            rsp_ready_percent = 100;

            // Port state of an open frame
            phase = "commands: port state";
            program_context(22, buffer_set(22, 0));
            program_context(5, buffer_set(5, 0));
            for (int l = 0; l < 5; l++) begin
                push_line(5, make_line(2, 96, l == 0, 1'b0, 32'h1234_5678, STYLE_MIXED, l));
                push_line(1, make_line(1, 64, l == 0, 1'b0, 32'h0, STYLE_PROBE, l));
            end
            wait_stimulus(2000);
            cycles(60);
            read_register(3'd2, 8'h11, port_state);
            if (port_state[0] != 1'b1 || port_state[2:1] != 2'd2 || port_state[15:8] != 8'd6)
                fail($sformatf("PORT_STATE_1 of partition 2 is %h in an open frame on channel 2 of 96 pixels", port_state));
            read_register(3'd2, 8'h10, port_state);
            if (port_state[0] != 1'b0)
                fail($sformatf("PORT_STATE_0 of partition 2 is %h with no frame on port 4", port_state));
            read_register(3'd0, 8'h11, port_state);
            if (port_state[0] != 1'b1 || port_state[2:1] != 2'd1 || port_state[15:8] != 8'd4)
                fail($sformatf("PORT_STATE_1 of partition 0 is %h in an open frame on channel 1 of 64 pixels", port_state));
            for (int l = 5; l < 8; l++) begin
                push_line(5, make_line(2, 96, 1'b0, l == 7, 32'h1234_5678, STYLE_MIXED, l));
                push_line(1, make_line(1, 64, 1'b0, l == 7, 32'h0, STYLE_PROBE, l));
            end

            // COMMIT ignores bits 31 to 5
            stage_set(buffer_set(31, 1));
            write_register(3'd4, 8'h0E, {$urandom, 5'd31});

            // The frames open on contexts 5 and 22 may have taken their sets by now
            phase = "commands: commit pending";
            taken = 32'h0040_0020;
            read_register(3'd4, 8'h0F, value);
            if (!value[31] || (value & ~taken) != ((register_model[4][8'h0F] | 32'h8000_0000) & ~taken))
                fail($sformatf("COMMIT_PENDING %h after a COMMIT to context 31, expected %h outside bits 5 and 22",
                               value, (register_model[4][8'h0F] | 32'h8000_0000) & ~taken));
            push_frame(7, 3, 48, 8, STYLE_MIXED, $urandom);
            finish_round("commands: port state");
            read_register(3'd4, 8'h0F, value);
            if (value != (register_model[4][8'h0F] & ~(taken | 32'h8000_0000)))
                fail($sformatf("COMMIT_PENDING %h after frames on contexts 5, 22 and 31, expected %h",
                               value, register_model[4][8'h0F] & ~(taken | 32'h8000_0000)));

            // With no frame open the width is unknown, so the tile count reads 0
            read_register(3'd2, 8'h11, port_state);
            if (port_state[0] != 1'b0 || port_state[15:8] != 8'd0)
                fail($sformatf("PORT_STATE_1 of partition 2 is %h after the frame end", port_state));
            read_register(3'd0, 8'h11, port_state);
            if (port_state[0] != 1'b0 || port_state[15:8] != 8'd0)
                fail($sformatf("PORT_STATE_1 of partition 0 is %h after the frame end", port_state));
        endtask

        task finish_run();
            int total;
            phase = "end";
            total = errors + u_memory0.check_errors + u_memory1.check_errors;
            $display("FIGURE cycles %0d", cycle);
            if (total == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL: %0d errors, the first:", total);
                foreach (first_errors[i])
                    $display("  %s", first_errors[i]);
                foreach (u_memory0.first_errors[i])
                    $display("  %s", u_memory0.first_errors[i]);
                foreach (u_memory1.first_errors[i])
                    $display("  %s", u_memory1.first_errors[i]);
                $display("BENCH FAIL");
            end
            $finish;
        endtask

    endclass

    twe_tb_env env = new();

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

    for (genvar n = 0; n < 8; n++) begin : gen_pixel
        initial begin
            int unsigned run_seed;
            real phase_ns;
            real high_ns;
            real low_ns;
            pix_clk[n] = 1'b0;
            pix_rst_n[n] = 1'b0;
            if (!$value$plusargs("seed=%d", run_seed))
                run_seed = 1;
            phase_ns = real'((run_seed * 7919 + n * 3301) % 1111) / 1000.0;
            #(phase_ns);
            forever begin
                // Both halves are taken at the rising edge, so that a new period starts whole
                high_ns = real'(int'(pixel_period[n] * 1000.0) / 2) / 1000.0;
                low_ns = pixel_period[n] - high_ns;
                pix_clk[n] = 1'b1;
                #(high_ns);
                pix_clk[n] = 1'b0;
                #(low_ns);
                if (stop_idle_clocks && idle_edges[n] > 64 && stimulus[n].size() == 0 && rst_n && pix_rst_n[n]) begin
                    clock_wake[n] = 1'b0;
                    wait (clock_wake[n] || !rst_n || !pix_rst_n[n]);
                end
            end
        end

        // A reset pin low makes the port send random beats, which must all be discarded
        always @(posedge pix_clk[n]) begin
            beat_t beat;
            bit drive;
            if (rst_n && pix_rst_n[n])
                since_release[n]++;
            else
                since_release[n] = 0;
            drive = 1'b1;
            if (!(rst_n && pix_rst_n[n])) begin
                beat = env.random_beat(!quiet[n]);
                idle_edges[n] = -64;
            end else if (stimulus[n].size() > 0 && since_release[n] >= start_gate[n]) begin
                beat = beat_t'(stimulus[n].pop_front());
                if (beat.last)
                    beat.valid = 1'b0;
                if (beat.valid)
                    beats_driven[n]++;
                if (idle_edges[n] > 0)
                    idle_edges[n] = 0;
            end else begin
                // Idle inputs keep their values unless junk is asked for, since every change costs simulation time
                idle_edges[n]++;
                beat = env.random_beat(1'b0);
                drive = idle_junk;
            end
            @(negedge pix_clk[n]);
            pix_valid[n] = beat.valid;
            if (drive) begin
                pix_data[n] = beat.data;
                pix_line_start[n] = beat.line_start;
                pix_line_end[n] = beat.line_end;
                pix_frame_start[n] = beat.frame_start;
                pix_frame_end[n] = beat.frame_end;
                pix_vc[n] = beat.vc;
            end
        end
    end

`define TWE_PIXEL_PORT(n) \
        .pix``n``_clk         (pix_clk[n]), \
        .pix``n``_rst_n       (pix_rst_n_pin[n]), \
        .pix``n``_valid       (pix_valid[n]), \
        .pix``n``_data        (pix_data[n]), \
        .pix``n``_line_start  (pix_line_start[n]), \
        .pix``n``_line_end    (pix_line_end[n]), \
        .pix``n``_frame_start (pix_frame_start[n]), \
        .pix``n``_frame_end   (pix_frame_end[n]), \
        .pix``n``_vc          (pix_vc[n]),

`define TWE_AXI_PORT(m) \
        .axi``m``_awvalid (awvalid[m]), \
        .axi``m``_awready (awready[m]), \
        .axi``m``_awid    (awid[m]), \
        .axi``m``_awaddr  (awaddr[m]), \
        .axi``m``_awlen   (awlen[m]), \
        .axi``m``_awsize  (awsize[m]), \
        .axi``m``_awburst (awburst[m]), \
        .axi``m``_wvalid  (wvalid[m]), \
        .axi``m``_wready  (wready[m]), \
        .axi``m``_wdata   (wdata[m]), \
        .axi``m``_wstrb   (wstrb[m]), \
        .axi``m``_wlast   (wlast[m]), \
        .axi``m``_bvalid  (bvalid[m]), \
        .axi``m``_bready  (bready[m]), \
        .axi``m``_bid     (bid[m]), \
        .axi``m``_bresp   (bresp[m]),

    twe_top dut (
        .clk       (clk),
        .rst_n     (rst_n_pin),
        `TWE_PIXEL_PORT(0)
        `TWE_PIXEL_PORT(1)
        `TWE_PIXEL_PORT(2)
        `TWE_PIXEL_PORT(3)
        `TWE_PIXEL_PORT(4)
        `TWE_PIXEL_PORT(5)
        `TWE_PIXEL_PORT(6)
        `TWE_PIXEL_PORT(7)
        `TWE_AXI_PORT(0)
        `TWE_AXI_PORT(1)
        .cmd_valid (cmd_valid_pin),
        .cmd_ready (cmd_ready),
        .cmd_data  (cmd_data_pin),
        .rsp_valid (rsp_valid),
        .rsp_ready (rsp_ready),
        .rsp_data  (rsp_data),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   (44'd0),
        .scan_out  (scan_out)
    );

`undef TWE_PIXEL_PORT

`undef TWE_AXI_PORT

    // Memory side
    twe_axi_memory #(.MANAGER(0)) u_memory0 (
        .clk     (clk),
        .rst_n   (rst_n_pin),
        .awvalid (awvalid[0]),
        .awready (awready[0]),
        .awid    (awid[0]),
        .awaddr  (awaddr[0]),
        .awlen   (awlen[0]),
        .awsize  (awsize[0]),
        .awburst (awburst[0]),
        .wvalid  (wvalid[0]),
        .wready  (wready[0]),
        .wdata   (wdata[0]),
        .wstrb   (wstrb[0]),
        .wlast   (wlast[0]),
        .bvalid  (bvalid[0]),
        .bready  (bready[0]),
        .bid     (bid[0]),
        .bresp   (bresp[0])
    );

    twe_axi_memory #(.MANAGER(1)) u_memory1 (
        .clk     (clk),
        .rst_n   (rst_n_pin),
        .awvalid (awvalid[1]),
        .awready (awready[1]),
        .awid    (awid[1]),
        .awaddr  (awaddr[1]),
        .awlen   (awlen[1]),
        .awsize  (awsize[1]),
        .awburst (awburst[1]),
        .wvalid  (wvalid[1]),
        .wready  (wready[1]),
        .wdata   (wdata[1]),
        .wstrb   (wstrb[1]),
        .wlast   (wlast[1]),
        .bvalid  (bvalid[1]),
        .bready  (bready[1]),
        .bid     (bid[1]),
        .bresp   (bresp[1])
    );

    always @(posedge clk) begin
        if (!rst_n_pin) begin
            edges_in_reset++;
            edges_since_release = 0;
            ready_seen = 1'b0;
        end else begin
            edges_in_reset = 0;
            if (!ready_seen) begin
                edges_since_release++;
                if (cmd_ready_s === 1'b1)
                    ready_seen = 1'b1;
                else if (edges_since_release == 10)
                    env.fail("cmd_ready not high within 8 clk cycles of the rst_n release");
            end
        end
        // Registered outputs fall at the first edge after rst_n falls, so they are judged from the second
        if ((!rst_n_pin && edges_in_reset >= 2) || (rst_n_pin && !ready_seen)) begin
            if (cmd_ready_s !== 1'b0 && rst_n_pin === 1'b0)
                env.fail("cmd_ready high while rst_n is low");
            if (rsp_valid_s !== 1'b0)
                env.fail("rsp_valid high in reset or before cmd_ready");
            for (int m = 0; m < 2; m++)
                if (awvalid_s[m] !== 1'b0 || wvalid_s[m] !== 1'b0 || bready_s[m] !== 1'b0)
                    env.fail($sformatf("axi%0d awvalid %b wvalid %b bready %b in reset or before cmd_ready",
                                   m, awvalid_s[m], wvalid_s[m], bready_s[m]));
        end
    end

    always @(posedge clk) begin
        bit next_ready;
        if (!rst_n_pin) begin
            response_words.delete();
            words_owed = 0;
            response_waiting = 1'b0;
            next_ready = 1'b0;
        end else begin
            if (response_waiting && (rsp_valid_s !== 1'b1 || rsp_data_s !== response_held))
                env.fail("response word changed while waiting for rsp_ready");
            response_waiting = (rsp_valid_s === 1'b1) && !rsp_ready;
            response_held = rsp_data_s;
            if (rsp_valid_s === 1'b1 && rsp_ready) begin
                if (words_owed == 0)
                    env.fail($sformatf("response word %h with no packet owed", rsp_data_s));
                else begin
                    response_words.push_back(rsp_data_s);
                    words_owed--;
                end
            end
            next_ready = ($urandom_range(99, 0) < rsp_ready_percent);
        end
        @(negedge clk);
        rsp_ready = next_ready;
    end

    initial begin : command_server
        packet_t packet;
        bit [31:0] value;
        int status;
        forever begin
            while (requests.size() == 0 || command_busy)
                @(posedge clk);
            command_busy = 1'b1;
            packet = requests.pop_front();
            env.send_packet(packet);
            env.check_response(packet, value, status);
            replies.push_back(value);
            tickets_done++;
            command_busy = 1'b0;
        end
    end

    always @(posedge clk) begin
        while (u_memory0.write_log.size() > 0) begin
            axi_write_t write;
            write = u_memory0.write_log.pop_front();
            env.check_write(0, write);
        end
        while (u_memory1.write_log.size() > 0) begin
            axi_write_t write;
            write = u_memory1.write_log.pop_front();
            env.check_write(1, write);
        end
    end

    // Run
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        stop_idle_clocks = !$test$plusargs("all_clocks");
        void'($urandom(seed));
        core_reset_ns = 32.0 * period_ns;
        port_reset_ns = (16.0 * PIXEL_PERIOD > 16.0 * period_ns) ? 16.0 * PIXEL_PERIOD : 16.0 * period_ns;
        for (int n = 0; n < 8; n++) begin
            start_gate[n] = 0;
            beats_driven[n] = 0;
        end
        $display("twe_tb: test %s case %s seed %0d clk period %0.4f ns", test_name, case_name, seed, period_ns);

        // The design's own assertions start only once the power-on reset has
        // acted, because flops start unknown or random until then.
        $assertoff;
        env.power_on_reset();
        $asserton;
        case (test_name)
            "workload": env.run_case("workload", 100, 200, 200);
            "case": env.run_case(case_name, 75, 1, 200);
            "overrun": env.test_overrun();
            "eventstall": env.test_event_stall();
            "frames": env.test_frames();
            "rules": env.test_rules();
            "resets": env.test_resets();
            "resetsweep": env.test_reset_sweep();
            "commands": env.test_commands();
            default: env.fail($sformatf("unknown test %s", test_name));
        endcase
        env.finish_run();
    end

    initial begin : watchdog
        longint limit;
        if (!$value$plusargs("watchdog=%d", limit))
            limit = 400000;
        @(posedge clk);
        while (cycle < limit)
            @(posedge clk);
        env.fail($sformatf("watchdog: run not finished after %0d cycles", limit));
        env.finish_run();
    end

endmodule
