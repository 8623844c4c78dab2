"""Reference model of Attock-TWE: tile coding, frame rules at the pixel ports, and memory writes."""

from dataclasses import dataclass, field
from typing import NamedTuple

PIXEL_MASK = 0xFFFF
TILE_COLUMNS = 16
TILE_ROWS = 4
BLOCK_COLUMNS = 4
BLOCKS = TILE_COLUMNS // BLOCK_COLUMNS
PREDICTORS = 4
BEAT_BITS = 256
BEAT_BYTES = 32
PIXELS_A_BEAT = 4
MAX_LINE_PIXELS = 2048
MAX_LINE_BEATS = MAX_LINE_PIXELS // PIXELS_A_BEAT
MISSING_ENTRY = 0x0FFF_FFFF
ENTRIES_A_HEADER_BEAT = 8
BURST_BOUNDARY = 4096
SKIP_ROWS_LIMIT = 1023
PORTS = 8
CHANNELS = 4
COUNTER_MAX = 0xFFFF_FFFF

STATUS_BROKEN = 1 << 0
STATUS_WRITE_ERROR = 1 << 1
STATUS_PAYLOAD_LIMIT = 1 << 2
STATUS_HEADER_LIMIT = 1 << 3


# Residuals and predictors

def to_signed(value):
    value &= PIXEL_MASK
    return value - 0x10000 if value & 0x8000 else value


def residual_width(residual):
    if residual == 0:
        return 0
    if residual < 0:
        residual = ~residual
    return residual.bit_length() + 1


def neighbours(tile, row, column):
    if column > 0:
        a = tile[row][column - 1]
    elif row > 0:
        a = tile[row - 1][column]
    else:
        a = 0
    b = tile[row - 1][column] if row > 0 else a
    d = tile[row - 1][column - 1] if row > 0 and column > 0 else b
    return a, b, d


def predict(predictor, a, b, d):
    if predictor == 0:
        return a
    if predictor == 1:
        return b
    if predictor == 2:
        return (a + b) >> 1
    low, high = min(a, b), max(a, b)
    if d >= high:
        return low
    if d <= low:
        return high
    return (a + b - d) & PIXEL_MASK


def block_positions(block):
    first = block * BLOCK_COLUMNS
    return [(row, column) for row in range(TILE_ROWS) for column in range(first, first + BLOCK_COLUMNS)]


# Tile coding

class Mode(NamedTuple):
    predictor: int
    width: int

    @property
    def code(self):
        return self.predictor << 5 | self.width


@dataclass
class CodedTile:
    modes: list
    residuals: list
    beats: list

    @property
    def entry(self):
        return header_entry(self.modes, len(self.beats))


def header_entry(modes, beats):
    entry = beats << 28
    for block, mode in enumerate(modes):
        entry |= mode.code << (7 * block)
    return entry


def split_entry(entry):
    if entry >> 31:
        raise ValueError(f"entry {entry:#010x} has bit 31 set")
    modes = [Mode((entry >> (7 * block + 5)) & 3, (entry >> (7 * block)) & 31) for block in range(BLOCKS)]
    return modes, (entry >> 28) & 7


def code_block(tile, block):
    positions = block_positions(block)
    candidates = []
    for predictor in range(PREDICTORS):
        residuals = []
        for row, column in positions:
            prediction = predict(predictor, *neighbours(tile, row, column))
            residuals.append(to_signed(tile[row][column] - prediction))
        width = max(residual_width(residual) for residual in residuals)
        candidates.append((width, predictor, residuals))
    width, predictor, residuals = min(candidates, key=lambda candidate: candidate[:2])
    return Mode(predictor, width), residuals


def pack_bits(modes, residuals):
    bits = 0
    offset = 0
    for mode, block_residuals in zip(modes, residuals):
        mask = (1 << mode.width) - 1
        for residual in block_residuals:
            bits |= (residual & mask) << offset
            offset += mode.width
    return bits, offset


def encode_tile(tile):
    check_tile(tile)
    modes = []
    residuals = []
    for block in range(BLOCKS):
        mode, block_residuals = code_block(tile, block)
        modes.append(mode)
        residuals.append(block_residuals)
    bits, length = pack_bits(modes, residuals)
    count = (length + BEAT_BITS - 1) // BEAT_BITS
    beats = [(bits >> (BEAT_BITS * index)) & ((1 << BEAT_BITS) - 1) for index in range(count)]
    return CodedTile(modes, residuals, beats)


