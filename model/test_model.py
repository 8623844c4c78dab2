"""Self-test of the reference model and of the case generator."""

import random
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
from twe_model import (MISSING_ENTRY, STATUS_BROKEN, STATUS_HEADER_LIMIT, STATUS_PAYLOAD_LIMIT, Beat, Context, Engine,
                       Frame, Mode, PortProcessor, Skip, Tile, Writer, decode_tile, encode_tile, neighbours, pack_pixels,
                       predict, read_entry, read_frame, residual_width, row_tiles, split_entry)


# Residuals and predictors

def test_residual_width():
    table = {0: 0, -1: 1, 1: 2, -2: 2, 2: 3, 3: 3, -4: 3, 4: 4, 127: 8, -128: 8, 128: 9, 32767: 16, -32768: 16}
    for residual, width in table.items():
        assert residual_width(residual) == width, residual


def test_neighbours_at_tile_edges():
    tile = [[100 * row + column for column in range(16)] for row in range(4)]
    assert neighbours(tile, 0, 0) == (0, 0, 0)
    assert neighbours(tile, 0, 5) == (4, 4, 4)
    assert neighbours(tile, 2, 0) == (100, 100, 100)
    assert neighbours(tile, 2, 4) == (203, 104, 103)


def test_predictors():
    assert predict(2, 0xFFFF, 0xFFFF, 0) == 0xFFFF
    assert predict(2, 0xFFFF, 0xFFFE, 0) == 0xFFFE
    assert predict(3, 10, 20, 25) == 10
    assert predict(3, 10, 20, 5) == 20
    assert predict(3, 10, 20, 12) == 18
    assert predict(3, 7, 7, 7) == 7
    assert predict(3, 0xFFF0, 0x0010, 0x0008) == 0xFFF0
    assert predict(3, 0x0010, 0xFFF0, 0x8000) == 0x8000


# Worked examples

def test_constant_tile():
    # Every predictor sees 0 at (0, 0), so the 5 there costs 4 bits. Block 0 keeps
    # predictor 0 and width 4, and the other blocks predict 5 from the left and cost 0.
    coded = encode_tile([[5] * 16 for _ in range(4)])
    assert coded.modes == [Mode(0, 4), Mode(0, 0), Mode(0, 0), Mode(0, 0)]
    assert coded.entry == 0x1000_0004
    assert coded.beats == [0x5]


def test_ramp_tile():
    # T[r][c] = 16r + c. Block 0 pays 16 at column 0 of rows 1 to 3 (width 6), and
    # blocks 1 to 3 see a left difference of 1 (width 2) with predictor 0 and 3 tied.
    tile = [[16 * row + column for column in range(16)] for row in range(4)]
    coded = encode_tile(tile)
    assert coded.modes == [Mode(0, 6), Mode(0, 2), Mode(0, 2), Mode(0, 2)]
    assert coded.entry == 0x1040_8106
    assert coded.residuals[0] == [0, 1, 1, 1, 16, 1, 1, 1, 16, 1, 1, 1, 16, 1, 1, 1]
    assert coded.residuals[1] == [1] * 16

    bits = 0
    for index, residual in enumerate(coded.residuals[0]):
        bits |= residual << (6 * index)
    for index in range(48):
        bits |= 1 << (96 + 2 * index)
    assert coded.beats == [bits]


def test_stripe_tile():
    # T[r][c] = c + 40 r (c mod 2). Odd columns climb by 40 a row, so the left predictor
    # reaches 121 (width 8) and the mean 81 (width 8), while the up predictor and the edge
    # detector stay within 40 (width 7). The tie goes to the up predictor.
    tile = [[column + 40 * row * (column % 2) for column in range(16)] for row in range(4)]
    coded = encode_tile(tile)
    assert coded.modes == [Mode(1, 7)] * 4
    assert coded.entry == 0x24E9_D3A7
    assert coded.residuals[1] == [1, 1, 1, 1] + [0, 40, 0, 40] * 3
    assert len(coded.beats) == 2
    assert (coded.beats[0] >> 112) & 0x7F == 1
    assert (coded.beats[0] >> 147) & 0x7F == 40


