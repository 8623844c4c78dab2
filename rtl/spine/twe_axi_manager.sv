// AXI write manager for a pair of partitions. The address channel takes
// turns between the two partitions' payload requests and the header beats,
// and each burst it sends leaves a note in the order queue, as does each tile
// whose beats are to be discarded. The data channel works through that queue,
// taking payload beats from the partition's receive FIFO and header beats from
// the port's collector. Responses are registered before use, and only a count
// of outstanding writes is kept.
module twe_axi_manager #(
    parameter int MANAGER     = 0,
    parameter int OUTSTANDING = 64,
    parameter int ORDERS      = 8
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic [1:0]            request_valid,
    input  logic [1:0]            request_discard,
    input  logic [1:0][39:5]      request_address,
    input  logic [1:0][2:0]       request_beats,
    input  logic [1:0]            request_port,
    output logic [1:0]            request_taken,

    input  logic [3:0]            header_waiting,
    input  logic [3:0][39:5]      header_address,
    input  logic [3:0][255:0]     header_data,
    input  logic [3:0][31:0]      header_strobe,
    output logic [3:0]            header_address_sent,
    output logic [3:0]            header_data_sent,

    input  logic [1:0]            beat_ready,
    input  logic [1:0][255:0]     beat_head,
    output logic [1:0]            beat_pop,

    output logic                  response_valid,
    output logic [1:0]            response_port,
    output logic                  response_error,
    output logic [31:0]           axi_errors,
    output logic [6:0]            axi_outstanding,
    output logic                  address_idle,

    output logic                  axi_awvalid,
    input  logic                  axi_awready,
    output logic [3:0]            axi_awid,
    output logic [39:0]           axi_awaddr,
    output logic [7:0]            axi_awlen,
    output logic [2:0]            axi_awsize,
    output logic [1:0]            axi_awburst,
    output logic                  axi_wvalid,
    input  logic                  axi_wready,
    output logic [255:0]          axi_wdata,
    output logic [31:0]           axi_wstrb,
    output logic                  axi_wlast,
    input  logic                  axi_bvalid,
    output logic                  axi_bready,
    input  logic [3:0]            axi_bid,
    input  logic [1:0]            axi_bresp
);

    localparam int ORDER_BITS = $clog2(ORDERS);

    // Order queue entry: discard flag, header flag, port or partition, beats
    // less one
    localparam int ORDER_WIDTH = 6;

    logic [ORDER_WIDTH-1:0] orders [ORDERS];
    logic [ORDER_BITS-1:0]  order_write;
    logic [ORDER_BITS-1:0]  order_read;
    logic [ORDER_BITS:0]    order_count;
    logic                   order_push;
    logic                   order_pop;
    logic [ORDER_WIDTH-1:0] order_new;

    // Address arbitration

    // Round robin over three sources (0, 1 the partitions, 2 the headers),
    // and a second round robin among the four ports' header beats.
    logic [1:0] last_source;
    logic [1:0] last_header;
    logic       header_any;
    logic [1:0] header_pick;
    logic [2:0] candidates;
    logic [1:0] source_pick;
    logic       pick_valid;
    logic [6:0] outstanding;
    logic       room;

    assign header_any = |header_waiting;
    assign candidates = {header_any, request_valid};

    always_comb begin
        header_pick = last_header;
        for (int step = 4; step >= 1; step--) begin
            if (header_waiting[2'(last_header + 2'(step))]) begin
                header_pick = 2'(last_header + 2'(step));
            end
        end
    end

    always_comb begin
        case (last_source)
            2'd0:    source_pick = candidates[1] ? 2'd1 : candidates[2] ? 2'd2 : 2'd0;
            2'd1:    source_pick = candidates[2] ? 2'd2 : candidates[0] ? 2'd0 : 2'd1;
            default: source_pick = candidates[0] ? 2'd0 : candidates[1] ? 2'd1 : 2'd2;
        endcase
    end

    // The address channel has a skid register, so that awready, which comes
    // late in the cycle, steers only the two registers at the pins and never
    // the arbiter or the sources. A write counts as outstanding from the
    // cycle it is issued to these registers.
    logic        skid_valid;
    logic        issue;
    logic        address_issue;
    logic        out_free;

    assign pick_valid    = |candidates;
    assign room          = outstanding < 7'(OUTSTANDING) && order_count < (ORDER_BITS+1)'(ORDERS);
    assign issue         = pick_valid && room && !skid_valid;
    assign address_issue = issue && !(source_pick != 2'd2 && request_discard[source_pick[0]]);
    assign out_free      = !axi_awvalid || axi_awready;

    logic [39:5] pick_address;
    logic [1:0]  pick_length;
    logic [1:0]  pick_port;

    always_comb begin
        if (source_pick == 2'd2) begin
            pick_address = header_address[header_pick];
            pick_length  = 2'd0;
            pick_port    = header_pick;
            order_new    = {1'b0, 1'b1, header_pick, 2'd0};
        end else begin
            pick_address = request_address[source_pick[0]];
            pick_length  = 2'(request_beats[source_pick[0]] - 3'd1);
            pick_port    = {source_pick[0], request_port[source_pick[0]]};
            order_new    = {request_discard[source_pick[0]], 1'b0, 1'b0, source_pick[0], pick_length};
        end
    end

    for (genvar i = 0; i < 2; i++) begin : g_taken
        assign request_taken[i] = issue && source_pick == 2'(i);
    end

    for (genvar i = 0; i < 4; i++) begin : g_header_sent
        assign header_address_sent[i] = issue && source_pick == 2'd2 && header_pick == 2'(i);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_source <= 2'd2;
            last_header <= 2'd3;
        end else if (issue) begin
            last_source <= source_pick;
            if (source_pick == 2'd2) begin
                last_header <= header_pick;
            end
        end
    end

    // Address channel registers

    logic [39:5] address_q;
    logic [1:0]  length_q;
    logic [1:0]  port_q;
    logic [39:5] skid_address;
    logic [1:0]  skid_length;
    logic [1:0]  skid_port;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
        end else if (out_free) begin
            skid_valid <= 1'b0;
        end else if (address_issue) begin
            skid_valid <= 1'b1;
        end
    end

    // The skid register follows the arbiter while it is empty, so that its
    // load does not wait for awready.
    always_ff @(posedge clk) begin
        if (!skid_valid) begin
            skid_address <= pick_address;
            skid_length  <= pick_length;
            skid_port    <= pick_port;
        end
    end

    // The address fields load whenever the output is free, so that awready
    // only selects between holding and loading. With nothing to issue they
    // take the arbiter's pick while awvalid falls, which AXI ignores.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            axi_awvalid <= 1'b0;
            address_q   <= '0;
            length_q    <= 2'd0;
            port_q      <= 2'd0;
        end else if (out_free) begin
            axi_awvalid <= skid_valid || address_issue;
            address_q   <= skid_valid ? skid_address : pick_address;
            length_q    <= skid_valid ? skid_length : pick_length;
            port_q      <= skid_valid ? skid_port : pick_port;
        end
    end

    assign axi_awaddr  = {address_q, 5'd0};
    assign axi_awlen   = {6'd0, length_q};
    assign axi_awid    = {1'b0, 1'(MANAGER), port_q};
    assign axi_awsize  = 3'd5;
    assign axi_awburst = 2'd1;

    // Order queue

    assign order_push = issue;

    always_ff @(posedge clk) begin
        if (order_push) begin
            orders[order_write] <= order_new;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            order_write <= '0;
            order_read  <= '0;
            order_count <= '0;
        end else begin
            if (order_push) begin
                order_write <= order_write + 1'b1;
            end
            if (order_pop) begin
                order_read <= order_read + 1'b1;
            end
            order_count <= order_count + (ORDER_BITS+1)'(order_push) - (ORDER_BITS+1)'(order_pop);
        end
    end

    // Data channel

    logic                   order_valid;
    logic [ORDER_WIDTH-1:0] order_head;
    logic                   order_discard;
    logic                   order_header;
    logic [1:0]             order_index;
    logic [1:0]             order_length;
    logic [1:0]             beat_index;
    logic                   data_ready;
    logic                   data_load;
    logic                   data_drop;
    logic                   data_last;
    logic                   data_skid_valid;
    logic                   output_free;

    assign order_valid   = order_count != '0;
    assign order_head    = orders[order_read];
    assign order_discard = order_head[5];
    assign order_header  = order_head[4];
    assign order_index   = order_head[3:2];
    assign order_length  = order_head[1:0];
    assign data_ready    = order_header || beat_ready[order_index[0]];
    assign data_load     = order_valid && !order_discard && data_ready && !data_skid_valid;
    assign data_drop     = order_valid && order_discard && data_ready;
    assign data_last     = beat_index == order_length;
    assign order_pop     = (data_load || data_drop) && data_last;

    for (genvar i = 0; i < 2; i++) begin : g_pop
        assign beat_pop[i] = (data_load || data_drop) && !order_header && order_index[0] == 1'(i);
    end

    for (genvar i = 0; i < 4; i++) begin : g_data_sent
        assign header_data_sent[i] = data_load && order_header && order_index == 2'(i);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_index <= 2'd0;
        end else if (data_load || data_drop) begin
            beat_index <= data_last ? 2'd0 : beat_index + 2'd1;
        end
    end

    // Output and skid registers
    // wready arrives late in the cycle, so it only selects between holding and
    // loading the output registers. The skid register follows the new beat
    // while it is empty and holds the beat that found the output stalled; no
    // new beat is loaded while it is full. The output loads whenever it is
    // free, with nothing to send too, since AXI ignores the data while wvalid
    // is low; wlast then falls, so that it is never unknown. Both load through
    // plain enables rather than clock gates, because a gate's clock pin sits
    // high in the tree and would leave the late wready no time.
    logic [255:0] new_data;
    logic [31:0]  new_strobe;
    logic [255:0] data_skid;
    logic [31:0]  data_skid_strobe;
    logic         data_skid_last;

    assign output_free = !axi_wvalid || axi_wready;
    assign new_data    = order_header ? header_data[order_index] : beat_head[order_index[0]];
    assign new_strobe  = order_header ? header_strobe[order_index] : '1;

    always_ff @(posedge clk) begin
        if (!data_skid_valid) begin
            data_skid        <= new_data;
            data_skid_strobe <= new_strobe;
            data_skid_last   <= data_last;
        end
    end

    always_ff @(posedge clk) begin
        if (output_free) begin
            axi_wdata <= data_skid_valid ? data_skid : new_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            axi_wvalid <= 1'b0;
            axi_wstrb  <= '0;
            axi_wlast  <= 1'b0;
            data_skid_valid <= 1'b0;
        end else if (output_free) begin
            axi_wvalid <= data_skid_valid || data_load;
            data_skid_valid <= 1'b0;
            axi_wstrb <= data_skid_valid ? data_skid_strobe : new_strobe;
            axi_wlast <= data_skid_valid ? data_skid_last : data_load && data_last;
        end else if (data_load) begin
            data_skid_valid <= 1'b1;
        end
    end

    // Responses

    logic response_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            response_ready <= 1'b0;
            response_valid <= 1'b0;
            response_port  <= 2'd0;
            response_error <= 1'b0;
        end else begin
            response_ready <= 1'b1;
            response_valid <= axi_bvalid && response_ready;
            response_port  <= axi_bid[1:0];
            response_error <= axi_bresp != 2'd0;
        end
    end

    assign axi_bready = response_ready;

    // Counters

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            outstanding <= '0;
            axi_errors  <= '0;
        end else begin
            outstanding <= outstanding + 7'(address_issue) - 7'(response_valid);
            if (response_valid && response_error && axi_errors != '1) begin
                axi_errors <= axi_errors + 32'd1;
            end
        end
    end

    assign axi_outstanding = outstanding;

    // Free to take a new address at once, for the six-cycle check
    assign address_idle = !axi_awvalid && !data_skid_valid && order_count < (ORDER_BITS+1)'(ORDERS - 2)
                       && outstanding < 7'(OUTSTANDING - 2);

    assert property (@(posedge clk) disable iff (!rst_n) outstanding <= 7'(OUTSTANDING));
    assert property (@(posedge clk) disable iff (!rst_n) !(response_valid && outstanding == '0));
    assert property (@(posedge clk) disable iff (!rst_n)
        !(axi_bvalid && axi_bready && axi_bid[3:2] != {1'b0, 1'(MANAGER)}));

endmodule
