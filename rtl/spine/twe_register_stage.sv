// One pipeline register on a boundary or long spine bus.
module twe_register_stage #(
    parameter int WIDTH = 1,
    parameter bit RESET = 1'b0,
    parameter bit GATED = 1'b0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             enable,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    // A gated stage carries only data that its valid bit qualifies, so it
    // may load or hold freely while that bit is low.
    logic stage_clk;

    if (GATED) begin : g_gate
        twe_clock_gate u_gate (
            .clk       (clk),
            .enable    (enable),
            .scan_en   (scan_en),
            .gated_clk (stage_clk)
        );
    end else begin : g_plain
        assign stage_clk = clk;
    end

    always_ff @(posedge stage_clk) begin
        if (RESET && !rst_n) begin
            q <= '0;
        end else begin
            q <= d;
        end
    end

endmodule