# Round trips

def round_trip(tile):
    coded = encode_tile(tile)
    widths = [mode.width for mode in coded.modes]
    assert all(0 <= width <= 16 for width in widths)
    assert len(coded.beats) == (sum(widths) + 15) // 16
    assert coded.entry >> 31 == 0
    assert split_entry(coded.entry) == (coded.modes, len(coded.beats))
    assert decode_tile(coded.entry, coded.beats) == tile
    return coded


def test_round_trip_random():
    rng = random.Random(11)
    for _ in range(400):
        round_trip([[rng.getrandbits(16) for _ in range(16)] for _ in range(4)])


def test_round_trip_smooth():
    rng = random.Random(12)
    for _ in range(400):
        start = rng.getrandbits(16)
        step_x = rng.randint(-300, 300)
        step_y = rng.randint(-300, 300)
        round_trip([[(start + step_x * column + step_y * row + rng.randint(-2, 2)) & 0xFFFF
                     for column in range(16)] for row in range(4)])


def test_round_trip_constant():
    for value in (0, 1, 5, 0x7FFF, 0x8000, 0xFFFF):
        coded = round_trip([[value] * 16 for _ in range(4)])
        assert [mode.width for mode in coded.modes[1:]] == [0, 0, 0]
    assert encode_tile([[0] * 16 for _ in range(4)]).entry == 0


def test_round_trip_raw_noise():
    rng = random.Random(13)
    raw = 0
    for _ in range(200):
        coded = round_trip([[rng.getrandbits(16) for _ in range(16)] for _ in range(4)])
        raw += coded.modes == [Mode(0, 16)] * 4
    assert raw > 150


def test_round_trip_wrapping_and_edges():
    rng = random.Random(14)
    for _ in range(400):
        tile = [[rng.choice([0, 1, 0xFFFF, 0xFFFE, 0x8000, 0x7FFF, rng.getrandbits(16)]) for _ in range(16)]
                for _ in range(4)]
        round_trip(tile)
    for _ in range(400):
        base = rng.choice([0, 0xFFFF, 0x8000])
        round_trip([[(base + rng.randint(-3, 3)) & 0xFFFF for _ in range(16)] for _ in range(4)])


def test_every_predictor_is_chosen():
    rng = random.Random(15)
    seen = set()
    for _ in range(2000):
        amplitude = rng.choice([2, 8, 64])
        tile = [[rng.randint(0, amplitude) for _ in range(16)] for _ in range(4)]
        for row in range(1, 4):
            for column in range(16):
                tile[row][column] = (tile[row][column] + tile[row - 1][column] * rng.choice([0, 1])) & 0xFFFF
        seen.update(mode.predictor for mode in round_trip(tile).modes)
    assert seen == {0, 1, 2, 3}


def test_decoder_rejects_bad_input():
    coded = encode_tile([[5] * 16 for _ in range(4)])
    for entry, beats in ((coded.entry, coded.beats + [0]), (coded.entry, [coded.beats[0] | 1 << 200]),
                         (MISSING_ENTRY, []), (coded.entry | 1 << 31, coded.beats)):
        try:
            decode_tile(entry, beats)
        except ValueError:
            continue
        raise AssertionError(f"{entry:#x} accepted")


# Ports

class Port:
    def __init__(self):
        self.beats = []
        self.rng = random.Random(21)

    def line(self, pixels, channel=0, frame_start=False, frame_end=False, line_end=True):
        count = len(pixels) // 4
        for index in range(count):
            last = index == count - 1 and line_end
            self.beats.append(Beat(1, int(index == 0), int(last), int(frame_start and index == 0),
                                   int(frame_end and last), channel, pack_pixels(pixels[4 * index:4 * index + 4])))
            self.beats.append(Beat())

    def lines(self, count, width=32, channel=0, frame_start=True, frame_end=True):
        for index in range(count):
            pixels = [self.rng.getrandbits(12) for _ in range(width)]
            self.line(pixels, channel, frame_start and index == 0, frame_end and index == count - 1)

    def run(self):
        processor = PortProcessor(0).run(self.beats)
        counts = (len(processor.frames), processor.frames_broken, processor.lines_dropped, processor.rows_skipped)
        return processor, counts


