// Address unit of one partition. It keeps the contexts of the partition's two
// ports and, for each port, a copy of the context taken at frame start, shows
// which contexts hold a committed set that no frame has taken yet, and it
// takes one descriptor a cycle from the receive FIFO. A tile gets its payload
// address and its header entry, skipped rows give one missing entry a cycle,
// and a frame end flushes the header collector and hands the frame to the
// tracker. A tile that would pass a limit stops its frame, and we discard its
// beats and those of the frame's later tiles.
module twe_address_unit #(
    parameter int MANAGER   = 0,
    parameter int PARTITION = 0
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    input  logic            commit_valid,
    input  logic [4:0]      commit_context,
    input  logic [39:5]     commit_payload_base,
    input  logic [31:5]     commit_payload_size,
    input  logic [39:5]     commit_header_base,
    input  logic [19:0]     commit_header_size,
    output logic [7:0]      commit_pending,

    input  logic            head_valid,
    input  logic [1:0]      head_kind,
    input  logic            head_port,
    input  logic [1:0]      head_vc,
    input  logic [2:0]      head_beats,
    input  logic [27:0]     head_mode,
    input  logic            head_broken,
    output logic            head_pop,

    output logic            request_valid,
    output logic            request_discard,
    output logic [39:5]     request_address,
    output logic [2:0]      request_beats,
    output logic            request_port,
    input  logic            request_taken,

    output logic [1:0]      entry_write,
    output logic [2:0]      entry_slot,
    output logic [31:0]     entry_data,
    output logic [1:0]      collector_lock,
    output logic [2:0]      lock_count,
    input  logic [1:0]      collector_locked,
    input  logic [1:0]      collector_waiting,
    output logic [1:0][39:5] header_address,

    output logic [1:0]      completion_push,
    output logic [7:0]      completion_target,
    output logic [4:0]      completion_status,
    input  logic [1:0]      completion_full,
    output logic            drop_valid,
    output logic            drop_port,
    output logic [9:0]      drop_rows,
    output logic [7:0]      drop_tiles,
    output logic [7:0]      drop_skipped,

    output logic [1:0]      frame_ready
);

    localparam logic [31:0] MISSING = 32'h0FFF_FFFF;

    // Contexts, indexed {port, channel}

    logic [39:5] context_payload_base [8];
    logic [26:0] context_payload_size [8];
    logic [39:5] context_header_base  [8];
    logic [19:0] context_header_size  [8];
    logic [7:0]  context_loaded;
    logic        commit_here;

    assign commit_here = commit_valid
                      && commit_context[4] == 1'(MANAGER)
                      && commit_context[3] == 1'(PARTITION);

    for (genvar i = 0; i < 8; i++) begin : g_context
        logic        context_write;
        logic        context_clk;
        logic [39:5] payload_base;
        logic [26:0] payload_size;
        logic [39:5] header_base;
        logic [19:0] header_size;

        assign context_write = commit_here && commit_context[2:0] == 3'(i);

        twe_clock_gate u_gate (
            .clk       (clk),
            .enable    (context_write),
            .scan_en   (scan_en),
            .gated_clk (context_clk)
        );

        always_ff @(posedge context_clk) begin
            payload_base <= commit_payload_base;
            payload_size <= commit_payload_size;
            header_base  <= commit_header_base;
            header_size  <= commit_header_size;
        end

        assign context_payload_base[i] = payload_base;
        assign context_payload_size[i] = payload_size;
        assign context_header_base[i]  = header_base;
        assign context_header_size[i]  = header_size;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            context_loaded <= '0;
        end else if (commit_here) begin
            context_loaded[commit_context[2:0]] <= 1'b1;
        end
    end

    // A context never committed since reset gives a frame with no room, so
    // every tile of it is dropped and its unknown bases are never used.
    logic [2:0]  start_context;
    logic        start_loaded;
    logic [39:5] start_payload_base;
    logic [26:0] start_payload_size;
    logic [39:5] start_header_base;
    logic [19:0] start_header_size;

    assign start_context      = {head_port, head_vc};
    assign start_loaded       = context_loaded[start_context];
    assign start_payload_base = context_payload_base[start_context];
    assign start_payload_size = start_loaded ? context_payload_size[start_context] : '0;
    assign start_header_base  = context_header_base[start_context];
    assign start_header_size  = start_loaded ? context_header_size[start_context] : '0;

    // Descriptor fields

    logic       is_tile;
    logic       is_start;
    logic       is_skip;
    logic       is_end;
    logic [2:0] tile_beats;
    logic [7:0] row_tiles;
    logic [9:0] rows;
    logic       skip_empty;

    assign is_tile    = head_kind == 2'd0;
    assign is_start   = head_kind == 2'd1;
    assign is_skip    = head_kind == 2'd2;
    assign is_end     = head_kind == 2'd3;
    assign tile_beats = is_tile ? head_beats : 3'd0;
    assign row_tiles  = head_mode[7:0];
    assign rows       = head_mode[17:8];
    assign skip_empty = row_tiles == '0 || rows == '0;

    // Open frames

    logic [1:0]  frame_open;
    logic [1:0]  frame_stopped;
    logic [1:0]  payload_limit;
    logic [1:0]  header_limit;
    logic [1:0]  frame_vc [2];
    logic [39:5] payload_pointer [2];
    logic [26:0] payload_room [2];
    logic [19:0] header_room [2];
    logic [2:0]  header_slot [2];
    logic [7:0]  writes_created [2];

    logic [1:0]  payload_short;
    logic [1:0]  header_full;
    logic [1:0]  active;

    for (genvar i = 0; i < 2; i++) begin : g_check
        assign payload_short[i] = payload_room[i][26:3] == '0 && payload_room[i][2:0] < tile_beats;
        assign header_full[i]   = header_room[i] == '0;
        assign active[i]        = frame_open[i] && !frame_stopped[i];
        assign frame_ready[i]   = active[i] && payload_room[i][26:3] != '0 && !header_full[i];
    end

    logic        port_open;
    logic        port_stopped;
    logic        port_active;
    logic        port_short;
    logic        port_full;
    logic [2:0]  port_slot;
    logic [39:5] port_pointer;

    assign port_open    = frame_open[head_port];
    assign port_stopped = frame_stopped[head_port];
    assign port_active  = active[head_port];
    assign port_short   = payload_short[head_port];
    assign port_full    = header_full[head_port];
    assign port_slot    = header_slot[head_port];
    assign port_pointer = payload_pointer[head_port];

    // Stalls

    // A frame start waits until every write of the port's last frame has
    // gone to the manager, so that the port's responses come back frame by
    // frame and the completion count stays exact.
    logic stall;
    logic go;

    assign stall = (is_start && (collector_waiting[head_port]
                                 || (request_valid && request_port == head_port)))
                || (is_tile && head_beats != '0 && request_valid)
                || (is_tile && port_active && collector_locked[head_port])
                || (is_skip && port_active && !skip_empty && collector_locked[head_port])
                || (is_end && port_open && completion_full[head_port]);
    assign go    = head_valid && !stall;

    // Descriptor actions

    logic tile_try;
    logic tile_pass;
    logic tile_fail;
    logic tile_late;
    logic skip_late;
    logic skip_try;
    logic skip_pass;
    logic skip_fail;
    logic skip_last;
    logic start;
    logic finish;
    logic entry;
    logic stop;
    logic flush;
    logic full_beat;
    logic lock;
    logic payload;
    logic discard;

    logic [7:0] skip_tile;
    logic [9:0] skip_row;

    assign tile_try  = go && is_tile && port_active;
    assign tile_fail = tile_try && (port_short || port_full);
    assign tile_pass = tile_try && !(port_short || port_full);
    assign tile_late = go && is_tile && port_open && port_stopped;
    assign skip_try  = go && is_skip && port_active && !skip_empty;
    assign skip_late = go && is_skip && port_open && port_stopped && !skip_empty;
    assign skip_fail = skip_try && port_full;
    assign skip_pass = skip_try && !port_full;
    assign skip_last = skip_tile == row_tiles - 8'd1 && skip_row == rows - 10'd1;
    assign start     = go && is_start;
    assign finish    = go && is_end && port_open;
    assign entry     = tile_pass || skip_pass;
    assign stop      = tile_fail || skip_fail;
    assign flush     = (stop || (finish && !port_stopped)) && port_slot != '0;
    assign full_beat = entry && port_slot == 3'd7;
    assign lock      = full_beat || flush;
    assign payload   = tile_pass && head_beats != '0;
    assign discard   = go && is_tile && !tile_pass && head_beats != '0;
    assign head_pop  = go && !(skip_pass && !skip_last);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skip_tile <= '0;
            skip_row  <= '0;
        end else if (head_pop) begin
            skip_tile <= '0;
            skip_row  <= '0;
        end else if (skip_pass) begin
            if (skip_tile == row_tiles - 8'd1) begin
                skip_tile <= '0;
                skip_row  <= skip_row + 10'd1;
            end else begin
                skip_tile <= skip_tile + 8'd1;
            end
        end
    end

    // A committed set is pending until a frame start takes it. A commit in the
    // cycle of a frame start on its context comes after it: the frame takes
    // the set from before, and the new set stays pending.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            commit_pending <= '0;
        end else begin
            for (int i = 0; i < 8; i++) begin
                if (commit_here && commit_context[2:0] == 3'(i)) begin
                    commit_pending[i] <= 1'b1;
                end else if (start && start_context == 3'(i)) begin
                    commit_pending[i] <= 1'b0;
                end
            end
        end
    end

    // Frame pointers and room

    for (genvar i = 0; i < 2; i++) begin : g_frame
        logic        update;
        logic        frame_clk;
        logic [39:5] frame_payload;
        logic [26:0] frame_payload_room;
        logic [39:5] frame_header;
        logic [19:0] frame_header_room;
        logic [2:0]  frame_slot;
        logic        frame_advance;

        assign update = (start || entry) && head_port == 1'(i);

        twe_clock_gate u_gate (
            .clk       (clk),
            .enable    (update),
            .scan_en   (scan_en),
            .gated_clk (frame_clk)
        );

        always_ff @(posedge frame_clk) begin
            if (start) begin
                frame_payload      <= start_payload_base;
                frame_payload_room <= start_payload_size;
                frame_header       <= start_header_base;
                frame_header_room  <= start_header_size;
                frame_slot         <= 3'd0;
                frame_advance      <= 1'b0;
            end else begin
                frame_payload      <= frame_payload + 35'(tile_beats);
                frame_payload_room <= frame_payload_room - 27'(tile_beats);
                frame_header       <= frame_header + 35'(frame_advance && frame_slot == 3'd0);
                frame_header_room  <= frame_header_room - 20'd1;
                frame_slot         <= frame_slot + 3'd1;
                frame_advance      <= frame_advance || frame_slot == 3'd7;
            end
        end

        assign payload_pointer[i] = frame_payload;
        assign payload_room[i]    = frame_payload_room;
        assign header_room[i]     = frame_header_room;
        assign header_slot[i]     = frame_slot;
        assign header_address[i]  = frame_header;
    end

    // Frame status

    for (genvar i = 0; i < 2; i++) begin : g_status
        logic here;

        assign here = head_port == 1'(i);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                frame_open[i]    <= 1'b0;
                frame_stopped[i] <= 1'b0;
                payload_limit[i] <= 1'b0;
                header_limit[i]  <= 1'b0;
                frame_vc[i]      <= 2'd0;
            end else if (here) begin
                if (start) begin
                    frame_open[i]    <= 1'b1;
                    frame_stopped[i] <= 1'b0;
                    payload_limit[i] <= 1'b0;
                    header_limit[i]  <= 1'b0;
                    frame_vc[i]      <= head_vc;
                end
                if (stop) begin
                    frame_stopped[i] <= 1'b1;
                    payload_limit[i] <= payload_limit[i] || port_short;
                    header_limit[i]  <= header_limit[i] || port_full;
                end
                if (finish) begin
                    frame_open[i] <= 1'b0;
                end
            end
        end
    end

    // Payload request, split at a 4 KB boundary

    // A tile that is not written still has its beats in the receive FIFO, so
    // it sends a discard request, which removes them in turn with the writes.
    logic [2:0] page_room;
    logic       split;
    logic [2:0] first_beats;
    logic [2:0] request_rest;

    assign page_room   = 3'd4 - {1'b0, port_pointer[6:5]};
    assign split       = (&port_pointer[11:7]) && head_beats > page_room;
    assign first_beats = split ? page_room : head_beats;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else if (payload || discard) begin
            request_valid <= 1'b1;
        end else if (request_taken && request_rest == '0) begin
            request_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (payload || discard) begin
            request_discard <= discard;
            request_address <= port_pointer;
            request_beats   <= discard ? head_beats : first_beats;
            request_rest    <= discard ? 3'd0 : head_beats - first_beats;
            request_port    <= head_port;
        end else if (request_taken) begin
            request_address <= {request_address[39:12] + 28'd1, 7'd0};
            request_beats   <= request_rest;
            request_rest    <= 3'd0;
        end
    end

    // Header entries

    for (genvar i = 0; i < 2; i++) begin : g_entry
        assign entry_write[i]    = entry && head_port == 1'(i);
        assign collector_lock[i] = lock && head_port == 1'(i);
    end

    assign entry_slot = port_slot;
    assign entry_data = is_skip ? MISSING : {1'b0, head_beats, head_mode};
    assign lock_count = full_beat ? 3'd0 : port_slot;

    // Writes made per port

    logic [1:0] payload_writes;

    assign payload_writes = payload ? (split ? 2'd2 : 2'd1) : 2'd0;

    for (genvar i = 0; i < 2; i++) begin : g_created
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                writes_created[i] <= '0;
            end else if (head_port == 1'(i)) begin
                writes_created[i] <= writes_created[i] + 8'(payload_writes) + 8'(lock);
            end
        end
    end

    // Completion and drops

    for (genvar i = 0; i < 2; i++) begin : g_finish
        assign completion_push[i] = finish && head_port == 1'(i);
    end

    // Tiles not written go to the tracker as rows times tiles a row, less the
    // entries of the first row already written. A tile is one row of one.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop_valid <= 1'b0;
        end else begin
            drop_valid <= tile_fail || tile_late || skip_fail || skip_late;
        end
    end

    always_ff @(posedge clk) begin
        drop_port <= head_port;
        if (is_skip) begin
            drop_rows    <= rows - (skip_fail ? skip_row : 10'd0);
            drop_tiles   <= row_tiles;
            drop_skipped <= skip_fail ? skip_tile : 8'd0;
        end else begin
            drop_rows    <= 10'd1;
            drop_tiles   <= 8'd1;
            drop_skipped <= 8'd0;
        end
    end

    assign completion_target = writes_created[head_port] + 8'(flush);
    assign completion_status = {frame_vc[head_port], header_limit[head_port],
                                payload_limit[head_port], head_broken || port_stopped};

    // Descriptor order from the partition
    assert property (@(posedge clk) disable iff (!rst_n)
        !(head_valid && is_start && port_open));
    assert property (@(posedge clk) disable iff (!rst_n)
        !(head_valid && !is_start && !port_open));
    assert property (@(posedge clk) disable iff (!rst_n)
        !(head_valid && is_tile && head_beats > 3'd4));

endmodule
