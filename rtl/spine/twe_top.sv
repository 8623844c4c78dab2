// Top level of the write engine: the spine with its pixel FIFOs, reset and
// test control, command unit, two write managers and the boundary stages
// around four hardened partitions. Data flows from the pixel pins at the
// south end through the partitions to the managers at the north end.
module twe_top (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         pix0_clk,
    input  logic         pix0_rst_n,
    input  logic         pix0_valid,
    input  logic [63:0]  pix0_data,
    input  logic         pix0_line_start,
    input  logic         pix0_line_end,
    input  logic         pix0_frame_start,
    input  logic         pix0_frame_end,
    input  logic [1:0]   pix0_vc,

    input  logic         pix1_clk,
    input  logic         pix1_rst_n,
    input  logic         pix1_valid,
    input  logic [63:0]  pix1_data,
    input  logic         pix1_line_start,
    input  logic         pix1_line_end,
    input  logic         pix1_frame_start,
    input  logic         pix1_frame_end,
    input  logic [1:0]   pix1_vc,

    input  logic         pix2_clk,
    input  logic         pix2_rst_n,
    input  logic         pix2_valid,
    input  logic [63:0]  pix2_data,
    input  logic         pix2_line_start,
    input  logic         pix2_line_end,
    input  logic         pix2_frame_start,
    input  logic         pix2_frame_end,
    input  logic [1:0]   pix2_vc,

    input  logic         pix3_clk,
    input  logic         pix3_rst_n,
    input  logic         pix3_valid,
    input  logic [63:0]  pix3_data,
    input  logic         pix3_line_start,
    input  logic         pix3_line_end,
    input  logic         pix3_frame_start,
    input  logic         pix3_frame_end,
    input  logic [1:0]   pix3_vc,

    input  logic         pix4_clk,
    input  logic         pix4_rst_n,
    input  logic         pix4_valid,
    input  logic [63:0]  pix4_data,
    input  logic         pix4_line_start,
    input  logic         pix4_line_end,
    input  logic         pix4_frame_start,
    input  logic         pix4_frame_end,
    input  logic [1:0]   pix4_vc,

    input  logic         pix5_clk,
    input  logic         pix5_rst_n,
    input  logic         pix5_valid,
    input  logic [63:0]  pix5_data,
    input  logic         pix5_line_start,
    input  logic         pix5_line_end,
    input  logic         pix5_frame_start,
    input  logic         pix5_frame_end,
    input  logic [1:0]   pix5_vc,

    input  logic         pix6_clk,
    input  logic         pix6_rst_n,
    input  logic         pix6_valid,
    input  logic [63:0]  pix6_data,
    input  logic         pix6_line_start,
    input  logic         pix6_line_end,
    input  logic         pix6_frame_start,
    input  logic         pix6_frame_end,
    input  logic [1:0]   pix6_vc,

    input  logic         pix7_clk,
    input  logic         pix7_rst_n,
    input  logic         pix7_valid,
    input  logic [63:0]  pix7_data,
    input  logic         pix7_line_start,
    input  logic         pix7_line_end,
    input  logic         pix7_frame_start,
    input  logic         pix7_frame_end,
    input  logic [1:0]   pix7_vc,

    output logic         axi0_awvalid,
    input  logic         axi0_awready,
    output logic [3:0]   axi0_awid,
    output logic [39:0]  axi0_awaddr,
    output logic [7:0]   axi0_awlen,
    output logic [2:0]   axi0_awsize,
    output logic [1:0]   axi0_awburst,
    output logic         axi0_wvalid,
    input  logic         axi0_wready,
    output logic [255:0] axi0_wdata,
    output logic [31:0]  axi0_wstrb,
    output logic         axi0_wlast,
    input  logic         axi0_bvalid,
    output logic         axi0_bready,
    input  logic [3:0]   axi0_bid,
    input  logic [1:0]   axi0_bresp,

    output logic         axi1_awvalid,
    input  logic         axi1_awready,
    output logic [3:0]   axi1_awid,
    output logic [39:0]  axi1_awaddr,
    output logic [7:0]   axi1_awlen,
    output logic [2:0]   axi1_awsize,
    output logic [1:0]   axi1_awburst,
    output logic         axi1_wvalid,
    input  logic         axi1_wready,
    output logic [255:0] axi1_wdata,
    output logic [31:0]  axi1_wstrb,
    output logic         axi1_wlast,
    input  logic         axi1_bvalid,
    output logic         axi1_bready,
    input  logic [3:0]   axi1_bid,
    input  logic [1:0]   axi1_bresp,

    input  logic         cmd_valid,
    output logic         cmd_ready,
    input  logic [31:0]  cmd_data,
    output logic         rsp_valid,
    input  logic         rsp_ready,
    output logic [31:0]  rsp_data,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [43:0]  scan_in,
    output logic [43:0]  scan_out
);

    // Encoder lanes of the partition. The partition is hardened with its
    // default parameters, so this must track the default of twe_partition.
    localparam int PARTITION_LANES = 8;

    // Reset control
    logic       port_rst_n;
    logic       core_rst_n;
    logic       command_rst_n;
    logic [1:0] writer_rst_n;
    logic       fifo_core_rst_n;
    logic       fifo_rst_n;
    logic [3:0] partition_rst_n;

    twe_reset_control u_reset_control (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .port_rst_n      (port_rst_n),
        .core_rst_n      (core_rst_n),
        .command_rst_n   (command_rst_n),
        .writer_rst_n    (writer_rst_n),
        .fifo_core_rst_n (fifo_core_rst_n),
        .fifo_rst_n      (fifo_rst_n),
        .partition_rst_n (partition_rst_n)
    );

    // Pixel pins
    logic [7:0]       pixel_clk;
    logic [7:0]       pixel_rst_n;
    logic [7:0]       pixel_valid;
    logic [7:0][69:0] pixel_word;

    assign pixel_clk   = {pix7_clk, pix6_clk, pix5_clk, pix4_clk, pix3_clk, pix2_clk, pix1_clk, pix0_clk};
    assign pixel_rst_n = {pix7_rst_n, pix6_rst_n, pix5_rst_n, pix4_rst_n, pix3_rst_n, pix2_rst_n, pix1_rst_n, pix0_rst_n};
    assign pixel_valid = {pix7_valid, pix6_valid, pix5_valid, pix4_valid, pix3_valid, pix2_valid, pix1_valid, pix0_valid};

    assign pixel_word[0] = {pix0_vc, pix0_frame_end, pix0_frame_start, pix0_line_end, pix0_line_start, pix0_data};
    assign pixel_word[1] = {pix1_vc, pix1_frame_end, pix1_frame_start, pix1_line_end, pix1_line_start, pix1_data};
    assign pixel_word[2] = {pix2_vc, pix2_frame_end, pix2_frame_start, pix2_line_end, pix2_line_start, pix2_data};
    assign pixel_word[3] = {pix3_vc, pix3_frame_end, pix3_frame_start, pix3_line_end, pix3_line_start, pix3_data};
    assign pixel_word[4] = {pix4_vc, pix4_frame_end, pix4_frame_start, pix4_line_end, pix4_line_start, pix4_data};
    assign pixel_word[5] = {pix5_vc, pix5_frame_end, pix5_frame_start, pix5_line_end, pix5_line_start, pix5_data};
    assign pixel_word[6] = {pix6_vc, pix6_frame_end, pix6_frame_start, pix6_line_end, pix6_line_start, pix6_data};
    assign pixel_word[7] = {pix7_vc, pix7_frame_end, pix7_frame_start, pix7_line_end, pix7_line_start, pix7_data};

    // Pixel FIFOs and the in_ buses. The FIFOs sit at the south end, so the
    // north partitions' inputs take one more stage on the way up.
    logic [7:0]       in_valid;
    logic [7:0]       in_abort;
    logic [7:0][69:0] in_word;

    for (genvar n = 0; n < 8; n++) begin : g_port
        logic        fifo_valid;
        logic        fifo_abort;
        logic [69:0] fifo_word;
        logic [1:0]  near_control;
        logic [69:0] near_word;

        twe_pixel_fifo u_fifo (
            .pixel_clk   (pixel_clk[n]),
            .pixel_rst_n (pixel_rst_n[n]),
            .pixel_valid (pixel_valid[n]),
            .pixel_word  (pixel_word[n]),
            .clk         (clk),
            .rst_n       (fifo_core_rst_n),
            .fifo_rst_n  (fifo_rst_n),
            .scan_en     (scan_en),
            .test_mode   (test_mode),
            .out_valid   (fifo_valid),
            .out_abort   (fifo_abort),
            .out_word    (fifo_word)
        );

        if ((n / 2) % 2 == 1) begin : g_north
            twe_register_stage #(
                .WIDTH (2),
                .RESET (1'b1)
            ) u_mid_control (
                .clk     (clk),
                .rst_n   (core_rst_n),
                .scan_en (scan_en),
                .enable  (1'b1),
                .d       ({fifo_abort, fifo_valid}),
                .q       (near_control)
            );

            twe_register_stage #(
                .WIDTH (70),
                .GATED (1'b1)
            ) u_mid_word (
                .clk     (clk),
                .rst_n   (core_rst_n),
                .scan_en (scan_en),
                .enable  (fifo_valid),
                .d       (fifo_word),
                .q       (near_word)
            );
        end else begin : g_south
            assign near_control = {fifo_abort, fifo_valid};
            assign near_word    = fifo_word;
        end

        twe_register_stage #(
            .WIDTH (2),
            .RESET (1'b1)
        ) u_pin_control (
            .clk     (clk),
            .rst_n   (core_rst_n),
            .scan_en (scan_en),
            .enable  (1'b1),
            .d       (near_control),
            .q       ({in_abort[n], in_valid[n]})
        );

        twe_register_stage #(
            .WIDTH (70),
            .GATED (1'b1)
        ) u_pin_word (
            .clk     (clk),
            .rst_n   (core_rst_n),
            .scan_en (scan_en),
            .enable  (near_control[0]),
            .d       (near_word),
            .q       (in_word[n])
        );
    end

    // Partition outputs and the command unit's register bus
    logic [3:0]        tile_valid;
    logic [3:0][36:0]  tile_fields;
    logic [3:0]        tile_credit;
    logic [3:0]        beat_valid;
    logic [3:0][255:0] beat_data;
    logic [3:0]        beat_credit;
    logic [3:0]        reg_valid;
    logic [40:0]       reg_request;
    logic [3:0]        part_reg_valid;
    logic [3:0][40:0]  part_reg_request;
    logic [3:0]        part_reg_rvalid;
    logic [3:0][31:0]  part_reg_rdata;
    logic [3:0]        reg_rvalid;
    logic [3:0][31:0]  reg_rdata;
    logic [3:0][7:0]   partition_scan_out;

    // Writer side of the boundary, index 2m + a for writer m
    logic [3:0]        writer_tile_valid;
    logic [3:0][36:0]  writer_tile_fields;
    logic [3:0]        writer_beat_valid;
    logic [3:0][255:0] writer_beat_data;
    logic [3:0]        writer_tile_credit;
    logic [3:0]        writer_beat_credit;

    // Boundary stages. Every partition pin has a spine flop next to it. The
    // south partitions are far from the managers and the command unit, so
    // their buses take one more stage halfway along the spine.
    for (genvar k = 0; k < 4; k++) begin : g_partition
        logic         tile_pin_valid;
        logic [36:0]  tile_pin_fields;
        logic         beat_pin_valid;
        logic [255:0] beat_pin_data;
        logic [1:0]   credit_near;
        logic         request_near_valid;
        logic [40:0]  request_near;
        logic         response_pin_valid;
        logic [31:0]  response_pin_data;

        twe_register_stage #(
            .WIDTH (1),
            .RESET (1'b1)
        ) u_tile_pin_valid (
            .clk     (clk),
            .rst_n   (core_rst_n),
            .scan_en (scan_en),
            .enable  (1'b1),
            .d       (tile_valid[k]),
            .q       (tile_pin_valid)
        );

        twe_register_stage #(
            .WIDTH (37),
            .GATED (1'b1)
        ) u_tile_pin_fields (
            .clk     (clk),
            .rst_n   (core_rst_n),
            .scan_en (scan_en),
            .enable  (tile_valid[k]),
            .d       (tile_fields[k]),
            .q       (tile_pin_fields)
        );

        twe_register_stage #(
            .WIDTH (1),
            .RESET (1'b1)
        ) u_beat_pin_valid (
            .clk     (clk),
            .rst_n   (core_rst_n),
            .scan_en (scan_en),
            .enable  (1'b1),
            .d       (beat_valid[k]),
            .q       (beat_pin_valid)
        );

        twe_register_stage #(
            .WIDTH (256),
            .GATED (1'b1)
        ) u_beat_pin_data (
            .clk     (clk),
            .rst_n   (core_rst_n),
            .scan_en (scan_en),
            .enable  (beat_valid[k]),
            .d       (beat_data[k]),
            .q       (beat_pin_data)
        );

        twe_register_stage #(
            .WIDTH (2),
            .RESET (1'b1)
        ) u_credit_pin (
            .clk     (clk),
            .rst_n   (core_rst_n),
            .scan_en (scan_en),
            .enable  (1'b1),
            .d       (credit_near),
            .q       ({beat_credit[k], tile_credit[k]})
        );

        twe_register_stage #(
            .WIDTH (1),
            .RESET (1'b1)
        ) u_request_pin_valid (
            .clk     (clk),
            .rst_n   (core_rst_n),
            .scan_en (scan_en),
            .enable  (1'b1),
            .d       (request_near_valid),
            .q       (part_reg_valid[k])
        );

        twe_register_stage #(
            .WIDTH (41),
            .GATED (1'b1)
        ) u_request_pin (
            .clk     (clk),
            .rst_n   (core_rst_n),
            .scan_en (scan_en),
            .enable  (request_near_valid),
            .d       (request_near),
            .q       (part_reg_request[k])
        );

        twe_register_stage #(
            .WIDTH (1),
            .RESET (1'b1)
        ) u_response_pin_valid (
            .clk     (clk),
            .rst_n   (core_rst_n),
            .scan_en (scan_en),
            .enable  (1'b1),
            .d       (part_reg_rvalid[k]),
            .q       (response_pin_valid)
        );

        twe_register_stage #(
            .WIDTH (32),
            .GATED (1'b1)
        ) u_response_pin (
            .clk     (clk),
            .rst_n   (core_rst_n),
            .scan_en (scan_en),
            .enable  (part_reg_rvalid[k]),
            .d       (part_reg_rdata[k]),
            .q       (response_pin_data)
        );

        if (k % 2 == 0) begin : g_south
            twe_register_stage #(
                .WIDTH (1),
                .RESET (1'b1)
            ) u_tile_mid_valid (
                .clk     (clk),
                .rst_n   (core_rst_n),
                .scan_en (scan_en),
                .enable  (1'b1),
                .d       (tile_pin_valid),
                .q       (writer_tile_valid[k])
            );

            twe_register_stage #(
                .WIDTH (37),
                .GATED (1'b1)
            ) u_tile_mid_fields (
                .clk     (clk),
                .rst_n   (core_rst_n),
                .scan_en (scan_en),
                .enable  (tile_pin_valid),
                .d       (tile_pin_fields),
                .q       (writer_tile_fields[k])
            );

            twe_register_stage #(
                .WIDTH (1),
                .RESET (1'b1)
            ) u_beat_mid_valid (
                .clk     (clk),
                .rst_n   (core_rst_n),
                .scan_en (scan_en),
                .enable  (1'b1),
                .d       (beat_pin_valid),
                .q       (writer_beat_valid[k])
            );

            twe_register_stage #(
                .WIDTH (256),
                .GATED (1'b1)
            ) u_beat_mid_data (
                .clk     (clk),
                .rst_n   (core_rst_n),
                .scan_en (scan_en),
                .enable  (beat_pin_valid),
                .d       (beat_pin_data),
                .q       (writer_beat_data[k])
            );

            twe_register_stage #(
                .WIDTH (2),
                .RESET (1'b1)
            ) u_credit_mid (
                .clk     (clk),
                .rst_n   (core_rst_n),
                .scan_en (scan_en),
                .enable  (1'b1),
                .d       ({writer_beat_credit[k], writer_tile_credit[k]}),
                .q       (credit_near)
            );

            twe_register_stage #(
                .WIDTH (1),
                .RESET (1'b1)
            ) u_request_mid_valid (
                .clk     (clk),
                .rst_n   (core_rst_n),
                .scan_en (scan_en),
                .enable  (1'b1),
                .d       (reg_valid[k]),
                .q       (request_near_valid)
            );

            twe_register_stage #(
                .WIDTH (41),
                .GATED (1'b1)
            ) u_request_mid (
                .clk     (clk),
                .rst_n   (core_rst_n),
                .scan_en (scan_en),
                .enable  (reg_valid[k]),
                .d       (reg_request),
                .q       (request_near)
            );

            twe_register_stage #(
                .WIDTH (1),
                .RESET (1'b1)
            ) u_response_mid_valid (
                .clk     (clk),
                .rst_n   (core_rst_n),
                .scan_en (scan_en),
                .enable  (1'b1),
                .d       (response_pin_valid),
                .q       (reg_rvalid[k])
            );

            twe_register_stage #(
                .WIDTH (32),
                .GATED (1'b1)
            ) u_response_mid (
                .clk     (clk),
                .rst_n   (core_rst_n),
                .scan_en (scan_en),
                .enable  (response_pin_valid),
                .d       (response_pin_data),
                .q       (reg_rdata[k])
            );
        end else begin : g_north
            assign writer_tile_valid[k]  = tile_pin_valid;
            assign writer_tile_fields[k] = tile_pin_fields;
            assign writer_beat_valid[k]  = beat_pin_valid;
            assign writer_beat_data[k]   = beat_pin_data;
            assign credit_near           = {writer_beat_credit[k], writer_tile_credit[k]};
            assign request_near_valid    = reg_valid[k];
            assign request_near          = reg_request;
            assign reg_rvalid[k]         = response_pin_valid;
            assign reg_rdata[k]          = response_pin_data;
        end
    end

    // Descriptor fields toward the writers
    logic [3:0][1:0]  writer_tile_kind;
    logic [3:0]       writer_tile_port;
    logic [3:0][1:0]  writer_tile_vc;
    logic [3:0][2:0]  writer_tile_beats;
    logic [3:0][27:0] writer_tile_mode;
    logic [3:0]       writer_tile_broken;

    for (genvar k = 0; k < 4; k++) begin : g_fields
        assign {writer_tile_broken[k], writer_tile_mode[k], writer_tile_beats[k], writer_tile_vc[k], writer_tile_port[k], writer_tile_kind[k]} = writer_tile_fields[k];
    end

    twe_partition u_partition0 (
        .clk             (clk),
        .rst_n           (partition_rst_n[0]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[19:12]),
        .scan_out        (partition_scan_out[0]),

        .in0_valid       (in_valid[0]),
        .in0_data        (in_word[0][63:0]),
        .in0_line_start  (in_word[0][64]),
        .in0_line_end    (in_word[0][65]),
        .in0_frame_start (in_word[0][66]),
        .in0_frame_end   (in_word[0][67]),
        .in0_vc          (in_word[0][69:68]),
        .in0_abort       (in_abort[0]),

        .in1_valid       (in_valid[1]),
        .in1_data        (in_word[1][63:0]),
        .in1_line_start  (in_word[1][64]),
        .in1_line_end    (in_word[1][65]),
        .in1_frame_start (in_word[1][66]),
        .in1_frame_end   (in_word[1][67]),
        .in1_vc          (in_word[1][69:68]),
        .in1_abort       (in_abort[1]),

        .tile_valid      (tile_valid[0]),
        .tile_kind       (tile_fields[0][1:0]),
        .tile_port       (tile_fields[0][2]),
        .tile_vc         (tile_fields[0][4:3]),
        .tile_beats      (tile_fields[0][7:5]),
        .tile_mode       (tile_fields[0][35:8]),
        .tile_broken     (tile_fields[0][36]),
        .tile_credit     (tile_credit[0]),

        .beat_valid      (beat_valid[0]),
        .beat_data       (beat_data[0]),
        .beat_credit     (beat_credit[0]),

        .reg_valid       (part_reg_valid[0]),
        .reg_write       (part_reg_request[0][40]),
        .reg_addr        (part_reg_request[0][39:32]),
        .reg_wdata       (part_reg_request[0][31:0]),
        .reg_rvalid      (part_reg_rvalid[0]),
        .reg_rdata       (part_reg_rdata[0])
    );

    twe_partition u_partition1 (
        .clk             (clk),
        .rst_n           (partition_rst_n[1]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[27:20]),
        .scan_out        (partition_scan_out[1]),

        .in0_valid       (in_valid[2]),
        .in0_data        (in_word[2][63:0]),
        .in0_line_start  (in_word[2][64]),
        .in0_line_end    (in_word[2][65]),
        .in0_frame_start (in_word[2][66]),
        .in0_frame_end   (in_word[2][67]),
        .in0_vc          (in_word[2][69:68]),
        .in0_abort       (in_abort[2]),

        .in1_valid       (in_valid[3]),
        .in1_data        (in_word[3][63:0]),
        .in1_line_start  (in_word[3][64]),
        .in1_line_end    (in_word[3][65]),
        .in1_frame_start (in_word[3][66]),
        .in1_frame_end   (in_word[3][67]),
        .in1_vc          (in_word[3][69:68]),
        .in1_abort       (in_abort[3]),

        .tile_valid      (tile_valid[1]),
        .tile_kind       (tile_fields[1][1:0]),
        .tile_port       (tile_fields[1][2]),
        .tile_vc         (tile_fields[1][4:3]),
        .tile_beats      (tile_fields[1][7:5]),
        .tile_mode       (tile_fields[1][35:8]),
        .tile_broken     (tile_fields[1][36]),
        .tile_credit     (tile_credit[1]),

        .beat_valid      (beat_valid[1]),
        .beat_data       (beat_data[1]),
        .beat_credit     (beat_credit[1]),

        .reg_valid       (part_reg_valid[1]),
        .reg_write       (part_reg_request[1][40]),
        .reg_addr        (part_reg_request[1][39:32]),
        .reg_wdata       (part_reg_request[1][31:0]),
        .reg_rvalid      (part_reg_rvalid[1]),
        .reg_rdata       (part_reg_rdata[1])
    );

    twe_partition u_partition2 (
        .clk             (clk),
        .rst_n           (partition_rst_n[2]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[35:28]),
        .scan_out        (partition_scan_out[2]),

        .in0_valid       (in_valid[4]),
        .in0_data        (in_word[4][63:0]),
        .in0_line_start  (in_word[4][64]),
        .in0_line_end    (in_word[4][65]),
        .in0_frame_start (in_word[4][66]),
        .in0_frame_end   (in_word[4][67]),
        .in0_vc          (in_word[4][69:68]),
        .in0_abort       (in_abort[4]),

        .in1_valid       (in_valid[5]),
        .in1_data        (in_word[5][63:0]),
        .in1_line_start  (in_word[5][64]),
        .in1_line_end    (in_word[5][65]),
        .in1_frame_start (in_word[5][66]),
        .in1_frame_end   (in_word[5][67]),
        .in1_vc          (in_word[5][69:68]),
        .in1_abort       (in_abort[5]),

        .tile_valid      (tile_valid[2]),
        .tile_kind       (tile_fields[2][1:0]),
        .tile_port       (tile_fields[2][2]),
        .tile_vc         (tile_fields[2][4:3]),
        .tile_beats      (tile_fields[2][7:5]),
        .tile_mode       (tile_fields[2][35:8]),
        .tile_broken     (tile_fields[2][36]),
        .tile_credit     (tile_credit[2]),

        .beat_valid      (beat_valid[2]),
        .beat_data       (beat_data[2]),
        .beat_credit     (beat_credit[2]),

        .reg_valid       (part_reg_valid[2]),
        .reg_write       (part_reg_request[2][40]),
        .reg_addr        (part_reg_request[2][39:32]),
        .reg_wdata       (part_reg_request[2][31:0]),
        .reg_rvalid      (part_reg_rvalid[2]),
        .reg_rdata       (part_reg_rdata[2])
    );

    twe_partition u_partition3 (
        .clk             (clk),
        .rst_n           (partition_rst_n[3]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[43:36]),
        .scan_out        (partition_scan_out[3]),

        .in0_valid       (in_valid[6]),
        .in0_data        (in_word[6][63:0]),
        .in0_line_start  (in_word[6][64]),
        .in0_line_end    (in_word[6][65]),
        .in0_frame_start (in_word[6][66]),
        .in0_frame_end   (in_word[6][67]),
        .in0_vc          (in_word[6][69:68]),
        .in0_abort       (in_abort[6]),

        .in1_valid       (in_valid[7]),
        .in1_data        (in_word[7][63:0]),
        .in1_line_start  (in_word[7][64]),
        .in1_line_end    (in_word[7][65]),
        .in1_frame_start (in_word[7][66]),
        .in1_frame_end   (in_word[7][67]),
        .in1_vc          (in_word[7][69:68]),
        .in1_abort       (in_abort[7]),

        .tile_valid      (tile_valid[3]),
        .tile_kind       (tile_fields[3][1:0]),
        .tile_port       (tile_fields[3][2]),
        .tile_vc         (tile_fields[3][4:3]),
        .tile_beats      (tile_fields[3][7:5]),
        .tile_mode       (tile_fields[3][35:8]),
        .tile_broken     (tile_fields[3][36]),
        .tile_credit     (tile_credit[3]),

        .beat_valid      (beat_valid[3]),
        .beat_data       (beat_data[3]),
        .beat_credit     (beat_credit[3]),

        .reg_valid       (part_reg_valid[3]),
        .reg_write       (part_reg_request[3][40]),
        .reg_addr        (part_reg_request[3][39:32]),
        .reg_wdata       (part_reg_request[3][31:0]),
        .reg_rvalid      (part_reg_rvalid[3]),
        .reg_rdata       (part_reg_rdata[3])
    );

    // Scan chains 0 to 11 belong to the spine and are stitched in the layout
    assign scan_out[11:0]  = '0;
    assign scan_out[19:12] = partition_scan_out[0];
    assign scan_out[27:20] = partition_scan_out[1];
    assign scan_out[35:28] = partition_scan_out[2];
    assign scan_out[43:36] = partition_scan_out[3];

    // Command unit
    logic         commit_valid;
    logic [4:0]   commit_context;
    logic [39:5]  commit_payload_base;
    logic [31:5]  commit_payload_size;
    logic [39:5]  commit_header_base;
    logic [19:0]  commit_header_size;
    logic [31:0]  commit_pending;
    logic [7:0][31:0] status_frames;
    logic [7:0][5:0]  status_port;
    logic [7:0][31:0] status_tiles_dropped;
    logic [1:0][31:0] status_axi_errors;
    logic [1:0][6:0]  status_axi_outstanding;

    // Handshakes held low while the core is in reset
    logic command_ready;
    logic response_valid;
    logic manager0_awvalid;
    logic manager0_wvalid;
    logic manager0_bready;
    logic manager1_awvalid;
    logic manager1_wvalid;
    logic manager1_bready;

    assign cmd_ready    = command_ready & port_rst_n;
    assign rsp_valid    = response_valid & port_rst_n;
    assign axi0_awvalid = manager0_awvalid & port_rst_n;
    assign axi0_wvalid  = manager0_wvalid & port_rst_n;
    assign axi0_bready  = manager0_bready & port_rst_n;
    assign axi1_awvalid = manager1_awvalid & port_rst_n;
    assign axi1_wvalid  = manager1_wvalid & port_rst_n;
    assign axi1_bready  = manager1_bready & port_rst_n;

    twe_command #(
        .LANES (PARTITION_LANES)
    ) u_command (
        .clk                 (clk),
        .rst_n               (command_rst_n),
        .cmd_valid           (cmd_valid),
        .cmd_ready           (command_ready),
        .cmd_data            (cmd_data),
        .rsp_valid           (response_valid),
        .rsp_ready           (rsp_ready),
        .rsp_data            (rsp_data),
        .reg_valid           (reg_valid),
        .reg_write           (reg_request[40]),
        .reg_addr            (reg_request[39:32]),
        .reg_wdata           (reg_request[31:0]),
        .reg_rvalid          (reg_rvalid),
        .reg_rdata           (reg_rdata),
        .commit_valid        (commit_valid),
        .commit_context      (commit_context),
        .commit_payload_base (commit_payload_base),
        .commit_payload_size (commit_payload_size),
        .commit_header_base  (commit_header_base),
        .commit_header_size  (commit_header_size),
        .commit_pending      (commit_pending),
        .frames              (status_frames),
        .port_status         (status_port),
        .tiles_dropped       (status_tiles_dropped),
        .axi_errors          (status_axi_errors),
        .axi_outstanding     (status_axi_outstanding)
    );

    twe_writer #(
        .MANAGER      (0),
        .SOUTH_STAGES (2),
        .NORTH_STAGES (1)
    ) u_writer0 (
        .clk                 (clk),
        .rst_n               (writer_rst_n[0]),
        .scan_en             (scan_en),
        .part_tile_valid     (writer_tile_valid[1:0]),
        .part_tile_kind      (writer_tile_kind[1:0]),
        .part_tile_port      (writer_tile_port[1:0]),
        .part_tile_vc        (writer_tile_vc[1:0]),
        .part_tile_beats     (writer_tile_beats[1:0]),
        .part_tile_mode      (writer_tile_mode[1:0]),
        .part_tile_broken    (writer_tile_broken[1:0]),
        .part_beat_valid     (writer_beat_valid[1:0]),
        .part_beat_data      (writer_beat_data[1:0]),
        .part_tile_credit    (writer_tile_credit[1:0]),
        .part_beat_credit    (writer_beat_credit[1:0]),
        .commit_valid        (commit_valid),
        .commit_context      (commit_context),
        .commit_payload_base (commit_payload_base),
        .commit_payload_size (commit_payload_size),
        .commit_header_base  (commit_header_base),
        .commit_header_size  (commit_header_size),
        .commit_pending      (commit_pending[15:0]),
        .frames              (status_frames[3:0]),
        .port_status         (status_port[3:0]),
        .tiles_dropped       (status_tiles_dropped[3:0]),
        .axi_errors          (status_axi_errors[0]),
        .axi_outstanding     (status_axi_outstanding[0]),
        .axi_awvalid         (manager0_awvalid),
        .axi_awready         (axi0_awready),
        .axi_awid            (axi0_awid),
        .axi_awaddr          (axi0_awaddr),
        .axi_awlen           (axi0_awlen),
        .axi_awsize          (axi0_awsize),
        .axi_awburst         (axi0_awburst),
        .axi_wvalid          (manager0_wvalid),
        .axi_wready          (axi0_wready),
        .axi_wdata           (axi0_wdata),
        .axi_wstrb           (axi0_wstrb),
        .axi_wlast           (axi0_wlast),
        .axi_bvalid          (axi0_bvalid),
        .axi_bready          (manager0_bready),
        .axi_bid             (axi0_bid),
        .axi_bresp           (axi0_bresp)
    );

    twe_writer #(
        .MANAGER      (1),
        .SOUTH_STAGES (2),
        .NORTH_STAGES (1)
    ) u_writer1 (
        .clk                 (clk),
        .rst_n               (writer_rst_n[1]),
        .scan_en             (scan_en),
        .part_tile_valid     (writer_tile_valid[3:2]),
        .part_tile_kind      (writer_tile_kind[3:2]),
        .part_tile_port      (writer_tile_port[3:2]),
        .part_tile_vc        (writer_tile_vc[3:2]),
        .part_tile_beats     (writer_tile_beats[3:2]),
        .part_tile_mode      (writer_tile_mode[3:2]),
        .part_tile_broken    (writer_tile_broken[3:2]),
        .part_beat_valid     (writer_beat_valid[3:2]),
        .part_beat_data      (writer_beat_data[3:2]),
        .part_tile_credit    (writer_tile_credit[3:2]),
        .part_beat_credit    (writer_beat_credit[3:2]),
        .commit_valid        (commit_valid),
        .commit_context      (commit_context),
        .commit_payload_base (commit_payload_base),
        .commit_payload_size (commit_payload_size),
        .commit_header_base  (commit_header_base),
        .commit_header_size  (commit_header_size),
        .commit_pending      (commit_pending[31:16]),
        .frames              (status_frames[7:4]),
        .port_status         (status_port[7:4]),
        .tiles_dropped       (status_tiles_dropped[7:4]),
        .axi_errors          (status_axi_errors[1]),
        .axi_outstanding     (status_axi_outstanding[1]),
        .axi_awvalid         (manager1_awvalid),
        .axi_awready         (axi1_awready),
        .axi_awid            (axi1_awid),
        .axi_awaddr          (axi1_awaddr),
        .axi_awlen           (axi1_awlen),
        .axi_awsize          (axi1_awsize),
        .axi_awburst         (axi1_awburst),
        .axi_wvalid          (manager1_wvalid),
        .axi_wready          (axi1_wready),
        .axi_wdata           (axi1_wdata),
        .axi_wstrb           (axi1_wstrb),
        .axi_wlast           (axi1_wlast),
        .axi_bvalid          (axi1_bvalid),
        .axi_bready          (manager1_bready),
        .axi_bid             (axi1_bid),
        .axi_bresp           (axi1_bresp)
    );

endmodule
