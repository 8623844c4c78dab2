// Partition registers on the reg_ bus, with the per-port drop counters.
module twe_partition_registers #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        request_valid,
    input  logic        request_write,
    input  logic [7:0]  request_address,
    input  logic [31:0] request_data,
    output logic        response_valid,
    output logic [31:0] response_data,

    input  logic [1:0]  lines_dropped_add  [2],
    input  logic [1:0]  rows_skipped_add   [2],
    input  logic [1:0]  frames_broken_add  [2],
    input  logic        frames_dropped_add [2],

    input  logic        state_open  [2],
    input  logic [1:0]  state_vc    [2],
    input  logic [7:0]  state_tiles [2]
);

    localparam logic [31:0] PARTITION_ID = 32'h5457_5001;

    logic [31:0] scratch;
    logic [31:0] counter     [2][4];
    logic [1:0]  counter_add [2][4];

    // Counter increments, registered to cut them off the line writers' logic
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int q = 0; q < 2; q++) begin
                for (int c = 0; c < 4; c++) begin
                    counter_add[q][c] <= 2'd0;
                end
            end
        end else begin
            for (int q = 0; q < 2; q++) begin
                counter_add[q][0] <= lines_dropped_add[q];
                counter_add[q][1] <= rows_skipped_add[q];
                counter_add[q][2] <= frames_broken_add[q];
                counter_add[q][3] <= {1'b0, frames_dropped_add[q]};
            end
        end
    end

    // Saturating counters
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int q = 0; q < 2; q++) begin
                for (int c = 0; c < 4; c++) begin
                    counter[q][c] <= 32'd0;
                end
            end
        end else begin
            for (int q = 0; q < 2; q++) begin
                for (int c = 0; c < 4; c++) begin
                    logic [32:0] sum;
                    sum = {1'b0, counter[q][c]} + {31'd0, counter_add[q][c]};
                    counter[q][c] <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
                end
            end
        end
    end

    // Scratch
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scratch <= 32'd0;
        end else if (request_valid && request_write && request_address == 8'h01) begin
            scratch <= request_data;
        end
    end

    // Response
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
            response_data  <= 32'd0;
        end else begin
            response_valid <= request_valid;
            response_data  <= 32'd0;
            if (request_valid && !request_write) begin
                case (request_address)
                    8'h00: response_data <= PARTITION_ID;
                    8'h01: response_data <= scratch;
                    8'h02: response_data <= 32'(LANES);
                    8'h08: response_data <= counter[0][0];
                    8'h09: response_data <= counter[0][1];
                    8'h0A: response_data <= counter[0][2];
                    8'h0B: response_data <= counter[0][3];
                    8'h0C: response_data <= counter[1][0];
                    8'h0D: response_data <= counter[1][1];
                    8'h0E: response_data <= counter[1][2];
                    8'h0F: response_data <= counter[1][3];
                    8'h10: response_data <= {16'd0, state_tiles[0], 5'd0, state_vc[0], state_open[0]};
                    8'h11: response_data <= {16'd0, state_tiles[1], 5'd0, state_vc[1], state_open[1]};
                    default: response_data <= 32'd0;
                endcase
            end
        end
    end

endmodule
