#!/usr/bin/env python3
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import srr_model as model

# component magnitudes as printed in the specification, section Symbol mapping
SPEC_MAGNITUDES = {
    2: [11585],
    10: [5181, 15543],
    42: [2528, 7584, 12641, 17697],
    170: [1257, 3770, 6283, 8796, 11309, 13823, 16336, 18849],
}

# rows of the specification's schedule table: M, radices, shifts, S, g, f
SPEC_SCHEDULE = [
    (1, [4, 3], [0, 2], 2, 2, 0.577),
    (2, [4, 2, 3], [0, 1, 2], 3, 2, 0.816),
    (243, [4, 3, 3, 3, 3, 3, 3], [0, 2, 1, 2, 2, 1, 2], 10, 6, 0.593),
    (256, [4, 4, 4, 4, 4, 3], [0, 2, 2, 2, 2, 2], 10, 6, 0.577),
    (270, [4, 2, 3, 3, 3, 3, 5], [0, 1, 2, 1, 2, 2, 2], 10, 6, 0.562),
]


def header_events(beats):
    parsed = model.parse_codeword(beats)
    return parsed, [name for name, _, _ in parsed.events]


def test_magnitudes():
    for scale_square, magnitudes in SPEC_MAGNITUDES.items():
        for index, magnitude in enumerate(magnitudes):
            assert model.component_magnitude(scale_square, 2 * index + 1) == magnitude


def test_mapper_points():
    assert model.map_points(0, [0, 0, 1, 1]) == [(11585, 11585), (-11585, 11585), (-11585, -11585), (11585, -11585)]
    assert model.map_points(1, [0, 1]) == [(11585, -11585)]
    assert model.map_points(2, [0, 0, 0, 0, 1, 1, 1, 1]) == [(5181, 5181), (-15543, -15543)]
    assert model.map_points(3, [0, 1, 1, 0, 1, 0]) == [(17697, -7584)]
    assert model.map_points(4, [0, 0, 1, 1, 1, 1, 1, 1]) == [(18849, 18849)]
    assert model.map_points(4, [0] * 8) == [(6283, 6283)]

    # every 256-QAM point is distinct and symmetric in sign
    points = set()
    for value in range(256):
        bits = [(value >> b) & 1 for b in range(8)]
        points.add(model.map_points(4, bits)[0])
    assert len(points) == 256
    assert all((-i, -q) in points for i, q in points)


def test_schedule_table():
    assert len(model.rb_counts()) == 53
    for num_rb, radices, shifts, total, gain, factor in SPEC_SCHEDULE:
        plan = model.schedule(num_rb)
        assert plan.radices == radices
        assert plan.shifts == shifts
        assert plan.total_shift == total
        assert plan.gain == gain
        assert abs(plan.folded_factor - factor) < 0.0005
    for num_rb in model.rb_counts():
        plan = model.schedule(num_rb)
        assert len(plan.radices) <= 7
        # the specification's integer rule gives a shift of 3 after some radix-5 stages
        assert all(0 <= shift <= 2 or (shift == 3 and radix == 5) for radix, shift in zip(plan.radices, plan.shifts))
        assert 0 <= plan.gain <= 7
        assert 0.5 <= plan.folded_factor <= 1.0


def test_butterfly_constants():
    assert model.OMEGA[3][1] == (-65536, -113512)
    assert model.OMEGA[5][1] == (40503, -124657)
    assert model.OMEGA[5][2] == (-106039, -77042)