def decode_tile(entry, beats):
    modes, count = split_entry(entry)
    widths = [mode.width for mode in modes]
    if any(width > 16 for width in widths) or count > 4:
        raise ValueError(f"entry {entry:#010x} is not a coded tile")
    if count != (sum(widths) + 15) // 16 or len(beats) != count:
        raise ValueError(f"entry {entry:#010x} does not match {len(beats)} beats")
    bits = 0
    for index, beat in enumerate(beats):
        bits |= beat << (BEAT_BITS * index)
    length = 16 * sum(widths)
    if bits >> length:
        raise ValueError("padding bits are not zero")

    tile = [[None] * TILE_COLUMNS for _ in range(TILE_ROWS)]
    offset = 0
    for block, mode in enumerate(modes):
        for row, column in block_positions(block):
            field_value = (bits >> offset) & ((1 << mode.width) - 1)
            offset += mode.width
            if mode.width and field_value >> (mode.width - 1):
                field_value -= 1 << mode.width
            prediction = predict(mode.predictor, *neighbours(tile, row, column))
            tile[row][column] = (prediction + field_value) & PIXEL_MASK
    return tile


def check_tile(tile):
    if len(tile) != TILE_ROWS or any(len(row) != TILE_COLUMNS for row in tile):
        raise ValueError("a tile is 4 rows of 16 pixels")
    if any(not 0 <= pixel <= PIXEL_MASK for row in tile for pixel in row):
        raise ValueError("pixels are 16 bits")


def row_tiles(lines):
    width = len(lines[0])
    return [[line[first:first + TILE_COLUMNS] for line in lines] for first in range(0, width, TILE_COLUMNS)]


def beat_bytes(beat):
    return beat.to_bytes(BEAT_BYTES, "little")


# Pixel port beats

class Beat(NamedTuple):
    valid: int = 0
    line_start: int = 0
    line_end: int = 0
    frame_start: int = 0
    frame_end: int = 0
    channel: int = 0
    data: int = 0


def pack_pixels(pixels):
    data = 0
    for index, pixel in enumerate(pixels):
        data |= (pixel & PIXEL_MASK) << (16 * index)
    return data


def unpack_pixels(data):
    return [(data >> (16 * index)) & PIXEL_MASK for index in range(PIXELS_A_BEAT)]


# Frames at one port

@dataclass
class Tile:
    coded: CodedTile
    pixels: list


@dataclass
class Skip:
    rows: int


@dataclass
class Frame:
    port: int
    channel: int
    width: int = 0
    events: list = field(default_factory=list)
    rows: list = field(default_factory=list)
    broken: bool = False
    lines: int = 0
    row_lines: list = field(default_factory=list)
    row_skipped: bool = False

    @property
    def tiles_per_row(self):
        return self.width // TILE_COLUMNS

    @property
    def context(self):
        return CHANNELS * self.port + self.channel

    def skip(self):
        if self.events and isinstance(self.events[-1], Skip):
            self.events[-1].rows += 1
        else:
            self.events.append(Skip(1))
        self.rows.append(None)

    def tile_count(self):
        return len(self.rows) * self.tiles_per_row

    def descriptors(self):
        yield ("start", self.port, self.channel)
        for event in self.events:
            if isinstance(event, Tile):
                yield ("tile", self.port, self.channel, len(event.coded.beats), event.coded.entry & 0x0FFF_FFFF)
                continue
            rows = event.rows
            while rows:
                part = min(rows, SKIP_ROWS_LIMIT)
                yield ("skip", self.port, self.channel, self.tiles_per_row | part << 8)
                rows -= part
        yield ("end", self.port, self.channel, self.broken)


class Line:
    # An orphan line started with no frame open. A discarded line belongs to a row that is
    # already skipped, so it is neither stored nor counted again.
    ORPHAN, FIRST, NORMAL, DISCARD = range(4)

    def __init__(self, state, position=0):
        self.state = state
        self.position = position
        self.beats = 0
        self.pixels = []


