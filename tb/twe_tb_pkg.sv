// Testbench types, tile codec, pixel patterns and the frame rules
package twe_tb_pkg;

    localparam bit [31:0] MISSING_ENTRY = 32'h0FFF_FFFF;

    typedef bit [15:0] tile_t [4][16];

    typedef struct {
        bit [39:0] payload_base;
        bit [31:0] payload_size;
        bit [39:0] header_base;
        bit [19:0] header_size;
    } context_set_t;

    // Pixel stream record, as in the case files
    typedef struct packed {
        bit        last;
        bit        valid;
        bit        frame_end;
        bit        frame_start;
        bit        line_end;
        bit        line_start;
        bit [1:0]  vc;
        bit [63:0] data;
    } beat_t;

    // One AXI write as the memory model saw it
    typedef struct {
        bit [3:0]   id;
        bit [39:0]  address;
        int         length;
        bit [255:0] data [4];
        bit [31:0]  strobe [4];
        longint     cycle;
        bit [1:0]   response;
    } axi_write_t;

    // Pixel patterns
    typedef enum int {
        STYLE_MIXED,
        STYLE_RAW,
        STYLE_SMOOTH,
        STYLE_FLAT,
        STYLE_NOISY,
        STYLE_ZERO,
        STYLE_PROBE
    } style_t;

    function automatic bit [31:0] mix(bit [31:0] value);
        value = value ^ (value >> 16);
        value = value * 32'h7FEB_352D;
        value = value ^ (value >> 15);
        value = value * 32'h846C_A68B;
        value = value ^ (value >> 16);
        return value;
    endfunction

    // Every tile of this style is the same. Block 0 holds small values that
    // only the median predictor follows, and block 3 a steep diagonal ramp
    // that only the average predictor codes, at width 13, so both predictors'
    // inputs show in full in the header entry and the payload.
    function automatic bit [15:0] probe_pixel(int row, int column);
        int low;
        if (column < 4) begin
            low = (column < row - 1) ? column : row - 1;
            return 16'(3 * column * ((low > 0) ? low : 0));
        end
        if (column < 11)
            return 16'h0000;
        if (row == 0)
            return 16'hD010;
        return 16'(4096 * (column - row));
    endfunction

    function automatic bit [15:0] pixel_value(bit [31:0] key, int style, int line, int column);
        bit [31:0] noise;
        bit [31:0] tile_pick;
        int kind;
        noise = mix(key ^ mix(32'(line * 8192 + column) ^ 32'hA511_E9B3));
        tile_pick = mix(key ^ mix(32'((line / 4) * 512 + column / 16) ^ 32'h5A5A_0000));
        kind = style;
        if (style == STYLE_MIXED)
            kind = STYLE_RAW + int'(tile_pick[31:28] % 5);
        case (kind)
            STYLE_RAW:    return noise[15:0];
            STYLE_SMOOTH: return 16'(key[15:0] + line * 7 + column * 3 + noise[1:0]);
            STYLE_FLAT:   return tile_pick[15:0];
            STYLE_NOISY:  return 16'(tile_pick[15:0] + column * 64 + noise[9:0]);
            STYLE_PROBE:  return probe_pixel(line % 4, column % 16);
            default:      return 16'h0000;
        endcase
    endfunction

    // Tile codec
    function automatic int residual_width(bit [15:0] residual);
        int value;
        value = int'($signed(residual));
        if (value == 0)
            return 0;
        for (int w = 1; w <= 16; w++)
            if (value >= -(1 <<< (w - 1)) && value < (1 <<< (w - 1)))
                return w;
        return 16;
    endfunction

    function automatic bit [15:0] predict(int predictor, bit [15:0] a, bit [15:0] b, bit [15:0] d);
        bit [16:0] sum;
        bit [15:0] low;
        bit [15:0] high;
        case (predictor)
            0: return a;
            1: return b;
            2: begin
                sum = {1'b0, a} + {1'b0, b};
                return sum[16:1];
            end
            default: begin
                low = (a < b) ? a : b;
                high = (a < b) ? b : a;
                if (d >= high)
                    return low;
                if (d <= low)
                    return high;
                return 16'(a + b - d);
            end
        endcase
    endfunction

    function automatic void neighbours(input tile_t tile, input int r, input int c,
                                       output bit [15:0] a, output bit [15:0] b, output bit [15:0] d);
        if (c > 0)
            a = tile[r][c-1];
        else if (r > 0)
            a = tile[r-1][c];
        else
            a = 16'h0000;
        b = (r > 0) ? tile[r-1][c] : a;
        d = (r > 0 && c > 0) ? tile[r-1][c-1] : b;
    endfunction

    function automatic void encode_tile(input tile_t tile, output bit [31:0] entry, output bit [1023:0] payload);
        bit [15:0] residual [4][16];
        bit [15:0] a;
        bit [15:0] b;
        bit [15:0] d;
        int position;
        int best_width;
        int best_predictor;
        int width;
        int r;
        int c;
        entry = '0;
        payload = '0;
        position = 0;
        for (int k = 0; k < 4; k++) begin
            best_width = 99;
            best_predictor = 0;
            for (int p = 0; p < 4; p++) begin
                width = 0;
                for (int i = 0; i < 16; i++) begin
                    r = i / 4;
                    c = 4 * k + i % 4;
                    neighbours(tile, r, c, a, b, d);
                    residual[p][i] = 16'(tile[r][c] - predict(p, a, b, d));
                    if (residual_width(residual[p][i]) > width)
                        width = residual_width(residual[p][i]);
                end
                if (width < best_width) begin
                    best_width = width;
                    best_predictor = p;
                end
            end
            entry[7*k +: 7] = {2'(best_predictor), 5'(best_width)};
            for (int i = 0; i < 16; i++)
                for (int j = 0; j < best_width; j++)
                    payload[position + i * best_width + j] = residual[best_predictor][i][j];
            position += 16 * best_width;
        end
        entry[30:28] = 3'((position / 16 + 15) / 16);
    endfunction

    // Returns an empty string when the entry and payload decode cleanly
    function automatic string decode_tile(input bit [31:0] entry, input bit [1023:0] payload, output tile_t tile);
        bit [15:0] a;
        bit [15:0] b;
        bit [15:0] d;
        bit [15:0] residual;
        int position;
        int width;
        int predictor;
        int r;
        int c;
        position = 0;
        for (int r = 0; r < 4; r++)
            for (int c = 0; c < 16; c++)
                tile[r][c] = 16'h0000;
        if (entry[31])
            return "bit 31 set";
        for (int k = 0; k < 4; k++) begin
            predictor = int'(entry[7*k+5 +: 2]);
            width = int'(entry[7*k +: 5]);
            if (width > 16)
                return $sformatf("block %0d width %0d", k, width);
            for (int i = 0; i < 16; i++) begin
                r = i / 4;
                c = 4 * k + i % 4;
                residual = '0;
                for (int j = 0; j < width; j++)
                    residual[j] = payload[position + i * width + j];
                if (width > 0 && residual[width-1])
                    for (int j = width; j < 16; j++)
                        residual[j] = 1'b1;
                neighbours(tile, r, c, a, b, d);
                tile[r][c] = 16'(predict(predictor, a, b, d) + residual);
            end
            position += 16 * width;
        end
        if (int'(entry[30:28]) != (position / 16 + 15) / 16)
            return $sformatf("beats %0d for %0d coded bits", entry[30:28], position);
        for (int j = position; j < 1024; j++)
            if (payload[j])
                return $sformatf("padding bit %0d set", j);
        return "";
    endfunction

    function automatic int entry_beats(bit [31:0] entry);
        return (entry == MISSING_ENTRY) ? 0 : int'(entry[30:28]);
    endfunction

    // Stimulus line and the frames that come out of the partition's rules
    typedef struct {
        int        length;
        int        vc;
        bit        frame_start;
        bit        frame_end;
        bit        cut;
        int        idle;
        bit [31:0] key;
        int        style;
        int        index;
    } line_t;

    class frame_result;
        int port;
        int vc;
        int width;
        bit [31:0] key;
        int style;
        bit broken;
        bit row_present[$];
        bit closed;
        int serial;
        context_set_t set;
        bit skip_image;
        bit write_error;

        function new(int port, int vc, bit [31:0] key, int style, int serial);
            this.port = port;
            this.vc = vc;
            this.key = key;
            this.style = style;
            this.serial = serial;
            width = 0;
            broken = 0;
            closed = 0;
            skip_image = 0;
            write_error = 0;
        endfunction

        function int tiles_per_row();
            return width / 16;
        endfunction

        function int tiles();
            return row_present.size() * width / 16;
        endfunction

        function void tile_pixels(int tile_index, output tile_t tile);
            int row;
            int column;
            row = tile_index / tiles_per_row();
            column = (tile_index % tiles_per_row()) * 16;
            for (int r = 0; r < 4; r++)
                for (int c = 0; c < 16; c++)
                    tile[r][c] = pixel_value(key, style, 4 * row + r, column + c);
        endfunction
    endclass

    // Partition rules for one port, without strip buffer overrun
    class port_rules;
        int port;
        bit frame_open;
        int line_in_row;
        bit row_dropping;
        frame_result current;
        frame_result closed_frames[$];
        int lines_dropped;
        int rows_skipped;
        int frames_broken;
        int frames_opened;
        string history [$];

        function new(int port);
            this.port = port;
            frame_open = 0;
            lines_dropped = 0;
            rows_skipped = 0;
            frames_broken = 0;
            frames_opened = 0;
        endfunction

        function void close_frame(bit force_broken);
            if (line_in_row > 0) begin
                current.row_present.push_back(1'b0);
                rows_skipped++;
                current.broken = 1;
            end
            if (force_broken)
                current.broken = 1;
            if (current.broken)
                frames_broken++;
            current.closed = 1;
            closed_frames.push_back(current);
            frame_open = 0;
        endfunction

        function bit length_bad(int length);
            return (length % 16 != 0) || length > 2048 || length == 0;
        endfunction

        function void record(line_t line, string outcome);
            history.push_back($sformatf("%0d px vc %0d%s%s%s: %s", line.length, line.vc, line.frame_start ? " start" : "",
                                        line.frame_end ? " end" : "", line.cut ? " cut" : "", outcome));
            if (history.size() > 160)
                void'(history.pop_front());
        endfunction

        function void take_line(line_t line);
            bit dropped;
            int counted;
            counted = lines_dropped;
            take_line_rules(line);
            record(line, $sformatf("%s, lines %0d rows %0d broken %0d", (lines_dropped != counted) ? "dropped" : "taken",
                                   lines_dropped, rows_skipped, frames_broken));
        endfunction

        function void take_line_rules(line_t line);
            bit dropped;
            if (line.frame_start) begin
                if (frame_open)
                    close_frame(1);
                current = new(port, line.vc, line.key, line.style, frames_opened);
                frames_opened++;
                frame_open = 1;
                line_in_row = 0;
                row_dropping = 0;
                if (length_bad(line.length) || line.cut) begin
                    lines_dropped++;
                    current.broken = 1;
                    frames_broken++;
                    current.closed = 1;
                    closed_frames.push_back(current);
                    frame_open = 0;
                    return;
                end
                current.width = line.length;
            end else if (!frame_open) begin
                lines_dropped++;
                return;
            end
            dropped = line.cut || length_bad(line.length) || line.length != current.width || line.vc != current.vc;
            if (dropped && !row_dropping)
                lines_dropped++;
            if (dropped)
                row_dropping = 1;
            line_in_row++;
            if (line_in_row == 4) begin
                current.row_present.push_back(!row_dropping);
                if (row_dropping) begin
                    rows_skipped++;
                    current.broken = 1;
                end
                line_in_row = 0;
                row_dropping = 0;
            end
            if (line.frame_end && !line.cut)
                close_frame(0);
        endfunction

        // Reset of the port's FIFO closes the open frame as broken
        function void abort();
            if (frame_open)
                close_frame(1);
        endfunction
    endclass

    // Sparse memory image of 32-byte lines
    class memory_image;
        bit [255:0] data [bit [34:0]];
        bit [31:0] strobe [bit [34:0]];

        function void put(bit [39:0] address, bit [255:0] value, bit [31:0] mask);
            bit [34:0] line;
            line = address[39:5];
            if (!data.exists(line)) begin
                data[line] = '0;
                strobe[line] = '0;
            end
            for (int j = 0; j < 32; j++)
                if (mask[j]) begin
                    data[line][8*j +: 8] = value[8*j +: 8];
                    strobe[line][j] = 1'b1;
                end
        endfunction

        function void put_entry(bit [39:0] address, bit [31:0] entry);
            bit [255:0] value;
            int slot;
            slot = int'(address[4:2]);
            value = '0;
            value[32*slot +: 32] = entry;
            put({address[39:5], 5'b0}, value, 32'hF << (4 * slot));
        endfunction

        function void clear();
            data.delete();
            strobe.delete();
        endfunction
    endclass

    // What one frame leaves in memory, and what the spine reports for it
    class frame_outcome;
        int tiles_dropped;
        bit [5:0] status;
        int header_writes;
        int payload_writes;
        int present_tiles;
    endclass

    function automatic frame_outcome expect_frame(frame_result frame, context_set_t set, memory_image image);
        frame_outcome outcome;
        tile_t tile;
        bit [31:0] entry;
        bit [1023:0] payload;
        bit [39:0] pointer;
        bit [39:0] payload_end;
        int total;
        int beats;
        int entries_written;
        bit payload_limit;
        bit header_limit;
        outcome = new();
        total = frame.tiles();
        pointer = set.payload_base;
        payload_end = set.payload_base + 40'(set.payload_size);
        entries_written = 0;
        payload_limit = 0;
        header_limit = 0;
        outcome.payload_writes = 0;
        outcome.present_tiles = 0;
        for (int i = 0; i < total; i++) begin
            if (frame.row_present[i / frame.tiles_per_row()]) begin
                frame.tile_pixels(i, tile);
                encode_tile(tile, entry, payload);
            end else begin
                entry = MISSING_ENTRY;
                payload = '0;
            end
            beats = entry_beats(entry);
            if (pointer + 40'(32 * beats) > payload_end)
                payload_limit = 1;
            if (i >= int'(set.header_size))
                header_limit = 1;
            if (payload_limit || header_limit) begin
                outcome.tiles_dropped = total - i;
                break;
            end
            image.put_entry(set.header_base + 40'(4 * i), entry);
            entries_written++;
            if (entry != MISSING_ENTRY)
                outcome.present_tiles++;
            for (int j = 0; j < beats; j++) begin
                if (j == 0 || pointer[11:0] == 12'h000)
                    outcome.payload_writes++;
                image.put(pointer, payload[256*j +: 256], 32'hFFFF_FFFF);
                pointer += 40'd32;
            end
        end
        if (!(payload_limit || header_limit))
            outcome.tiles_dropped = 0;
        outcome.header_writes = (entries_written + 7) / 8;
        outcome.status = {2'(frame.vc), header_limit, payload_limit, 1'b0,
                          frame.broken || payload_limit || header_limit};
        return outcome;
    endfunction

endpackage