def test_twiddle_table():
    sizes = [270, 3, 1]
    table = model.twiddle_table(sizes)
    assert table[270] == 271
    assert table[3] == 271 + 406
    assert table[1] == 271 + 406 + 5
    assert table[271] == 131072 << 18
    for num_rb in sizes:
        points = 12 * num_rb
        for exponent in range(points):
            w_i, w_q = model.twiddle_factor(table, table[num_rb], points, exponent)
            angle = 2 * math.pi * exponent / points
            assert abs(w_i - 131072 * math.cos(angle)) <= 0.5
            assert abs(w_q + 131072 * math.sin(angle)) <= 0.5

    # no table value lies near a rounding tie
    for num_rb in model.rb_counts():
        points = 12 * num_rb
        for index in range(points // 8 + 1):
            for value in (math.cos(2 * math.pi * index / points), math.sin(2 * math.pi * index / points)):
                fraction = value * 131072 - math.floor(value * 131072)
                assert abs(fraction - 0.5) > 1e-6


def test_dft_against_float():
    rng = random.Random(5)
    for num_rb in (1, 2, 5, 27, 135, 270):
        plan = model.schedule(num_rb)
        points = model.map_points(4, model.random_bits(8 * plan.points, rng))
        fixed = model.dft_fixed(points, num_rb)
        reference = model.dft_float(points)
        scale = 2.0 ** plan.total_shift
        for value, exact in zip(fixed, reference):
            assert abs(value[0] - exact.real / scale) < 4
            assert abs(value[1] - exact.imag / scale) < 4


def test_dft_impulse():
    # a single point at x[0] gives the same value in every bin
    plan = model.schedule(3)
    points = [(18849, -18849)] + [(0, 0)] * (plan.points - 1)
    expected = (model.rnd(18849 << 0, plan.total_shift), model.rnd(-18849, plan.total_shift))
    fixed = model.dft_fixed(points, 3)
    assert all(abs(i - expected[0]) <= 1 and abs(q - expected[1]) <= 1 for i, q in fixed)


def test_aligned_corners():
    # corners that follow bin 1031 of N = 3240 peak in that bin near (4/pi)·N·a
    plan = model.schedule(270)
    points = model.map_points(4, model.aligned_corner_bits(270, 1031))
    assert {abs(value) for point in points for value in point} == {18849}
    fixed = model.dft_fixed(points, 270)
    peak = max(range(plan.points), key=lambda index: abs(fixed[index][0]))
    assert peak == 1031
    expected = 4 / math.pi * plan.points * 18849 / 2 ** plan.total_shift
    assert abs(fixed[1031][0] - expected) < 0.01 * expected


def test_lane_r9():
    h = (24576, -24576)
    x = (30000, 30000)

    # product 1.373 in Q1.15 must keep its integer bit before the difference
    assert model.lane((-20000, 1000), h, x, 0) == (-32768, 1000)
    assert model.lane((20000, 0), (-24576, 24576), x, 0) == (32767, 0)
    assert model.lane((0, 0), h, x, 0) == (-32768, 0)
    assert model.lane((20000, 0), h, x, 0) == (20000 - 45000, 0)

    # half-up rounding in both signs
    assert model.lane((0, 0), (1, 0), (16384, -16384), 0) == (-1, 0)
    assert model.lane((0, 0), (1, 0), (16383, -16385), 0) == (0, 1)
    assert model.lane((0, 0), (1, 0), (1 << 8, -(1 << 8)), 6) == (-1, 0)

    # no product means E = Y
    assert model.lane((-32768, 32767), h, (0, 0), 6) == (-32768, 32767)


def test_header_fields():
    word = model.pack_header(17, 270, 4, True, True, 9, 5)
    assert word == 9 | (17 << 4) | (270 << 13) | (4 << 22) | (1 << 25) | (1 << 26) | (5 << 27)
    assert model.parse_header(word) == model.Header(9, 17, 270, 4, True, True)
    assert model.data_beat_count(270, 4) == 405
    assert model.data_beat_count(1, 0) == 1
    assert model.data_beat_count(0, 4) == 0


def test_header_rejection_rules():
    rng = random.Random(3)
    good = model.user_beats(model.pack_header(0, 2, 1), model.random_bits(48, rng))
    end = model.user_beats(model.pack_header(0, 0, 0, last_user=True), [])

    rule_one = model.user_beats(model.pack_header(0, 1, 5, last_user=True), []) + [(0, True)]
    parsed, names = header_events(rule_one)
    assert names == ["HDR_ERR"] and len(parsed.symbols) == 1 and parsed.leftover == 1

    rule_two = model.user_beats(model.pack_header(0, 7, 1), [0] * 168) + end
    parsed, names = header_events(rule_two)
    assert names == ["HDR_ERR"] and parsed.symbols[0].users == []

    rule_three = model.user_beats(model.pack_header(270, 4, 1), [0] * 96) + end
    assert header_events(rule_three)[1] == ["HDR_ERR"]

    rule_three_empty = model.user_beats(model.pack_header(274, 0, 0, last_user=True), [])
    parsed, names = header_events(rule_three_empty)
    assert names == ["HDR_ERR"] and parsed.symbols[0].descriptors[0].num_rb == 0

    rule_four = model.user_beats(model.pack_header(4, 2, 1), [0] * 48) + model.user_beats(model.pack_header(5, 1, 1), [0] * 24) + end
    parsed, names = header_events(rule_four)
    assert names == ["HDR_ERR"] and len(parsed.symbols[0].users) == 1

    rule_four_order = model.user_beats(model.pack_header(4, 2, 1), [0] * 48) + model.user_beats(model.pack_header(0, 1, 1), [0] * 24) + end
    assert header_events(rule_four_order)[1] == ["HDR_ERR"]

    seventeen = []
    for index in range(17):
        seventeen += model.user_beats(model.pack_header(2 * index, 1, 1, last_user=index == 16), [0] * 24)
    parsed, names = header_events(seventeen)
    assert names == ["HDR_ERR"] and len(parsed.symbols[0].users) == 16

    parsed, names = header_events(good + end)
    assert names == [] and len(parsed.symbols[0].users) == 1


def test_rejected_header_framing():
    rng = random.Random(4)

    # a rejected header without tlast swallows beats through the next tlast
    rejected = [(model.pack_header(0, 1, 6), False), (0, False), (0, True)]
    following = model.user_beats(model.pack_header(3, 1, 0, last_user=True), model.random_bits(12, rng))
    parsed, names = header_events(rejected + following)
    assert names == ["HDR_ERR"]
    assert [user.first_rb for user in parsed.symbols[0].users] == [3]

    # a rejected last header still ends the symbol and carries the slot flag
    beats = model.user_beats(model.pack_header(0, 7, 1, last_user=True, slot_first=True), [0] * 168)
    parsed, names = header_events(beats)
    assert parsed.symbols[0].slot_first
    assert parsed.symbols[0].descriptors == [model.Descriptor(0, 0, True, True, 0)]


def test_codeword_length_errors():
    rng = random.Random(6)
    beats = model.user_beats(model.pack_header(0, 1, 4, last_user=True), model.random_bits(96, rng))
    reference = model.parse_codeword(beats).symbols[0].users[0].points
    assert len(beats) == 3

    early = [(beats[0][0], False), (beats[1][0], True), (beats[2][0], True)]
    parsed, names = header_events(early)
    assert names == ["CW_LEN_ERR"] and parsed.symbols[0].users[0].points == reference

    missing = beats[:-1] + [(beats[-1][0], False)]
    parsed, names = header_events(missing)
    assert names == ["CW_LEN_ERR"] and parsed.symbols[0].users[0].points == reference

    empty = [(model.pack_header(0, 0, 0, last_user=True), False)]
    assert header_events(empty)[1] == ["CW_LEN_ERR"]


def random_channel(rng):
    return [model.channel_word([(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(8)]) for _ in range(273)]


def test_block_small():
    rng = random.Random(7)
    bits = model.random_bits(12 * 3 * 6, rng)
    codeword = model.symbol_beats([(5, 3, 3, bits)], slot_first=True) + model.symbol_beats([])
    channel = random_channel(rng)
    for lanes in (3, 4, 5):
        count = model.grid_beat_count(lanes)
        grid = [[rng.getrandbits(32 * lanes) for _ in range(count)] for _ in range(2)]
        result = model.run_block(codeword, [channel], grid, lanes)
        assert result.status == 0 and result.unused_channel_writes == 0
        assert [len(symbol) for symbol in result.echo] == [count, count]
        assert all(beat[1] == (index == count - 1) for symbol in result.echo for index, beat in enumerate(symbol))

        transformed = model.dft_fixed(model.map_points(3, bits), 3)
        for element in range(model.RE_COUNT):
            beat, lane_index = divmod(element, lanes)
            y = model.re_parts(model.unpack_beat(grid[0][beat], lanes)[lane_index])
            e = model.re_parts(model.unpack_beat(result.echo[0][beat][0], lanes)[lane_index])
            subcarrier = element // 8
            if 60 <= subcarrier < 96:
                h = model.channel_parts(channel[subcarrier // 12])[element % 8]
                assert e == model.lane(y, h, transformed[subcarrier - 60], 2)
            else:
                assert e == y
        assert result.echo[1] == [(beat & ((1 << (32 * lanes)) - 1) if index < count - 1 or lanes != 5 else beat & ((1 << 96) - 1), index == count - 1) for index, beat in enumerate(grid[1])]


def test_block_slots_and_errors():
    rng = random.Random(8)
    first = random_channel(rng)
    second = random_channel(rng)
    second_beats = [(word, index == 100) for index, word in enumerate(second)]
    codeword = model.symbol_beats([(0, 1, 1, model.random_bits(24, rng))])
    codeword += model.symbol_beats([(0, 1, 1, model.random_bits(24, rng))])
    codeword += model.symbol_beats([(0, 1, 1, model.random_bits(24, rng))], slot_first=True)
    grid = [[0] * model.grid_beat_count(4) for _ in range(3)]
    grid[2][5] = (0, True)
    result = model.run_block(codeword, [first, second_beats], grid, 4)
    assert [info.channel_write for info in result.symbols] == [0, None, 1]
    assert result.status == model.CHAN_LEN_ERR | model.GRID_LEN_ERR
    assert [name for name, _, _ in result.events] == ["CHAN_LEN_ERR", "GRID_LEN_ERR"]


def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s %s" % (name, type(error).__name__, error))
        else:
            passed += 1
            print("pass %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
