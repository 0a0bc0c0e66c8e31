import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ifec_model as model


def all_reliable(value=7):
    return [value] * 128


# inner code

def test_columns():
    assert model.COLUMN[:5] == [3, 5, 6, 7, 9]
    assert model.COLUMN[119] == 127
    assert model.COLUMN[120:127] == [1, 2, 4, 8, 16, 32, 64]
    assert model.POSITION[12] == 7


def test_encoder_by_hand():
    # message bit 0 has column 3, so parity bits 120 and 121 are set and three ones make c[127] one
    assert model.encode(1) == 1 | 3 << 120 | 1 << 127
    # column 127 sets all seven parity bits, eight ones in all, so c[127] stays zero
    assert model.encode(1 << 119) == 1 << 119 | 0x7F << 120


def test_single_error():
    # error at 5 (column 10); pattern 0 flips 5 with metric 7, pattern 3 flips 0, 1 and 7 with metric 21
    hard = 1 << 5
    decoded = model.chase_decode(hard, all_reliable())
    assert decoded.word == 0
    assert decoded.winner == 0
    assert decoded.flips == (5,)
    assert decoded.corrected


def test_overall_parity_error():
    hard = model.encode(0x123456789) ^ 1 << 127
    decoded = model.chase_decode(hard, all_reliable())
    assert decoded.flips == (127,)
    assert decoded.corrected


def test_equal_metrics_take_smallest_pattern():
    # errors at 0 and 1 with equal reliabilities; patterns 1 and 3 both give flips {0, 1}
    decoded = model.chase_decode(0b11, all_reliable(2))
    assert decoded.word == 0
    assert decoded.winner == 1
    assert decoded.flips == (0, 1)


def test_reliability_ties_order_by_index():
    # positions 40 and 9 share the lowest reliability, so 9 is lambda(0) and 40 is lambda(1)
    rel = all_reliable(6)
    rel[40] = 0
    rel[9] = 0
    rel[70] = 1
    rel[100] = 1
    hard = model.encode(0) ^ 1 << 40 ^ 1 << 100
    decoded = model.chase_decode(hard, rel)
    assert decoded.word == 0
    assert decoded.winner == 2
    assert decoded.flips == (40, 100)


def test_flip_of_each_least_reliable_position():
    # errors at lambda(k) and at 60; the right candidate costs 1 + 4, while any other single
    # flip of a least reliable position leaves a third error of reliability 7 and costs 8
    base = model.encode(0xABCDEF0123456789ABCDEF)
    for patterns, least in ((8, [3, 17, 88]), (16, [3, 17, 88, 121])):
        for k, position in enumerate(least):
            rel = all_reliable(7)
            for other in least:
                rel[other] = 1
            rel[60] = 4
            hard = base ^ 1 << position ^ 1 << 60
            decoded = model.chase_decode(hard, rel, patterns)
            assert decoded.word == base, k
            assert decoded.winner == 1 << k
            assert decoded.flips == tuple(sorted((position, 60)))


def test_double_error_counts_as_uncorrectable():
    # two flips: syndrome 3 ^ 5 = 6, even parity; the search still corrects it
    reliability = all_reliable()
    reliability[0] = 0
    reliability[1] = 0
    decoded = model.chase_decode(0b11, reliability)
    assert decoded.uncorrectable
    assert decoded.word == 0
    decoded = model.chase_decode(0b111, all_reliable())
    assert not decoded.uncorrectable


def test_clean_word():
    word = model.encode(0x5555)
    decoded = model.chase_decode(word, all_reliable(0))
    assert decoded.word == word
    assert not decoded.corrected
    assert decoded.winner == 0


# generators

def test_xorshift_by_hand():
    assert model.xorshift(1) == 0x42021
    assert model.generator_constant(0) == 0x9E3779B9
    assert model.generator_constant(1) == 0x3C6EF372
    assert model.generator_load(0, 5) == model.generator_constant(5)
    assert model.generator_load(0x9E3779B9, 0) == 0x9E3779B9
    assert model.generator_load(0x9E3779B9, 1) == 0x9E3779B9 ^ 0x3C6EF372


# codeword arithmetic

def test_symbol_places():
    assert model.symbol_place(0, 0, 0, 0) == (0, 0)
    assert model.symbol_place(22, 2, 4, 0) == (1, 0)
    assert model.symbol_place(45, 1, 2, 0) == (2, 0)
    assert model.symbol_place(67, 3, 5, 0) == (2, 543)
    assert model.symbol_place(68, 0, 0, 0) == (3, 0)
    assert model.symbol_place(-1, 3, 5, 0) == (65535, 543)
    assert model.first_start_after(0, 0) == 1
    assert model.first_start_after(22, 0) == 2
    assert model.first_start_after(67, 0) == 3
    assert model.at_or_after(3, 65535)
    assert not model.at_or_after(65535, 3)


# whole unit

def never(edge):
    return False


def test_latency():
    rel = 0
    hard = model.encode(0x1234) | model.encode(0x5678) << 128
    result = model.UnitModel().run(600, {100: (0, hard, rel)}, never, never, [])
    assert list(result.outputs) == [100 + 398]
    data, source = result.outputs[498]
    assert source == 100
    assert data == hard


def test_reset_release_and_first_sample():
    def reset_low(edge):
        return edge <= 10
    beats = {edge: (0, 0, 0) for edge in (12, 13, 14)}
    result = model.UnitModel().run(500, beats, reset_low, never, [])
    assert result.first_sample_edges == [13]
    assert sorted(result.outputs) == [13 + 398, 14 + 398]