def kinds(frame):
    return [("tile" if isinstance(event, Tile) else f"skip{event.rows}") for event in frame.events]


def test_clean_frame():
    port = Port()
    port.lines(8, width=48, channel=2)
    processor, counts = port.run()
    assert counts == (1, 0, 0, 0)
    frame = processor.frames[0]
    assert (frame.channel, frame.width, frame.tile_count(), frame.broken) == (2, 48, 6, False)
    assert [row_tiles(row) for row in frame.rows] == [[tile.pixels for tile in frame.events[3 * k:3 * k + 3]]
                                                      for k in range(2)]


def test_short_line_skips_its_row():
    port = Port()
    port.lines(5, frame_end=False)
    port.line([1] * 16)
    port.lines(6, frame_start=False)
    processor, counts = port.run()
    assert counts == (1, 1, 1, 1)
    assert kinds(processor.frames[0]) == ["tile", "tile", "skip1", "tile", "tile"]


def test_channel_and_orphan_lines():
    port = Port()
    port.lines(2, frame_start=False, frame_end=False)
    port.lines(1, frame_end=False)
    port.lines(1, channel=1, frame_start=False, frame_end=False)
    port.lines(6, frame_start=False)
    port.line([0] * 32, frame_end=True)
    processor, counts = port.run()
    assert counts == (1, 1, 4, 1)
    assert kinds(processor.frames[0]) == ["skip1", "tile", "tile"]


def test_consecutive_skips_merge():
    port = Port()
    port.lines(3, frame_end=False)
    port.line([0] * 16)
    port.lines(1, channel=3, frame_start=False, frame_end=False)
    port.lines(7, frame_start=False)
    processor, counts = port.run()
    assert counts == (1, 1, 2, 2)
    frame = processor.frames[0]
    assert kinds(frame) == ["skip2", "tile", "tile"]
    descriptors = list(frame.descriptors())
    assert descriptors[1] == ("skip", 0, 0, 2 | 2 << 8)
    assert descriptors[-1] == ("end", 0, 0, True)


def test_partial_last_row_and_single_line_frame():
    port = Port()
    port.lines(6)
    port.lines(1)
    processor, counts = port.run()
    assert counts == (2, 2, 0, 2)
    assert kinds(processor.frames[0]) == ["tile", "tile", "skip1"]
    assert kinds(processor.frames[1]) == ["skip1"]


def test_frame_start_on_open_frame():
    port = Port()
    port.lines(6, channel=1, frame_end=False)
    port.lines(4, channel=2, frame_end=False)
    port.lines(4, channel=1)
    processor, counts = port.run()
    assert counts == (3, 2, 0, 1)
    assert [frame.channel for frame in processor.frames] == [1, 2, 1]
    assert [frame.broken for frame in processor.frames] == [True, True, False]
    assert kinds(processor.frames[1]) == ["tile", "tile"]


def test_bad_first_line_closes_frame():
    port = Port()
    port.line([0] * 20, frame_start=True)
    port.lines(3, frame_start=False)
    port.line([0] * 2064, frame_start=True)
    port.lines(4)
    processor, counts = port.run()
    assert counts == (3, 2, 5, 0)
    assert list(processor.frames[0].descriptors()) == [("start", 0, 0), ("end", 0, 0, True)]
    assert processor.frames[2].tile_count() == 2


def test_long_line_in_frame():
    port = Port()
    port.lines(2, width=2048, frame_end=False)
    port.line([0] * 2052)
    port.lines(1, width=2048, frame_start=False)
    processor, counts = port.run()
    assert counts == (1, 1, 1, 1)


def test_interrupted_lines():
    port = Port()
    port.lines(5, frame_end=False)
    port.line([0] * 16, line_end=False)
    port.lines(6, frame_start=False)
    port.line([0] * 32, frame_start=True, line_end=False)
    port.lines(4)
    processor, counts = port.run()
    assert counts == (3, 2, 2, 1)
    assert kinds(processor.frames[0]) == ["tile", "tile", "skip1", "tile", "tile"]
    assert kinds(processor.frames[1]) == []


