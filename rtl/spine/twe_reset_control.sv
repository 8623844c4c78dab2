// Core reset synchronizer and the registered copies of it that the spine and
// the partitions use, with separate copies for the command unit, each writer
// and the pixel FIFOs to split the fanout. Partition resets get one flop next to the pin and, for
// the south partitions, one more halfway up the spine. The pixel FIFOs leave
// reset two cycles after the spine logic, so that their abort pulse reaches
// every partition after the partition itself has left reset.
module twe_reset_control (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_mode,
    output logic       port_rst_n,
    output logic       core_rst_n,
    output logic       command_rst_n,
    output logic [1:0] writer_rst_n,
    output logic       fifo_core_rst_n,
    output logic       fifo_rst_n,
    output logic [3:0] partition_rst_n
);

    logic       sync_rst_n;
    logic [1:0] fifo_delay;
    logic [1:0] south_stage;

    twe_reset_sync u_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (sync_rst_n)
    );

    // Handshake pins drop as soon as rst_n does, ahead of the registered copies.
    assign port_rst_n = sync_rst_n;

    // The pixel FIFOs take their core reset from a copy too, so that rst_n
    // itself stays at the north end with the handshake pins it drops.
    always_ff @(posedge clk) begin
        core_rst_n      <= sync_rst_n;
        command_rst_n   <= sync_rst_n;
        writer_rst_n    <= {2{sync_rst_n}};
        fifo_core_rst_n <= sync_rst_n;
    end

    // FIFO read sides
    always_ff @(posedge clk) begin
        fifo_delay <= {fifo_delay[0], core_rst_n};
    end

    assign fifo_rst_n = fifo_delay[1];

    // Partition pins, south ones through a mid stage
    always_ff @(posedge clk) begin
        south_stage        <= {2{core_rst_n}};
        partition_rst_n[0] <= south_stage[0];
        partition_rst_n[1] <= core_rst_n;
        partition_rst_n[2] <= south_stage[1];
        partition_rst_n[3] <= core_rst_n;
    end

endmodule