def test_test_mode_stretch():
    # no macro writes at edges 600 to 699; the output at 750 would carry beat 352, but column 2
    # missed its write at 620 and returns the word written at 492, which holds beat 224, while
    # column 1 keeps beat 352 and passes it on 128 cycles late
    rel = (1 << 768) - 1
    beats = {edge: (0, model.encode(edge) | model.encode(edge + 5000) << 128, rel) for edge in range(50, 1200)}
    result = model.UnitModel().run(1300, beats, never, never, [], lambda edge: 600 <= edge < 700)
    data, source = result.outputs[750]
    assert source == 224
    assert data == beats[224][1]
    assert result.outputs[1150] == (beats[752][1], 752)
    assert result.outputs[878] == (beats[352][1], 352)


def test_phase_lock():
    # framing with origin 0: the first marker to reach a point is row 2's, on line beat 6
    # (RS-order beat -250), at edge 100 + 6 + 140, and it locks phase 0
    beats = {}
    for line in range(400):
        marker = 0
        for row in range(3):
            if (line - 128 * row) % 68 == model.MARKER_BEAT[row]:
                marker |= 1 << row
        beats[100 + line] = (marker, 0, 0)
    unit = model.UnitModel()
    result = unit.run(900, beats, never, never, [])
    assert not result.locked_at(245)
    assert result.locked_at(246)
    assert unit.phase == 0
    assert result.counters_at(900)[3] == 0


def test_burst_positions():
    # burst on positions 8 to 13 of every codeword, locked at phase 0 from edge 246
    beats = {}
    for line in range(700):
        marker = 0
        for row in range(3):
            if (line - 128 * row) % 68 == model.MARKER_BEAT[row]:
                marker |= 1 << row
        beats[100 + line] = (marker, 0, 0)
    settings = model.Settings(mode=model.MODE_BURST, burst_start=8, burst_length=6)
    transfers = [model.Transfer(settings, land_edge=50)]
    result = model.UnitModel().run(1300, beats, never, never, transfers)
    places = {(hit[1], hit[4], hit[5]) for hit in result.hit_log}
    # codeword 2 starts at symbol 8 of beat 45: its positions 8 to 13 are row 2 symbols 4, 5 and
    # row 3 symbols 0 to 3 of beat 45
    assert (2, 2, 8) in places and (3, 2, 13) in places
    # codeword 3 starts at beat 68: positions 8 to 11 in row 1, 12 and 13 in row 2
    assert (1, 3, 8) in places and (2, 3, 13) in places
    for row, codeword, position in places:
        assert 8 <= position <= 13


# register port

def test_identifier():
    assert model.IDENTIFIER >> 16 == 0x1FEC
    assert model.IDENTIFIER >> 8 & 0xFF == 1
    assert model.IDENTIFIER & 0xFF == 2


def test_reset_seen_and_unseen():
    # reg_clk edges at 3, 13, 23 ns and on; rst_n falls at 4 ns, so edges 2 and 3 can see it
    assert model.reg_edge_after(13000) == 2
    assert model.reset_seen(4000) == (2, 3)
    # rst_n rises at 54 ns; the clk reset synchronizer releases at clk edge 59 (55.519 ns), and
    # the port stops seeing the reset at edge 7 (73 ns) or 8
    assert model.reset_unseen(54000, 941) == (7, 8)


def test_counter_clear():
    port = model.CounterPort(941)
    held = (5, 6, 7, 8)
    port.snapshot(1, held)
    seen, unseen = port.clk_reset(4000, 54000)
    assert (seen, unseen) == ((2, 3), (7, 8))

    # at or before the seen edge the held words, the third edge only with a late synchronizer
    assert port.read(2) == held
    assert port.read(3) == held

    # no clk-side acknowledge while the reset is seen for certain, zero once it is no longer seen
    assert port.read(4) is None
    assert port.read(7) is None
    assert port.read(8) == (0, 0, 0, 0)
    assert port.read(30) == (0, 0, 0, 0)

    # a SNAPSHOT that waited through the reset ends the clear with its own copy
    port.snapshot(12, (1, 0, 0, 0))
    assert port.read(12) == (0, 0, 0, 0)
    assert port.read(13) == (1, 0, 0, 0)


def test_snapshot_at_the_seen_edge():
    # the copy was taken before the reset, and the clear set at the same edge wins
    port = model.CounterPort(941)
    port.snapshot(1, (5, 6, 7, 8))
    port.clk_reset(4000, 54000)
    port.snapshot(2, (9, 9, 9, 9))
    assert port.read(3) == (9, 9, 9, 9)
    assert port.read(9) == (0, 0, 0, 0)


def test_snapshot_cut_by_reg_reset():
    # a request that rose before reg_rst_n fell leaves its copy, hidden while the clear is set
    port = model.CounterPort(941)
    port.snapshot(1, (5, 6, 7, 8))
    port.copy(10, (9, 9, 9, 9))
    assert port.read(11) == (5, 6, 7, 8)
    assert port.read(12) == (9, 9, 9, 9)

    port.clk_reset(204000, 254000)
    port.copy(40, (3, 3, 3, 3))
    assert port.read(42) == (0, 0, 0, 0)
    port.snapshot(50, (4, 4, 4, 4))
    assert port.read(51) == (4, 4, 4, 4)


if __name__ == "__main__":
    failures = 0
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        try:
            test()
            print(f"pass {test.__name__}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL {test.__name__} {error}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)