def test_ignored_beats_and_markers():
    port = Port()
    port.beats.append(Beat(0, 1, 1, 1, 1, 3, 0x1234))
    port.beats.append(Beat(1, 0, 1, 1, 1, 2, 0x5678))
    port.lines(4)
    clean = port.run()[0].frames[0]

    noisy = Port()
    noisy.beats = [beat if not beat.valid or beat.line_start or beat.line_end
                   else beat._replace(frame_start=1, frame_end=1, channel=3) for beat in port.beats]
    noisy.beats = [beat if beat.valid else Beat(0, 1, 1, 1, 1, 1, 0xFFFF) for beat in noisy.beats]
    processor, counts = noisy.run()
    assert counts == (1, 0, 0, 0)
    assert [tile.coded.entry for tile in processor.frames[0].events] == [tile.coded.entry for tile in clean.events]


# Address side

def coded_frame(port, channel, tiles, rows=None):
    frame = Frame(port, channel, width=16 * len(tiles[0]))
    for row in tiles:
        if row is None:
            frame.skip()
            continue
        for pixels in row:
            frame.events.append(Tile(encode_tile(pixels), pixels))
        frame.rows.append([[pixel for tile in row for pixel in tile[line]] for line in range(4)])
    return frame


def noise_tile(rng):
    return [[rng.getrandbits(16) for _ in range(16)] for _ in range(4)]


def test_payload_limit_and_exact_fit():
    rng = random.Random(31)
    tiles = [[noise_tile(rng) for _ in range(5)]]
    assert all(len(encode_tile(tile).beats) == 4 for tile in tiles[0])
    writer = Writer()
    writer.commit(0, Context(0x1000, 5 * 128, 0x9000, 5))
    writer.commit(1, Context(0x2000, 5 * 128 - 32, 0xA000, 5))
    fitted = writer.write_frame(coded_frame(0, 0, tiles))
    cut = writer.write_frame(coded_frame(0, 1, tiles))
    assert (fitted.status, fitted.tiles_dropped, fitted.entries_written) == (0, 0, 5)
    assert cut.status == STATUS_BROKEN | STATUS_PAYLOAD_LIMIT
    assert (cut.tiles_dropped, cut.entries_written, cut.payload_bytes) == (1, 4, 512)
    assert writer.tiles_dropped[0] == 1 and writer.frames_complete[0] == 2
    headers = [write for write in writer.writes if write.context == 1 and write.kind == "header"]
    assert [(write.address, write.strobes) for write in headers] == [(0xA000, [0xFFFF])]


def test_header_limit_with_zero_beat_tiles():
    zero = [[0] * 16 for _ in range(4)]
    writer = Writer()
    writer.commit(4, Context(0x4000, 0, 0x8000, 11))
    result = writer.write_frame(coded_frame(1, 0, [[zero] * 4] * 4))
    assert result.status == STATUS_BROKEN | STATUS_HEADER_LIMIT
    assert (result.entries_written, result.tiles_dropped) == (11, 5)
    assert [write.kind for write in writer.writes] == ["header", "header"]
    assert writer.writes[1].address == 0x8020 and writer.writes[1].strobes == [0xFFF]
    assert writer.memory.lines[0x8020][0] == bytes(32)


def test_missing_tiles_and_partial_header_beat():
    flat = [[[[7] * 16 for _ in range(4)] for _ in range(3)]]
    frame = coded_frame(2, 3, flat + [None, None] + flat)
    writer = Writer()
    writer.commit(11, Context(0x10000, 4096, 0x20000, 64))
    result = writer.write_frame(frame)
    assert result.status == 0 and result.entries_written == 12
    entries = [read_entry(writer.memory, writer.contexts[11], index) for index in range(12)]
    assert entries[3:9] == [MISSING_ENTRY] * 6
    assert entries[0] == entries[9] == 0x1000_0004
    assert writer.memory.lines[0x20020][1] == 0xFFFF
    tiles = read_frame(writer.memory, writer.contexts[11], 12)
    assert tiles[3:9] == [None] * 6 and tiles[11] == flat[0][2]


