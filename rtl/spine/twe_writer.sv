// Address and AXI write unit for two partitions and their four ports. Each
// partition has a receive FIFO and an address unit, each port a header
// collector, and one manager drives the AXI port. Local port n is global port
// 4 * MANAGER + n, and partition a owns local ports 2a and 2a + 1.
module twe_writer #(
    parameter int MANAGER      = 0,
    parameter int SOUTH_STAGES = 2,
    parameter int NORTH_STAGES = 1
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic [1:0]           part_tile_valid,
    input  logic [1:0][1:0]      part_tile_kind,
    input  logic [1:0]           part_tile_port,
    input  logic [1:0][1:0]      part_tile_vc,
    input  logic [1:0][2:0]      part_tile_beats,
    input  logic [1:0][27:0]     part_tile_mode,
    input  logic [1:0]           part_tile_broken,
    input  logic [1:0]           part_beat_valid,
    input  logic [1:0][255:0]    part_beat_data,
    output logic [1:0]           part_tile_credit,
    output logic [1:0]           part_beat_credit,

    input  logic                 commit_valid,
    input  logic [4:0]           commit_context,
    input  logic [39:5]          commit_payload_base,
    input  logic [31:5]          commit_payload_size,
    input  logic [39:5]          commit_header_base,
    input  logic [19:0]          commit_header_size,
    output logic [1:0][7:0]      commit_pending,

    output logic [3:0][31:0]     frames,
    output logic [3:0][5:0]      port_status,
    output logic [3:0][31:0]     tiles_dropped,
    output logic [31:0]          axi_errors,
    output logic [6:0]           axi_outstanding,

    output logic                 axi_awvalid,
    input  logic                 axi_awready,
    output logic [3:0]           axi_awid,
    output logic [39:0]          axi_awaddr,
    output logic [7:0]           axi_awlen,
    output logic [2:0]           axi_awsize,
    output logic [1:0]           axi_awburst,
    output logic                 axi_wvalid,
    input  logic                 axi_wready,
    output logic [255:0]         axi_wdata,
    output logic [31:0]          axi_wstrb,
    output logic                 axi_wlast,
    input  logic                 axi_bvalid,
    output logic                 axi_bready,
    input  logic [3:0]           axi_bid,
    input  logic [1:0]           axi_bresp
);

    // Per partition

    logic [1:0]            head_valid;
    logic [1:0][1:0]       head_kind;
    logic [1:0]            head_port;
    logic [1:0][1:0]       head_vc;
    logic [1:0][2:0]       head_beats;
    logic [1:0][27:0]      head_mode;
    logic [1:0]            head_broken;
    logic [1:0]            head_pop;
    logic [1:0]            beat_ready;
    logic [1:0][255:0]     beat_head;
    logic [1:0]            beat_pop;

    logic [1:0]            request_valid;
    logic [1:0]            request_discard;
    logic [1:0][39:5]      request_address;
    logic [1:0][2:0]       request_beats;
    logic [1:0]            request_port;
    logic [1:0]            request_taken;

    logic [1:0][1:0]       entry_write;
    logic [1:0][2:0]       entry_slot;
    logic [1:0][31:0]      entry_data;
    logic [1:0][1:0]       collector_lock;
    logic [1:0][2:0]       lock_count;
    logic [1:0][1:0]       frame_ready;
    logic [1:0][1:0]       completion_push;
    logic [1:0][7:0]       completion_target;
    logic [1:0][4:0]       completion_status;
    logic [1:0]            drop_valid;
    logic [1:0]            drop_port;
    logic [1:0][9:0]       drop_rows;
    logic [1:0][7:0]       drop_tiles;
    logic [1:0][7:0]       drop_skipped;

    // Per port

    logic [3:0]            collector_locked;
    logic [3:0]            collector_waiting;
    logic [3:0][39:5]      header_address;
    logic [3:0][255:0]     header_data;
    logic [3:0][31:0]      header_strobe;
    logic [3:0]            header_address_sent;
    logic [3:0]            header_data_sent;
    logic [3:0]            port_push;
    logic [3:0][7:0]       port_target;
    logic [3:0][4:0]       port_completion;
    logic [3:0]            port_full;

    logic                  response_valid;
    logic [1:0]            response_port;
    logic                  response_error;
    logic                  address_idle;

    for (genvar a = 0; a < 2; a++) begin : g_partition
        twe_receive_fifo u_fifo (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .tile_valid  (part_tile_valid[a]),
            .tile_kind   (part_tile_kind[a]),
            .tile_port   (part_tile_port[a]),
            .tile_vc     (part_tile_vc[a]),
            .tile_beats  (part_tile_beats[a]),
            .tile_mode   (part_tile_mode[a]),
            .tile_broken (part_tile_broken[a]),
            .beat_valid  (part_beat_valid[a]),
            .beat_data   (part_beat_data[a]),
            .head_valid  (head_valid[a]),
            .head_kind   (head_kind[a]),
            .head_port   (head_port[a]),
            .head_vc     (head_vc[a]),
            .head_beats  (head_beats[a]),
            .head_mode   (head_mode[a]),
            .head_broken (head_broken[a]),
            .head_pop    (head_pop[a]),
            .beat_ready  (beat_ready[a]),
            .beat_head   (beat_head[a]),
            .beat_pop    (beat_pop[a]),
            .tile_credit (part_tile_credit[a]),
            .beat_credit (part_beat_credit[a])
        );

        twe_address_unit #(
            .MANAGER   (MANAGER),
            .PARTITION (a)
        ) u_address (
            .clk                 (clk),
            .rst_n               (rst_n),
            .scan_en             (scan_en),
            .commit_valid        (commit_valid),
            .commit_context      (commit_context),
            .commit_payload_base (commit_payload_base),
            .commit_payload_size (commit_payload_size),
            .commit_header_base  (commit_header_base),
            .commit_header_size  (commit_header_size),
            .commit_pending      (commit_pending[a]),
            .head_valid          (head_valid[a]),
            .head_kind           (head_kind[a]),
            .head_port           (head_port[a]),
            .head_vc             (head_vc[a]),
            .head_beats          (head_beats[a]),
            .head_mode           (head_mode[a]),
            .head_broken         (head_broken[a]),
            .head_pop            (head_pop[a]),
            .request_valid       (request_valid[a]),
            .request_discard     (request_discard[a]),
            .request_address     (request_address[a]),
            .request_beats       (request_beats[a]),
            .request_port        (request_port[a]),
            .request_taken       (request_taken[a]),
            .entry_write         (entry_write[a]),
            .entry_slot          (entry_slot[a]),
            .entry_data          (entry_data[a]),
            .collector_lock      (collector_lock[a]),
            .lock_count          (lock_count[a]),
            .collector_locked    (collector_locked[2*a +: 2]),
            .collector_waiting   (collector_waiting[2*a +: 2]),
            .header_address      (header_address[2*a +: 2]),
            .completion_push     (completion_push[a]),
            .completion_target   (completion_target[a]),
            .completion_status   (completion_status[a]),
            .completion_full     (port_full[2*a +: 2]),
            .drop_valid          (drop_valid[a]),
            .drop_port           (drop_port[a]),
            .drop_rows           (drop_rows[a]),
            .drop_tiles          (drop_tiles[a]),
            .drop_skipped        (drop_skipped[a]),
            .frame_ready         (frame_ready[a])
        );

        for (genvar i = 0; i < 2; i++) begin : g_port
            localparam int N = 2 * a + i;

            twe_header_collector u_collector (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .write        (entry_write[a][i]),
                .slot         (entry_slot[a]),
                .entry        (entry_data[a]),
                .lock         (collector_lock[a][i]),
                .lock_count   (lock_count[a]),
                .address_sent (header_address_sent[N]),
                .data_sent    (header_data_sent[N]),
                .locked       (collector_locked[N]),
                .waiting      (collector_waiting[N]),
                .data         (header_data[N]),
                .strobe       (header_strobe[N])
            );

            assign port_push[N]       = completion_push[a][i];
            assign port_target[N]     = completion_target[a];
            assign port_completion[N] = completion_status[a];
        end
    end

    twe_axi_manager #(
        .MANAGER (MANAGER)
    ) u_manager (
        .clk                 (clk),
        .rst_n               (rst_n),
        .request_valid       (request_valid),
        .request_discard     (request_discard),
        .request_address     (request_address),
        .request_beats       (request_beats),
        .request_port        (request_port),
        .request_taken       (request_taken),
        .header_waiting      (collector_waiting),
        .header_address      (header_address),
        .header_data         (header_data),
        .header_strobe       (header_strobe),
        .header_address_sent (header_address_sent),
        .header_data_sent    (header_data_sent),
        .beat_ready          (beat_ready),
        .beat_head           (beat_head),
        .beat_pop            (beat_pop),
        .response_valid      (response_valid),
        .response_port       (response_port),
        .response_error      (response_error),
        .axi_errors          (axi_errors),
        .axi_outstanding     (axi_outstanding),
        .address_idle        (address_idle),
        .axi_awvalid         (axi_awvalid),
        .axi_awready         (axi_awready),
        .axi_awid            (axi_awid),
        .axi_awaddr          (axi_awaddr),
        .axi_awlen           (axi_awlen),
        .axi_awsize          (axi_awsize),
        .axi_awburst         (axi_awburst),
        .axi_wvalid          (axi_wvalid),
        .axi_wready          (axi_wready),
        .axi_wdata           (axi_wdata),
        .axi_wstrb           (axi_wstrb),
        .axi_wlast           (axi_wlast),
        .axi_bvalid          (axi_bvalid),
        .axi_bready          (axi_bready),
        .axi_bid             (axi_bid),
        .axi_bresp           (axi_bresp)
    );

    twe_frame_tracker u_tracker (
        .clk               (clk),
        .rst_n             (rst_n),
        .completion_push   (port_push),
        .completion_target (port_target),
        .completion_status (port_completion),
        .completion_full   (port_full),
        .drop_valid        (drop_valid),
        .drop_port         (drop_port),
        .drop_rows         (drop_rows),
        .drop_tiles        (drop_tiles),
        .drop_skipped      (drop_skipped),
        .response_valid    (response_valid),
        .response_port     (response_port),
        .response_error    (response_error),
        .frames            (frames),
        .port_status       (port_status),
        .tiles_dropped     (tiles_dropped)
    );

    // Six-cycle round trip

    // A payload tile that reaches an idle writer, with no descriptor from the
    // other partition in that cycle or the next, must have its address on the
    // AXI port within six cycles of leaving its partition. The window counts
    // from the writer's input, so the boundary stages are taken off. The check
    // uses $past alone, because not every simulator takes delay ranges.
    logic writer_idle;

    assign writer_idle = head_valid == '0 && request_valid == '0
                      && collector_locked == '0 && address_idle;

    for (genvar a = 0; a < 2; a++) begin : g_round_trip
        localparam int WINDOW = 6 - (a == 0 ? SOUTH_STAGES : NORTH_STAGES);

        logic arrival;

        assign arrival = rst_n && writer_idle
                      && part_tile_valid[a] && part_tile_kind[a] == 2'd0
                      && part_tile_beats[a] != 3'd0
                      && frame_ready[a][part_tile_port[a]]
                      && !part_tile_valid[1 - a];

        assert property (@(posedge clk) disable iff (!rst_n)
            ($past(arrival, WINDOW) && !$past(part_tile_valid[1 - a], WINDOW - 1))
            |-> (axi_awvalid
                 || $past(axi_awvalid, 1)
                 || $past(axi_awvalid, 2)
                 || $past(axi_awvalid, 3)
                 || (WINDOW > 4 && $past(axi_awvalid, 4))
                 || (WINDOW > 5 && $past(axi_awvalid, 5))));
    end

endmodule