class PortProcessor:
    def __init__(self, port):
        self.port = port
        self.frame = None
        self.line = None
        self.frames = []
        self.lines_dropped = 0
        self.rows_skipped = 0
        self.frames_broken = 0

    def beat(self, beat):
        if not beat.valid:
            return
        if beat.line_start:
            if self.line is not None:
                self._interrupt()
            self._start_line(beat.frame_start, beat.channel)
        elif self.line is None:
            return

        line = self.line
        line.beats += 1
        if line.beats <= MAX_LINE_BEATS:
            line.pixels.extend(unpack_pixels(beat.data))
        if beat.line_end:
            self._end_line(beat.frame_end)

    def run(self, beats):
        for beat in beats:
            self.beat(beat)
        return self

    def _start_line(self, frame_start, channel):
        if frame_start:
            if self.frame is not None:
                self._close_frame(replaced=True)
            self.frame = Frame(self.port, channel)

        frame = self.frame
        if frame is None:
            self.lines_dropped += 1
            self.line = Line(Line.ORPHAN)
            return

        position = frame.lines
        frame.lines += 1
        if position == 0:
            state = Line.FIRST
        elif frame.row_skipped:
            state = Line.DISCARD
        elif channel != frame.channel:
            self.lines_dropped += 1
            self._skip_row()
            state = Line.DISCARD
        else:
            state = Line.NORMAL
        self.line = Line(state, position)

    def _end_line(self, frame_end):
        line = self.line
        self.line = None
        if line.state == Line.ORPHAN:
            return

        frame = self.frame
        length = PIXELS_A_BEAT * line.beats
        bad_length = length % TILE_COLUMNS != 0 or length > MAX_LINE_PIXELS
        if line.state == Line.FIRST:
            if bad_length:
                self.lines_dropped += 1
                self._fail_first_line()
                return
            frame.width = length
            frame.row_lines.append(line.pixels)
        elif line.state == Line.NORMAL:
            if bad_length or length != frame.width:
                self.lines_dropped += 1
                self._skip_row()
            else:
                frame.row_lines.append(line.pixels)

        self._line_done(line)
        if frame_end:
            self._close_frame()

    def _interrupt(self):
        line = self.line
        self.line = None
        if line.state == Line.ORPHAN:
            return
        if line.state == Line.FIRST:
            self.lines_dropped += 1
            self._fail_first_line()
            return
        if line.state == Line.NORMAL:
            self.lines_dropped += 1
            self._skip_row()
        self._line_done(line)

    def _skip_row(self):
        frame = self.frame
        frame.broken = True
        if not frame.row_skipped:
            frame.row_skipped = True
            frame.row_lines = []
            self.rows_skipped += 1

    def _line_done(self, line):
        if line.position % TILE_ROWS == TILE_ROWS - 1:
            self._finish_row()

    def _finish_row(self):
        frame = self.frame
        if frame.row_skipped:
            frame.skip()
        else:
            for pixels in row_tiles(frame.row_lines):
                frame.events.append(Tile(encode_tile(pixels), pixels))
            frame.rows.append(frame.row_lines)
        frame.row_lines = []
        frame.row_skipped = False

    def _fail_first_line(self):
        frame = self.frame
        frame.broken = True
        frame.width = 0
        frame.row_lines = []
        self.frames_broken += 1
        self.frames.append(frame)
        self.frame = None

    def _close_frame(self, replaced=False):
        frame = self.frame
        if frame.lines % TILE_ROWS:
            self._skip_row()
            self._finish_row()
        if replaced:
            frame.broken = True
        if frame.broken:
            self.frames_broken += 1
        self.frames.append(frame)
        self.frame = None


# Address contexts and memory

class Context(NamedTuple):
    payload_base: int
    payload_size: int
    header_base: int
    header_size: int

    def check(self):
        if self.payload_base % BEAT_BYTES or self.header_base % BEAT_BYTES or self.payload_size % BEAT_BYTES:
            raise ValueError("bases and payload size are 32-byte aligned")
        if self.payload_base >> 40 or self.header_base >> 40 or self.payload_size >> 32 or self.header_size >> 20:
            raise ValueError("context field out of range")


EMPTY_CONTEXT = Context(0, 0, 0, 0)


class Write(NamedTuple):
    port: int
    context: int
    kind: str
    address: int
    beats: list
    strobes: list


class Memory:
    def __init__(self):
        self.lines = {}

    def write(self, address, data, strobe):
        if address % BEAT_BYTES:
            raise ValueError(f"unaligned write at {address:#x}")
        line = self.lines.setdefault(address, [bytearray(BEAT_BYTES), 0])
        for index in range(BEAT_BYTES):
            if strobe >> index & 1:
                line[0][index] = data[index]
        line[1] |= strobe

    def read(self, address, length):
        result = bytearray()
        for offset in range(0, length, BEAT_BYTES):
            line = self.lines.get(address + offset)
            result += line[0] if line else bytes(BEAT_BYTES)
        return bytes(result)

    def sorted_lines(self):
        return [(address, bytes(line[0]), line[1]) for address, line in sorted(self.lines.items())]


@dataclass
class FrameResult:
    frame: Frame
    context: Context
    status: int
    entries_written: int
    tiles_written: int
    tiles_dropped: int
    payload_bytes: int
    writes: list


