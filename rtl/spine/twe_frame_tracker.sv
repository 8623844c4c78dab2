// Frame completion and drop counts for the manager's four ports. A frame end
// leaves in a small per-port queue the number of writes made for its port so
// far, and since a port's responses return in order, the frame is complete
// when the count of responses reaches that number. Each error response is
// charged to the frame it belongs to. Tiles kept out by a limit arrive from
// the address units as rows times tiles and are added to TILES_DROPPED.
module twe_frame_tracker #(
    parameter int PENDING = 4
) (
    input  logic            clk,
    input  logic            rst_n,

    input  logic [3:0]      completion_push,
    input  logic [3:0][7:0] completion_target,
    input  logic [3:0][4:0] completion_status,
    output logic [3:0]      completion_full,
    input  logic [1:0]      drop_valid,
    input  logic [1:0]      drop_port,
    input  logic [1:0][9:0] drop_rows,
    input  logic [1:0][7:0] drop_tiles,
    input  logic [1:0][7:0] drop_skipped,

    input  logic            response_valid,
    input  logic [1:0]      response_port,
    input  logic            response_error,

    output logic [3:0][31:0] frames,
    output logic [3:0][5:0]  port_status,
    output logic [3:0][31:0] tiles_dropped
);

    localparam int PENDING_BITS = $clog2(PENDING);

    for (genvar n = 0; n < 4; n++) begin : g_port
        logic [7:0]              target [PENDING];
        logic [4:0]              status [PENDING];
        logic                    failed [PENDING];
        logic [PENDING_BITS-1:0] pending_write;
        logic [PENDING_BITS-1:0] pending_read;
        logic [PENDING_BITS:0]   pending_count;
        logic [7:0]              responses;
        logic [7:0]              next_index;
        logic                    answer;
        logic                    bad_answer;
        logic [PENDING-1:0]      covers;
        logic [PENDING-1:0]      owner;
        logic                    open_owner;
        logic                    open_error;
        logic                    complete;

        assign answer     = response_valid && response_port == 2'(n);
        assign bad_answer = answer && response_error;
        assign next_index = responses + 8'd1;

        // Owner of the arriving response

        // Targets rise from the head to the tail, so the response belongs to
        // the first pending frame whose target reaches its index, or else to
        // the frame still open. Several frames can share one target when some
        // have no writes, which is why we search instead of taking the head.
        logic [PENDING-1:0] head;
        logic [PENDING-1:0] covers_before;

        for (genvar s = 0; s < PENDING; s++) begin : g_slot
            logic [PENDING_BITS-1:0] position;

            assign position  = PENDING_BITS'(s) - pending_read;
            assign covers[s] = (PENDING_BITS+1)'(position) < pending_count
                            && 8'(target[s] - next_index) < 8'd128;
            assign head[s]   = position == '0;
        end

        assign covers_before = {covers[PENDING-2:0], covers[PENDING-1]};
        assign owner         = covers & (head | ~covers_before);
        assign open_owner    = covers == '0;

        // Pending frames

        // Counts compare modulo 256, which holds while fewer than 128 writes
        // of one port are on their way.
        assign complete = pending_count != '0 && 8'(responses - target[pending_read]) < 8'd128;

        assign completion_full[n] = pending_count == (PENDING_BITS+1)'(PENDING);

        always_ff @(posedge clk) begin
            if (completion_push[n]) begin
                target[pending_write] <= completion_target[n];
                status[pending_write] <= completion_status[n];
            end
        end

        for (genvar s = 0; s < PENDING; s++) begin : g_failed
            always_ff @(posedge clk) begin
                if (completion_push[n] && pending_write == PENDING_BITS'(s)) begin
                    failed[s] <= open_error || (bad_answer && open_owner);
                end else if (bad_answer && owner[s]) begin
                    failed[s] <= 1'b1;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                pending_write <= '0;
                pending_read  <= '0;
                pending_count <= '0;
                responses     <= '0;
                open_error    <= 1'b0;
            end else begin
                if (completion_push[n]) begin
                    pending_write <= pending_write + 1'b1;
                end
                if (complete) begin
                    pending_read <= pending_read + 1'b1;
                end
                pending_count <= pending_count + (PENDING_BITS+1)'(completion_push[n])
                                               - (PENDING_BITS+1)'(complete);
                responses <= responses + 8'(answer);
                if (completion_push[n]) begin
                    open_error <= 1'b0;
                end else if (bad_answer && open_owner) begin
                    open_error <= 1'b1;
                end
            end
        end

        // Counters and status

        // The completion is registered before the counter, whose carry chain
        // would not fit behind the compare in one cycle.
        logic       counted;
        logic [5:0] counted_status;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                counted <= 1'b0;
            end else begin
                counted <= complete;
            end
        end

        always_ff @(posedge clk) begin
            if (complete) begin
                counted_status <= {status[pending_read][4:1], failed[pending_read],
                                   status[pending_read][0]};
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                frames[n]      <= '0;
                port_status[n] <= '0;
            end else if (counted) begin
                frames[n]      <= frames[n] + 32'd1;
                port_status[n] <= counted_status;
            end
        end

        assert property (@(posedge clk) disable iff (!rst_n)
            !(completion_push[n] && completion_full[n]));
    end

    // Tiles dropped

    // One drop a cycle from each partition, added in three stages: two half
    // products, their sum less the entries already written, and the count.
    for (genvar a = 0; a < 2; a++) begin : g_drop
        logic        product_valid;
        logic        product_port;
        logic [13:0] product_low;
        logic [13:0] product_high;
        logic [7:0]  product_skipped;
        logic        amount_valid;
        logic        amount_port;
        logic [17:0] amount;
        logic [31:0] count;
        logic [32:0] sum;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                product_valid <= 1'b0;
                amount_valid  <= 1'b0;
            end else begin
                product_valid <= drop_valid[a];
                amount_valid  <= product_valid;
            end
        end

        always_ff @(posedge clk) begin
            product_port    <= drop_port[a];
            product_low     <= drop_rows[a] * drop_tiles[a][3:0];
            product_high    <= drop_rows[a] * drop_tiles[a][7:4];
            product_skipped <= drop_skipped[a];
            amount_port     <= product_port;
            amount          <= 18'(product_low) + {product_high, 4'd0} - 18'(product_skipped);
        end

        assign count = tiles_dropped[2 * a + int'(amount_port)];
        assign sum   = {1'b0, count} + 33'(amount);

        for (genvar i = 0; i < 2; i++) begin : g_port
            always_ff @(posedge clk) begin
                if (!rst_n) begin
                    tiles_dropped[2 * a + i] <= '0;
                end else if (amount_valid && amount_port == 1'(i)) begin
                    tiles_dropped[2 * a + i] <= sum[32] ? '1 : sum[31:0];
                end
            end
        end
    end

endmodule
