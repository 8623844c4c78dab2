`timescale 1ns/1ps

// AXI4 write subordinate with a sparse byte memory, for one manager of twe_top
module twe_axi_memory
    import twe_tb_pkg::*;
#(
    parameter int MANAGER = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         awvalid,
    output logic         awready,
    input  logic [3:0]   awid,
    input  logic [39:0]  awaddr,
    input  logic [7:0]   awlen,
    input  logic [2:0]   awsize,
    input  logic [1:0]   awburst,
    input  logic         wvalid,
    output logic         wready,
    input  logic [255:0] wdata,
    input  logic [31:0]  wstrb,
    input  logic         wlast,
    output logic         bvalid,
    input  logic         bready,
    output logic [3:0]   bid,
    output logic [1:0]   bresp
);

    typedef struct {
        bit [3:0]  id;
        bit [39:0] address;
        int        length;
    } request_t;

    typedef struct {
        bit [255:0] data;
        bit [31:0]  strobe;
        bit         last;
    } data_beat_t;

    typedef struct {
        longint   due;
        bit [1:0] response;
    } response_t;

    // Memory contents
    bit [255:0] line_data [bit [34:0]];
    bit [31:0] line_written [bit [34:0]];

    // Controls, set by the test
    int aw_ready_percent = 100;
    int w_ready_percent = 100;
    int latency_min = 1;
    int latency_max = 1;
    bit aw_stall = 0;
    bit w_stall = 0;
    // Responses still allowed to go out; -1 lets every response go
    int b_allowed = -1;
    bit [39:0] error_low = '1;
    bit [39:0] error_high = '0;
    bit [1:0] error_response = 2'd2;
    int error_budget = 0;

    // Observations
    axi_write_t write_log [$];
    longint cycle = 0;
    int outstanding = 0;
    int errors_sent = 0;
    int check_errors = 0;
    string first_errors [$];

    request_t requests [$];
    data_beat_t beats [$];
    response_t responses [16][$];
    longint last_due [16];

    bit aw_waiting = 0;
    bit [3:0] aw_held_id;
    bit [39:0] aw_held_address;
    bit [7:0] aw_held_length;
    bit [2:0] aw_held_size;
    bit [1:0] aw_held_burst;
    bit w_waiting = 0;
    bit [255:0] w_held_data;
    bit [31:0] w_held_strobe;
    bit w_held_last;
    bit b_waiting = 0;

    function automatic void complain(string text);
        string line;
        line = $sformatf("axi%0d t=%0.3f ns: %s", MANAGER, $realtime, text);
        check_errors++;
        if (first_errors.size() < 20)
            first_errors.push_back(line);
        if (check_errors <= 20)
            $display("ERROR %s", line);
    endfunction

    function automatic bit [31:0] pick(int low, int high);
        if (high <= low)
            return 32'(low);
        return 32'(low) + $urandom_range(32'(high - low), 0);
    endfunction

    function automatic bit [255:0] read_line(bit [39:0] address);
        if (line_data.exists(address[39:5]))
            return line_data[address[39:5]];
        return '0;
    endfunction

    function automatic bit [31:0] read_written(bit [39:0] address);
        if (line_written.exists(address[39:5]))
            return line_written[address[39:5]];
        return '0;
    endfunction

    function automatic void forget(bit [39:0] low, bit [39:0] high);
        bit [34:0] keys [$];
        foreach (line_data[key])
            if ({key, 5'b0} >= low && {key, 5'b0} < high)
                keys.push_back(key);
        foreach (keys[i]) begin
            line_data.delete(keys[i]);
            line_written.delete(keys[i]);
        end
    endfunction

    function automatic void written_lines(output bit [34:0] keys [$]);
        keys.delete();
        foreach (line_written[key])
            if (line_written[key] != '0)
                keys.push_back(key);
    endfunction

    function automatic bit idle();
        return requests.size() == 0 && beats.size() == 0 && outstanding == 0;
    endfunction

    function automatic void store(axi_write_t write);
        bit [34:0] line;
        for (int beat = 0; beat <= write.length; beat++) begin
            line = write.address[39:5] + 35'(beat);
            if (!line_data.exists(line)) begin
                line_data[line] = '0;
                line_written[line] = '0;
            end
            for (int j = 0; j < 32; j++)
                if (write.strobe[beat][j]) begin
                    line_data[line][8*j +: 8] = write.data[beat][8*j +: 8];
                    line_written[line][j] = 1'b1;
                end
        end
    endfunction

    // Join each AW with its W beats, then schedule the response
    function automatic void assemble();
        request_t request;
        axi_write_t write;
        longint due;
        while (requests.size() > 0 && beats.size() > requests[0].length) begin
            request = requests.pop_front();
            write.id = request.id;
            write.address = request.address;
            write.length = request.length;
            for (int beat = 0; beat < 4; beat++) begin
                write.data[beat] = '0;
                write.strobe[beat] = '0;
            end
            for (int beat = 0; beat <= request.length; beat++) begin
                write.data[beat] = beats[0].data;
                write.strobe[beat] = beats[0].strobe;
                if (beats[0].last != (beat == request.length))
                    complain($sformatf("WLAST %0d on beat %0d of a %0d-beat burst to %h",
                                       beats[0].last, beat, request.length + 1, request.address));
                void'(beats.pop_front());
            end
            write.cycle = cycle;
            write.response = 2'd0;
            if (error_budget > 0 && write.address >= error_low && write.address < error_high) begin
                write.response = error_response;
                error_budget--;
            end
            if (write.response == 2'd0)
                store(write);
            write_log.push_back(write);
            due = cycle + longint'(pick(latency_min, latency_max));
            if (due <= last_due[write.id])
                due = last_due[write.id] + 1;
            last_due[write.id] = due;
            responses[write.id].push_back('{due: due, response: write.response});
        end
    endfunction

    function automatic void reset_state();
        requests.delete();
        beats.delete();
        for (int id = 0; id < 16; id++) begin
            responses[id].delete();
            last_due[id] = 0;
        end
        outstanding = 0;
        aw_waiting = 0;
        w_waiting = 0;
        b_waiting = 0;
    endfunction

    // The design's outputs as they stand half a cycle before each rising
    // edge, which the edge's handshakes use. Reading these copies keeps the
    // model independent of the order in which a simulator updates the design
    // and this block at the edge.
    logic         awvalid_s;
    logic [3:0]   awid_s;
    logic [39:0]  awaddr_s;
    logic [7:0]   awlen_s;
    logic [2:0]   awsize_s;
    logic [1:0]   awburst_s;
    logic         wvalid_s;
    logic [255:0] wdata_s;
    logic [31:0]  wstrb_s;
    logic         wlast_s;
    logic         bready_s;

    always @(negedge clk) begin
        awvalid_s = awvalid;
        awid_s = awid;
        awaddr_s = awaddr;
        awlen_s = awlen;
        awsize_s = awsize;
        awburst_s = awburst;
        wvalid_s = wvalid;
        wdata_s = wdata;
        wstrb_s = wstrb;
        wlast_s = wlast;
        bready_s = bready;
    end

    // Inputs of the design change at the falling edge, away from every flop that samples them,
    // also from flops on derived clocks in a netlist
    always @(posedge clk) begin
        int candidates [$];
        int chosen;
        bit next_awready;
        bit next_wready;
        bit next_bvalid;
        bit [3:0] next_bid;
        bit [1:0] next_bresp;
        cycle <= cycle + 1;
        next_bvalid = bvalid;
        next_bid = bid;
        next_bresp = bresp;
        if (!rst_n) begin
            reset_state();
            next_awready = 1'b0;
            next_wready = 1'b0;
            next_bvalid = 1'b0;
            next_bid = 4'(MANAGER * 4);
            next_bresp = 2'd0;
        end else begin
            // Handshake stability
            if (aw_waiting && (!awvalid_s || awid_s != aw_held_id || awaddr_s != aw_held_address ||
                               awlen_s != aw_held_length || awsize_s != aw_held_size || awburst_s != aw_held_burst))
                complain("AW channel changed while waiting for AWREADY");
            if (w_waiting && (!wvalid_s || wdata_s != w_held_data || wstrb_s != w_held_strobe || wlast_s != w_held_last))
                complain("W channel changed while waiting for WREADY");
            aw_waiting = awvalid_s && !awready;
            aw_held_id = awid_s;
            aw_held_address = awaddr_s;
            aw_held_length = awlen_s;
            aw_held_size = awsize_s;
            aw_held_burst = awburst_s;
            w_waiting = wvalid_s && !wready;
            w_held_data = wdata_s;
            w_held_strobe = wstrb_s;
            w_held_last = wlast_s;

            // Address channel
            if (awvalid_s && awready) begin
                if (awaddr_s[4:0] != 5'd0)
                    complain($sformatf("AWADDR %h not 32-byte aligned", awaddr_s));
                if (awsize_s != 3'd5)
                    complain($sformatf("AWSIZE %0d", awsize_s));
                if (awburst_s != 2'd1)
                    complain($sformatf("AWBURST %0d", awburst_s));
                if (awlen_s > 8'd3)
                    complain($sformatf("AWLEN %0d", awlen_s));
                if (int'(awaddr_s[11:0]) + 32 * (int'(awlen_s) + 1) > 4096)
                    complain($sformatf("burst at %h of %0d beats crosses 4 KB", awaddr_s, awlen_s + 1));
                if (awid_s / 4 != 4'(MANAGER))
                    complain($sformatf("AWID %0d on manager %0d", awid_s, MANAGER));
                requests.push_back('{id: awid_s, address: awaddr_s, length: (awlen_s > 8'd3) ? 3 : int'(awlen_s)});
                outstanding++;
                if (outstanding > 64)
                    complain($sformatf("%0d writes outstanding", outstanding));
            end

            // Data channel
            if (wvalid_s && wready)
                beats.push_back('{data: wdata_s, strobe: wstrb_s, last: wlast_s});

            // Response channel
            if (bvalid && bready_s) begin
                b_waiting = 0;
                void'(responses[bid].pop_front());
                outstanding--;
                if (bresp != 2'd0)
                    errors_sent++;
                if (b_allowed > 0)
                    b_allowed--;
            end

            assemble();

            next_awready = !aw_stall && ($urandom_range(99, 0) < aw_ready_percent);
            next_wready = !w_stall && ($urandom_range(99, 0) < w_ready_percent);

            if (!b_waiting && b_allowed != 0) begin
                candidates.delete();
                for (int id = 0; id < 16; id++)
                    if (responses[id].size() > 0 && responses[id][0].due <= cycle)
                        candidates.push_back(id);
                if (candidates.size() > 0) begin
                    chosen = candidates[$urandom_range(candidates.size() - 1, 0)];
                    b_waiting = 1;
                    next_bvalid = 1'b1;
                    next_bid = 4'(chosen);
                    next_bresp = responses[chosen][0].response;
                end else begin
                    next_bvalid = 1'b0;
                end
            end else if (!b_waiting) begin
                next_bvalid = 1'b0;
            end
        end
        @(negedge clk);
        awready = next_awready;
        wready = next_wready;
        bvalid = next_bvalid;
        bid = next_bid;
        bresp = next_bresp;
    end

endmodule