class Writer:
    def __init__(self):
        self.contexts = {}
        self.memory = Memory()
        self.writes = []
        self.results = []
        self.frames_complete = [0] * PORTS
        self.tiles_dropped = [0] * PORTS
        self.port_status = [0] * PORTS
        self.split_bursts = 0

    def commit(self, number, context):
        context.check()
        self.contexts[number] = context

    def _emit(self, frame, kind, address, beats, strobes):
        self.writes.append(Write(frame.port, frame.context, kind, address, beats, strobes))
        for index, (data, strobe) in enumerate(zip(beats, strobes)):
            self.memory.write(address + BEAT_BYTES * index, data, strobe)

    def _payload(self, frame, address, beats):
        data = [beat_bytes(beat) for beat in beats]
        full = (1 << BEAT_BYTES) - 1

        # split at 4 KB
        first = min(len(data), (BURST_BOUNDARY - address % BURST_BOUNDARY) // BEAT_BYTES)
        self._emit(frame, "payload", address, data[:first], [full] * first)
        if first < len(data):
            rest = len(data) - first
            self._emit(frame, "payload", address + BEAT_BYTES * first, data[first:], [full] * rest)
            self.split_bursts += 1

    def _header(self, frame, address, entries):
        if not entries:
            return
        data = bytearray(BEAT_BYTES)
        strobe = 0
        for lane, entry in entries.items():
            data[4 * lane:4 * lane + 4] = entry.to_bytes(4, "little")
            strobe |= 0xF << (4 * lane)
        self._emit(frame, "header", address, [bytes(data)], [strobe])

    def write_frame(self, frame):
        context = self.contexts.get(frame.context, EMPTY_CONTEXT)
        port = frame.port
        first_write = len(self.writes)
        pointer = context.payload_base
        payload_end = context.payload_base + context.payload_size
        status = STATUS_BROKEN if frame.broken else 0
        entries = {}
        index = 0
        closed_at = None
        written = 0
        dropped = 0

        for event in frame.events:
            items = [event] if isinstance(event, Tile) else [None] * (event.rows * frame.tiles_per_row)
            for item in items:
                beats = item.coded.beats if item else []

                # limits close the frame at this tile
                if closed_at is None:
                    over_header = index >= context.header_size
                    over_payload = pointer + BEAT_BYTES * len(beats) > payload_end
                    if over_header or over_payload:
                        status |= STATUS_BROKEN
                        status |= STATUS_HEADER_LIMIT if over_header else 0
                        status |= STATUS_PAYLOAD_LIMIT if over_payload else 0
                        closed_at = index
                        self._header(frame, context.header_base + BEAT_BYTES * (index // 8), entries)
                if closed_at is not None:
                    dropped += 1
                    index += 1
                    continue

                if beats:
                    self._payload(frame, pointer, beats)
                    pointer += BEAT_BYTES * len(beats)
                entries[index % 8] = item.coded.entry if item else MISSING_ENTRY
                written += 1 if item else 0
                if index % 8 == 7:
                    self._header(frame, context.header_base + BEAT_BYTES * (index // 8), entries)
                    entries = {}
                index += 1

        if closed_at is None:
            self._header(frame, context.header_base + BEAT_BYTES * (index // 8), entries)

        self.frames_complete[port] = (self.frames_complete[port] + 1) & COUNTER_MAX
        self.tiles_dropped[port] = min(self.tiles_dropped[port] + dropped, COUNTER_MAX)
        self.port_status[port] = status | frame.channel << 4
        result = FrameResult(frame, context, status, index if closed_at is None else closed_at,
                             written, dropped, pointer - context.payload_base, self.writes[first_write:])
        self.results.append(result)
        return result


# Whole engine

@dataclass
class Counts:
    frames_complete: int
    frames_broken: int
    lines_dropped: int
    rows_skipped: int
    tiles_dropped: int


class Engine:
    def __init__(self, contexts=None):
        self.ports = [PortProcessor(port) for port in range(PORTS)]
        self.writer = Writer()
        for number, context in (contexts or {}).items():
            self.writer.commit(number, context)

    def run(self, streams):
        for port, beats in enumerate(streams):
            self.ports[port].run(beats)
        for processor in self.ports:
            for frame in processor.frames:
                self.writer.write_frame(frame)
        return self

    def counts(self):
        return [Counts(self.writer.frames_complete[port],
                       processor.frames_broken,
                       processor.lines_dropped,
                       processor.rows_skipped,
                       self.writer.tiles_dropped[port])
                for port, processor in enumerate(self.ports)]

    def open_frames(self):
        return [processor.port for processor in self.ports if processor.frame is not None]


def read_entry(memory, context, index):
    address = context.header_base + 4 * index
    line = memory.read(address - address % BEAT_BYTES, BEAT_BYTES)
    lane = address % BEAT_BYTES
    return int.from_bytes(line[lane:lane + 4], "little")


def read_frame(memory, context, tiles):
    """Decode a frame's tiles from memory, None for a missing tile."""
    pointer = context.payload_base
    result = []
    for index in range(tiles):
        entry = read_entry(memory, context, index)
        if entry == MISSING_ENTRY:
            result.append(None)
            continue
        count = (entry >> 28) & 7
        data = memory.read(pointer, BEAT_BYTES * count)
        beats = [int.from_bytes(data[BEAT_BYTES * k:BEAT_BYTES * (k + 1)], "little") for k in range(count)]
        result.append(decode_tile(entry, beats))
        pointer += BEAT_BYTES * count
    return result