def test_limit_in_skipped_rows():
    flat = [[[[7] * 16 for _ in range(4)] for _ in range(2)]]
    writer = Writer()
    writer.commit(0, Context(0x10000, 4096, 0x20000, 3))
    result = writer.write_frame(coded_frame(0, 0, flat + [None] + flat))
    assert result.status == STATUS_BROKEN | STATUS_HEADER_LIMIT
    assert (result.entries_written, result.tiles_written, result.tiles_dropped) == (3, 2, 3)


def test_burst_split_at_4k():
    rng = random.Random(33)
    writer = Writer()
    writer.commit(0, Context(0x0FC0, 4096, 0x8000, 8))
    writer.write_frame(coded_frame(0, 0, [[noise_tile(rng)]]))
    payload = [(write.address, len(write.beats)) for write in writer.writes if write.kind == "payload"]
    assert payload == [(0x0FC0, 2), (0x1000, 2)]
    assert writer.split_bursts == 1


def test_empty_frames_complete():
    port = Port()
    port.line([0] * 20, frame_start=True, frame_end=True)
    engine = Engine({0: Context(0, 32, 0x100, 8)}).run([port.beats] + [[]] * 7)
    assert engine.writer.writes == []
    assert engine.counts()[0].frames_complete == 1
    assert engine.counts()[0].frames_broken == 1


# Generated cases

def test_drops_counts():
    expected = [(2, 1, 1, 1, 0), (2, 1, 4, 1, 0), (3, 2, 9, 1, 0), (3, 2, 0, 2, 0),
                (5, 1, 1, 1, 0), (3, 2, 0, 1, 0), (3, 2, 2, 1, 0), (1, 1, 1, 1, 0)]
    case = gen_cases.generate("drops")
    assert [tuple(vars(count).values()) for count in case.engine.counts()] == expected


def test_limits_counts():
    case = gen_cases.generate("limits")
    results = {result.frame.context: result for result in case.engine.writer.results}
    assert results[0].status & STATUS_PAYLOAD_LIMIT and results[1].status == 0
    assert results[6].status == STATUS_BROKEN | STATUS_HEADER_LIMIT and results[6].tiles_dropped == 28
    assert results[7].status == 0 and results[7].entries_written == 128
    assert results[8].entries_written == 0 and results[8].tiles_dropped == 16
    assert results[9].entries_written == 13 and results[9].tiles_dropped == 3
    assert results[12].status & STATUS_PAYLOAD_LIMIT and results[12].frame.broken


def test_every_frame_reads_back():
    for name in ("random", "edge", "drops"):
        for result in gen_cases.generate(name).engine.writer.results:
            writer = Writer()
            for write in result.writes:
                for index, (data, strobe) in enumerate(zip(write.beats, write.strobes)):
                    writer.memory.write(write.address + 32 * index, data, strobe)
            frame = result.frame
            expected = [tile for row in frame.rows for tile in (row_tiles(row) if row else [None] * frame.tiles_per_row)]
            assert result.entries_written == len(expected)
            assert read_frame(writer.memory, result.context, result.entries_written) == expected


def test_file_formats_and_repeatability():
    first = gen_cases.generate("limits").files()
    second = gen_cases.generate("limits").files()
    assert first == second
    widths = {"config.memh": 36, "expect.memh": 82, "expect_counts.memh": 40}
    for name, text in first.items():
        lines = text.splitlines()
        if name.startswith("stim_p"):
            assert all(len(line) == 18 for line in lines) and lines[-1] == "8" + "0" * 17
        elif name in widths:
            assert all(len(line) == widths[name] for line in lines), name
    assert len(first["expect_counts.memh"].splitlines()) == 8
    assert first["config.memh"].splitlines()[-1].startswith("ff")
    assert "gen_cases.py" in first["case.txt"]


def test_committed_cases_are_current():
    folder = gen_cases.CASES
    if not folder.exists():
        return
    for name in gen_cases.BUILDERS:
        for file, text in gen_cases.generate(name).files().items():
            assert (folder / name / file).read_text() == text, f"{name}/{file} is out of date"


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            print(f"ok   {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
