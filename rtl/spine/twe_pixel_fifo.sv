// Asynchronous FIFO that carries one pixel port into the core clock. The eight
// entries and the Gray write pointer live in the pixel domain, and the core side
// reads one beat a cycle while the synchronized pointer shows data. The pixel
// reset pin or the core reset resets both sides at once, and after the release
// the write side waits for the read side's acknowledge, so that no beat from
// before the reset is read. The port reopens in whichever order the two sides
// leave reset.
// Each reset is announced to the partition with out_abort before any new beat.
module twe_pixel_fifo (
    input  logic        pixel_clk,
    input  logic        pixel_rst_n,
    input  logic        pixel_valid,
    input  logic [69:0] pixel_word,

    input  logic        clk,
    input  logic        rst_n,
    input  logic        fifo_rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    output logic        out_valid,
    output logic        out_abort,
    output logic [69:0] out_word
);

    // Reset synchronizers, one a domain
    logic pin_rst_n;
    logic write_rst_n;
    logic read_sync_rst_n;
    logic read_rst_n;

    assign pin_rst_n = pixel_rst_n & rst_n;

    twe_reset_sync u_write_reset (
        .clk         (pixel_clk),
        .async_rst_n (pin_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (write_rst_n)
    );

    twe_reset_sync u_read_reset (
        .clk         (clk),
        .async_rst_n (pin_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (read_sync_rst_n)
    );

    assign read_rst_n = read_sync_rst_n & fifo_rst_n;

    // Write side
    logic        input_valid;
    logic [69:0] input_word;
    logic [3:0]  write_binary;
    logic [3:0]  write_next;
    logic [3:0]  write_gray;
    logic        read_live;
    logic        acknowledge;
    logic        write_open;

    twe_sync u_acknowledge_sync (
        .clk      (pixel_clk),
        .async_in (read_live),
        .sync_out (acknowledge)
    );

    assign write_next = write_binary + 4'd1;

    // The write side opens on the first acknowledge after its release, which
    // is the read side's new read_live even if that rose first. An
    // acknowledge from before the reset can't be left in the synchronizer:
    // the reset reaches the read side within one core period and clears
    // read_live on the next edge, and it lasts at least 16 cycles of each
    // clock, so the synchronizer has shown read_live low for many pixel
    // cycles by the release.
    always_ff @(posedge pixel_clk) begin
        if (!write_rst_n) begin
            input_valid  <= 1'b0;
            write_binary <= '0;
            write_gray   <= '0;
            write_open   <= 1'b0;
        end else begin
            input_valid <= pixel_valid & write_open;
            if (input_valid) begin
                write_binary <= write_next;
                write_gray   <= write_next ^ (write_next >> 1);
            end
            if (acknowledge) begin
                write_open <= 1'b1;
            end
        end
    end

    always_ff @(posedge pixel_clk) begin
        input_word <= pixel_word;
    end

    // Storage, one clock gate an entry
    logic [69:0] storage [8];

    for (genvar i = 0; i < 8; i++) begin : g_entry
        logic        entry_write;
        logic        entry_clk;
        logic [69:0] entry_word;

        assign entry_write = input_valid && write_binary[2:0] == 3'(i);

        twe_clock_gate u_gate (
            .clk       (pixel_clk),
            .enable    (entry_write),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        // The gate is the only write enable, so the entry needs no mux.
        always_ff @(posedge entry_clk) begin
            entry_word <= input_word;
        end

        assign storage[i] = entry_word;
    end

    // Read side
    logic [3:0] write_gray_sync;
    logic [3:0] read_binary;
    logic [3:0] read_gray;
    logic       empty;
    logic       read;
    logic       word_clk;

    twe_sync #(
        .WIDTH (4)
    ) u_pointer_sync (
        .clk      (clk),
        .async_in (write_gray),
        .sync_out (write_gray_sync)
    );

    assign read_gray = read_binary ^ (read_binary >> 1);
    assign empty     = write_gray_sync == read_gray;
    assign read      = read_live && !empty;

    // Going live waits for the write pointer to show its reset value, which
    // covers a reset pulse too short for the pointer to cross in time.
    always_ff @(posedge clk) begin
        if (!read_rst_n) begin
            read_binary <= '0;
            read_live   <= 1'b0;
            out_valid   <= 1'b0;
            out_abort   <= 1'b1;
        end else begin
            if (write_gray_sync == 4'd0) begin
                read_live <= 1'b1;
            end
            if (read) begin
                read_binary <= read_binary + 4'd1;
            end
            out_valid <= read;
            out_abort <= !read_live;
        end
    end

    // The entry read here was written at least two core cycles before its
    // pointer arrived, so this path crosses domains without a synchronizer.
    twe_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (read),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
        out_word <= storage[read_binary[2:0]];
    end

    // Checks
    logic [3:0] write_fill;
    logic [3:0] write_sync_binary;
    logic [3:0] read_fill;

    assign write_fill = write_binary - read_binary;

    assign write_sync_binary = {
        write_gray_sync[3],
        ^write_gray_sync[3:2],
        ^write_gray_sync[3:1],
        ^write_gray_sync[3:0]
    };

    assign read_fill = write_sync_binary - read_binary;

    // Resets are taken as sampled, so that a check never looks across the
    // edge that leaves reset.
    logic read_checked;

    assign read_checked = read_rst_n && read_live;

    write_no_overflow: assert property (
        @(posedge pixel_clk)
        write_rst_n && input_valid |-> write_fill < 4'd8
    );

    write_gray_one_bit: assert property (
        @(posedge pixel_clk)
        write_rst_n && $past(write_rst_n) |-> $countones(write_gray ^ $past(write_gray)) <= 1
    );

    read_gray_one_step: assert property (
        @(posedge clk)
        read_checked && $past(read_checked) |-> $countones(write_gray_sync ^ $past(write_gray_sync)) <= 1
    );

    read_fill_in_range: assert property (
        @(posedge clk)
        read_checked && $past(read_checked) |-> read_fill <= 4'd8
    );

    abort_apart_from_beat: assert property (
        @(posedge clk)
        read_rst_n |-> !(out_valid && out_abort)
    );

endmodule
