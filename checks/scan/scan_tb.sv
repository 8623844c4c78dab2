// Scan shift and capture testbench for a routed netlist
// Every chain is loaded with its own pseudo-random pattern while all clocks
// pulse together. With scan_en low, each clock domain then takes one capture
// pulse on its own, clk first and the pixel clocks after it, one tester period
// apart. The chains are unloaded while a second pattern goes in. Both patterns
// must come out of scan_out after as many shifts as the chain has flops, with
// the chain's parity. The captured bits are written to a file and compared
// with the reference run (+reference), in which every scan flop and clock gate
// takes scan_en from the testbench. The pre-scan netlist (golden) runs beside
// the routed one with its flops stitched in the same order and parity, so it
// is loaded with the same state, takes the same capture pulses and is unloaded
// through its own chain ends (golden_out).
`timescale 1ns / 1ps

module scan_tb;

    `include "chains.svh"

    localparam int MARGIN = 256;
    localparam int SHIFTS = LONGEST + MARGIN;
    localparam int WINDOW = 64;
    localparam int LIMIT = 2 * SHIFTS + DOMAINS + 16;

    logic [DOMAINS-1:0] clocks = '0;
    logic scan_enable = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;
    wire [CHAINS-1:0] golden_out;

    `include "dut.svh"
    `include "golden.svh"

    bit load_in [CHAINS][SHIFTS];
    bit unload_in [CHAINS][SHIFTS];
    logic load_out [CHAINS][SHIFTS + 1];
    logic unload_out [CHAINS][SHIFTS];
    logic golden_load_out [CHAINS][SHIFTS + 1];
    logic golden_unload_out [CHAINS][SHIFTS];

    // Patterns, one xorshift generator a chain
    function automatic void fill(int seed);
        for (int chain = 0; chain < CHAINS; chain++) begin
            bit [31:0] state = 32'h9e3779b9 ^ (seed * 32'd7919 + chain * 32'd104729 + 1);
            for (int shift = 0; shift < 2 * SHIFTS; shift++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                if (shift < SHIFTS)
                    load_in[chain][shift] = state[31];
                else
                    unload_in[chain][shift - SHIFTS] = state[31];
            end
        end
    endfunction

    // Delay and parity with which the last loaded bits come out, or -1
    function automatic int find_length(int chain, output bit parity);
        for (int delay = 1; delay <= SHIFTS - WINDOW; delay++) begin
            for (int invert = 0; invert < 2; invert++) begin
                int matched = 0;
                for (int shift = SHIFTS - WINDOW + 1; shift <= SHIFTS; shift++) begin
                    if (load_out[chain][shift] !== (load_in[chain][shift - delay] ^ invert[0]))
                        break;
                    matched++;
                end
                if (matched == WINDOW) begin
                    parity = invert[0];
                    return delay;
                end
            end
        end
        parity = 1'b0;
        return -1;
    endfunction

    function automatic void set_enable(logic value);
        scan_enable = value;
        scan_override::scan_enable = value;
    endfunction

    // One tester period, in which the clocks of the mask rise at 5 ns
    task automatic pulse(logic [DOMAINS-1:0] mask);
        #5ns clocks = mask;
        #5ns clocks = '0;
    endtask

    task automatic run();
        int seed = 1;
        string capture_file = "capture.txt";
        int failed = 0;
        int handle;

        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("capture=%s", capture_file));
        scan_override::active = $test$plusargs("reference");
        fill(seed);
        set_enable(1'b1);

        // Load, every clock together
        for (int shift = 0; shift <= SHIFTS; shift++) begin
            if (shift > 0)
                pulse('1);
            for (int chain = 0; chain < CHAINS; chain++) begin
                load_out[chain][shift] = scan_out[chain];
                golden_load_out[chain][shift] = golden_out[chain];
            end
            if (shift < SHIFTS)
                for (int chain = 0; chain < CHAINS; chain++)
                    scan_in[chain] = load_in[chain][shift];
        end

        // Macros are on no chain and took other writes during the load, so the
        // golden ones start from the routed ones' contents.
        copy_macros();

        // Capture, one domain a tester period, scan_en low throughout
        set_enable(1'b0);
        for (int domain = 0; domain < DOMAINS; domain++) begin
            $display("capture pulse on %s at %0d ns", DOMAIN_NAME[domain], $time + 5);
            pulse(1 << domain);
        end
        set_enable(1'b1);

        // Unload
        for (int shift = 0; shift < SHIFTS; shift++) begin
            if (shift > 0)
                pulse('1);
            for (int chain = 0; chain < CHAINS; chain++) begin
                unload_out[chain][shift] = scan_out[chain];
                golden_unload_out[chain][shift] = golden_out[chain];
            end
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = unload_in[chain][shift];
        end

        // Flush results
        for (int chain = 0; chain < CHAINS; chain++) begin
            int length = LENGTH[chain] > 0 ? LENGTH[chain] : 1;
            int bits = 0;
            int mismatches = 0;
            int unknown = 0;
            int changed = 0;
            int found;
            bit found_parity;
            for (int shift = length; shift <= SHIFTS; shift++) begin
                bits++;
                unknown += $isunknown(load_out[chain][shift]);
                mismatches += load_out[chain][shift] !== (load_in[chain][shift - length] ^ PARITY[chain]);
            end
            for (int shift = length; shift < SHIFTS; shift++) begin
                bits++;
                unknown += $isunknown(unload_out[chain][shift]);
                mismatches += unload_out[chain][shift] !== (unload_in[chain][shift - length] ^ PARITY[chain]);
            end
            // Captured bits against what one more shift would have left
            for (int shift = 0; shift < length; shift++)
                changed += unload_out[chain][shift] !==
                           (load_in[chain][shift < length - 1 ? SHIFTS - length + 1 + shift : SHIFTS - 1] ^ PARITY[chain]);
            found = mismatches ? find_length(chain, found_parity) : length;
            if (!mismatches)
                found_parity = PARITY[chain];
            if (mismatches || unknown)
                failed++;
            $display("chain %0d length %0d found %0d parity %0d found %0d bits %0d mismatches %0d unknown %0d changed %0d",
                     chain, length, found, PARITY[chain], found_parity, bits, mismatches, unknown, changed);
        end

        // Captured bits of both netlists, the flop nearest scan_out first,
        // and the golden chain's flush mismatches
        handle = $fopen(capture_file, "w");
        for (int chain = 0; chain < CHAINS; chain++) begin
            $fwrite(handle, "chain %0d ", chain);
            for (int shift = 0; shift < LENGTH[chain]; shift++)
                $fwrite(handle, "%b", unload_out[chain][shift]);
            $fwrite(handle, "\n");
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            int length = LENGTH[chain] > 0 ? LENGTH[chain] : 1;
            int mismatches = 0;
            for (int shift = length; shift <= SHIFTS; shift++)
                mismatches += golden_load_out[chain][shift] !== (load_in[chain][shift - length] ^ PARITY[chain]);
            for (int shift = length; shift < SHIFTS; shift++)
                mismatches += golden_unload_out[chain][shift] !== (unload_in[chain][shift - length] ^ PARITY[chain]);
            $fwrite(handle, "golden %0d %0d ", chain, mismatches);
            for (int shift = 0; shift < LENGTH[chain]; shift++)
                $fwrite(handle, "%b", golden_unload_out[chain][shift]);
            $fwrite(handle, "\n");
        end
        $fclose(handle);

        if (failed)
            $fatal(1, "scan flush failed on %0d chains", failed);
        $display("scan flush passed on %0d chains", CHAINS);
        $finish;
    endtask

    initial
        run();

    initial begin
        #(LIMIT * 10ns);
        $fatal(1, "watchdog: no end after %0d tester periods", LIMIT);
    end

endmodule
