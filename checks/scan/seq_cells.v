// Sequential cells of the platform for the scan simulation
// Every scan flop and clock gate can take its scan enable from the testbench
// instead of its SE pin, which gives the reference run of the capture check.
// The golden netlist's flops become golden_flop, which shifts on the
// testbench's scan enable and otherwise works as DFFHQN.

package scan_override;
    bit active = 1'b0;
    bit scan_enable = 1'b0;
endpackage

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    wire shift = scan_override::active ? scan_override::scan_enable : SE;

    always @(posedge CLK)
        QN <= ~(shift ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    wire shift = scan_override::active ? scan_override::scan_enable : SE;

    always @(posedge CLK)
        QN <= ~(shift ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    wire shift = scan_override::active ? scan_override::scan_enable : SE;

    always @(posedge CLK)
        QN <= ~(shift ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    wire shift = scan_override::active ? scan_override::scan_enable : SE;

    always @(posedge CLK)
        QN <= ~(shift ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(posedge CLK)
        QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(posedge CLK)
        QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
    output reg QN;
    input D, CLK;

    always @(posedge CLK)
        QN <= ~D;
endmodule

module golden_flop (QN, D, SI, CLK);
    output reg QN;
    input D, SI, CLK;

    always @(posedge CLK)
        QN <= ~(scan_override::scan_enable ? SI : D);
endmodule

// Set wins over reset, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
    output reg QN;
    input D, RESETN, SETN, CLK;

    always @(posedge CLK or negedge RESETN or negedge SETN)
        if (!SETN)
            QN <= 1'b0;
        else if (!RESETN)
            QN <= 1'b1;
        else
            QN <= ~D;
endmodule

// Latch open while CLK is low
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;

    wire test = scan_override::active ? scan_override::scan_enable : SE;
    reg open;

    always_latch
        if (!CLK)
            open = ENA | test;

    assign GCLK = CLK & open;
endmodule
