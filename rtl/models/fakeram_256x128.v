// Simulation model of the strip buffer macro, with the pins of its Liberty view.
// A write replaces the word. The array starts unknown, and read data is
// unknown after a write cycle because the macro's view gives no value for it.
module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output reg  [127:0] rd_out
);

    reg [127:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
            rd_out <= {128{1'bx}};
        end else if (ce_in) begin
            rd_out <= mem[addr_in];
        end
    end

endmodule
