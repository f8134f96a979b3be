import math
import os
import random
import shutil
import sys
from fractions import Fraction

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_cases
import sva_model as model

CASES = os.path.join(make_cases.ROOT, "tests", "cases")
BOUND_SAMPLES = 100_000


# OPERANDS

def spread_component(rng):
    magnitude = rng.randint(0, 1 << rng.randint(0, 15))
    value = -magnitude if rng.random() < 0.5 else magnitude
    return max(-32768, min(32767, value))


def spread_operands(rng):
    g = (spread_component(rng), spread_component(rng))
    a = (spread_component(rng), spread_component(rng))
    if rng.random() < 0.3:
        # Sum much smaller than its terms
        offset = (spread_component(rng) >> rng.randint(0, 15), spread_component(rng) >> rng.randint(0, 15))
        b = tuple(max(-32768, min(32767, -x + d)) for x, d in zip(a, offset))
    else:
        b = (spread_component(rng), spread_component(rng))
    return g, (a[0] + b[0], a[1] + b[1])


def exact_weight(g, s):
    return Fraction(-(g[0] * s[0] + g[1] * s[1]), s[0] * s[0] + s[1] * s[1])


def clamp(value, low, high):
    return max(low, min(high, value))


def reference_output(g, s, w):
    # Plain restatement of the output step for directed checks
    out = []
    for gc, sc in zip(g, s):
        r = math.floor(Fraction(w * sc, 1 << 16) + Fraction(1, 2))
        out.append(clamp(gc + r, -32768, 32767))
    return tuple(out)


# CLRSB AND NORMALIZATION

@pytest.mark.parametrize("value, bits, expected", [
    (0, 16, 15), (-1, 16, 15), (1, 16, 14), (-2, 16, 14), (32767, 16, 0),
    (-32768, 16, 0), (16384, 16, 0), (-16384, 16, 1), (8191, 16, 2),
    (-65536, 17, 0), (65534, 17, 0), (32768, 17, 0), (-32768, 17, 1),
    (1, 17, 15), (0, 17, 16),
])
def test_clrsb(value, bits, expected):
    assert model.clrsb(value, bits) == expected


def test_clrsb_rejects_out_of_range():
    with pytest.raises(ValueError):
        model.clrsb(32768, 16)


@pytest.mark.parametrize("P", [10, 12, 14])
def test_normalization(P):
    rng = random.Random(P)
    for _ in range(20_000):
        g, s = spread_operands(rng)
        lg, gp = model.normalize(g, 16, P)
        ls, sp = model.normalize(s, 17, P)
        for value, shift, bits in ((g[0], lg, 16), (g[1], lg, 16), (s[0], ls, 17), (s[1], ls, 17)):
            assert -(1 << (bits - 1)) <= value << shift < 1 << (bits - 1)
        for value in gp + sp:
            assert -(1 << (P - 1)) <= value < 1 << (P - 1)
        if s != (0, 0):
            assert max(abs(sp[0]), abs(sp[1])) >= 1 << (P - 2)


# ERROR BOUND

@pytest.mark.parametrize("P", [10, 12, 14])
def test_error_bound(P):
    rng = random.Random(7 + P)
    worst_ratio = 0.0
    worst_case = None
    largest_quotient = 0
    tested = 0
    while tested < BOUND_SAMPLES:
        g, s = spread_operands(rng)
        if s == (0, 0):
            continue
        tested += 1
        wmax = rng.choice((0xFFFF, 0x8000, rng.randint(0, 0xFFFF)))
        W = model.weight(g, s, wmax, P)
        largest_quotient = max(largest_quotient, model.weight_terms(g, s, P)["q"])

        w = exact_weight(g, s)
        target = clamp(w, Fraction(0), Fraction(wmax, 1 << 16))
        error = abs(Fraction(W, 1 << 16) - target)
        rho_squared = Fraction(g[0] ** 2 + g[1] ** 2, s[0] ** 2 + s[1] ** 2)
        rho = math.sqrt(rho_squared)
        slack = 2.0 ** (4 - P) * rho + 2.0 ** -16 - float(error)
        if slack < 1e-9:
            # Close to the bound, decide exactly: (error - 2^-16)^2 <= 2^(8-2P) rho^2
            excess = error - Fraction(1, 1 << 16)
            assert excess <= 0 or excess * excess <= Fraction(1, 1 << (2 * P - 8)) * rho_squared, (g, s, wmax)
        if rho > 0:
            ratio = max(float(error) - 2.0 ** -16, 0.0) / (2.0 ** -P * rho)
            if ratio > worst_ratio:
                worst_ratio, worst_case = ratio, (g, s, wmax)
    assert largest_quotient < 1 << (P + 2)
    print(f"P={P}: {tested} operands, largest error {worst_ratio:.2f} x 2^-P rho "
          f"(bound 16) at g={worst_case[0]} s={worst_case[1]} wmax={worst_case[2]:#06x}, "
          f"largest Q {largest_quotient} < 2^{P + 2}")
    assert worst_ratio <= 16


@pytest.mark.parametrize("P", [10, 12, 14])
def test_quotient_range_at_extremes(P):
    # Largest |gp| against the smallest normalized |sp|
    for g in ((-32768, -32768), (32767, -32768), (-32768, 32767)):
        for s in ((-32768, 32768), (32768, 0), (-32769, 0), (32768, -32768), (1, 1), (-1, 0)):
            q = model.weight_terms(g, s, P)["q"]
            assert 0 <= q < 1 << (P + 2)


# DIRECTED LANE CASES

@pytest.mark.parametrize("P", [10, 12, 14])
def test_large_g_small_s(P):
    g, s = (0, 30000), (1000, -10)
    W = model.weight(g, s, 0xFFFF, P)
    w = exact_weight(g, s)
    assert abs(float(w) - 0.29997) < 1e-5
    rho = math.hypot(*g) / math.hypot(*s)
    assert abs(W / 65536 - float(w)) <= 2.0 ** (4 - P) * rho + 2.0 ** -16
    assert 0.28 < W / 65536 < 0.32


def test_zero_sum_passes_g():
    for g, a in (((1234, -5678), (100, 200)), ((-32768, 32767), (-32768, 32767)), ((5, 5), (0, 0))):
        b = make_cases.negate(a)
        if (a[0] + b[0], a[1] + b[1]) != (0, 0):
            continue
        assert model.weight(g, (0, 0), 0xFFFF) == 0
        assert model.solve(g, a, b, 0xFFFF) == g


def test_output_saturates():
    cases = [((30000, 32000), (-32768, 10000), (-32768, 10000), (None, 32767)),
             ((-30000, -32000), (32767, -10000), (32767, -10000), (None, -32768))]
    for g, a, b, saturated in cases:
        s = (a[0] + b[0], a[1] + b[1])
        W = model.weight(g, s, 0x8000)
        assert 0 < W < 0x8000
        y = model.solve(g, a, b, 0x8000)
        assert y == reference_output(g, s, W)
        assert y[1] == saturated[1]


def test_weight_zero_when_numerator_not_positive():
    # g along s gives a negative numerator, g across s gives zero
    assert model.weight((1000, 1000), (500, 500), 0xFFFF) == 0
    assert model.weight((1000, -1000), (500, 500), 0xFFFF) == 0
    assert model.solve((1000, -1000), (250, 250), (250, 250), 0xFFFF) == (1000, -1000)


@pytest.mark.parametrize("wmax", [0x0000, 0x0001, 0x8000, 0xFFFF])
def test_weight_clamps_at_wmax(wmax):
    # g = -s gives w = 1, above every wmax
    g, a, b = (-2000, 3000), (1000, -1500), (1000, -1500)
    s = (2000, -3000)
    assert model.weight(g, s, wmax) == wmax
    assert model.solve(g, a, b, wmax) == reference_output(g, s, wmax)


def test_wmax_zero_passes_g():
    rng = random.Random(5)
    for _ in range(2000):
        g, s = spread_operands(rng)
        assert model.weight(g, s, 0) == 0
        assert model.apply_weight(g, s, 0) == g


def test_minus_32768_operands():
    g = (-32768, -32768)
    assert model.normalize(g, 16, 12) == (0, (-2048, -2048))
    assert model.normalize((-65536, -65536), 17, 12) == (0, (-2048, -2048))
    assert model.solve(g, g, g, 0xFFFF) == g

    # w = 1 exactly, clamped to 0xFFFF: y = g + s - s / 2^16 rounds to 0
    a = b = (16384, 16384)
    assert model.weight(g, (32768, 32768), 0xFFFF) == 0xFFFF
    assert model.solve(g, a, b, 0xFFFF) == (0, 0)
    assert model.solve(g, a, b, 0x8000) == (-16384, -16384)

    # w just above 0.5 on a full-scale g
    g, s = (-32768, 0), (65534, 0)
    W = model.weight(g, s, 0xFFFF)
    assert abs(W / 65536 - 32768 / 65534) <= 2.0 ** -8 * 0.5 + 2.0 ** -16
    assert model.solve(g, (32767, 0), (32767, 0), 0xFFFF) == reference_output(g, s, W)


def test_pass_through_forces_zero_weight():
    assert model.solve((100, -7), (-50, 3), (-50, 3), 0xFFFF, pass_through=True) == (100, -7)
    assert model.solve((100, -7), (-50, 3), (-50, 3), 0xFFFF) != (100, -7)


KNOWN_OUTPUTS = [
    ((0, 30000), (500, -5), (500, -5), 0x8000, 12, (297, 29997)),
    ((-2000, 3000), (1000, -1500), (1000, -1500), 0x8000, 12, (-1000, 1500)),
    ((30000, 32000), (-32768, 10000), (-32768, 10000), 0x8000, 12, (11496, 32767)),
    pytest.param((30000, 32000), (-32768, 10000), (-32768, 10000), 0x8000, 12, (11497, 32767),
                 marks=pytest.mark.xfail(strict=True, reason="expected value wrong on purpose")),
]


@pytest.mark.parametrize("g, a, b, wmax, P, expected", KNOWN_OUTPUTS)
def test_known_outputs(g, a, b, wmax, P, expected):
    assert model.solve(g, a, b, wmax, P) == expected


# STREAM LEVEL

def random_lines(rng, S, L):
    return [[make_cases.random_sample(rng) for _ in range(S)] for _ in range(L)]


def brute_force_frame(lines, config, P=12):
    # Independent restatement: dictionaries for both passes, output decoded per beat index
    S, L, N = config["samples"], config["lines"], config["n"]
    x = {(j, k): lines[j][k] for j in range(L) for k in range(S)}
    r = {}
    for (j, k), g in x.items():
        edge = not (0 <= k - N and k + N < S)
        r[j, k] = model.solve(g, x.get((j, k - N), (0, 0)), x.get((j, k + N), (0, 0)),
                              config["wmax_range"], P, edge or config["bypass_range"])
    z = {}
    for (j, k), g in r.items():
        edge = not (0 <= j - N and j + N < L)
        z[j, k] = model.solve(g, r.get((j - N, k), (0, 0)), r.get((j + N, k), (0, 0)),
                              config["wmax_azimuth"], P, edge or config["bypass_azimuth"])
    out = []
    for index in range(L * S // 2):
        strip, within = divmod(index, 2 * S)
        column, pair = divmod(within, 2)
        line = 4 * strip + 2 * pair
        data = model.pack_beat(z[line, column], z[line + 1, column])
        out.append((data, within == 2 * S - 1, within % 64 == 63))
    return out


FRAME_SHAPES = [(32, 8, 1), (32, 8, 2), (64, 12, 1), (64, 12, 2), (96, 8, 2)]
BYPASS = [(False, False), (True, False), (False, True), (True, True)]


@pytest.mark.parametrize("S, L, N", FRAME_SHAPES)
@pytest.mark.parametrize("bypass", BYPASS)
def test_frame_against_brute_force(S, L, N, bypass):
    rng = random.Random(S * 100 + L * 10 + N)
    lines = random_lines(rng, S, L)
    config = model.make_config(S, L, N, rng.randint(0, 0xFFFF), rng.randint(0, 0xFFFF), *bypass)
    beats = make_cases.frame_beats(lines)
    expected = brute_force_frame(lines, config)
    for use_numpy in (False, True):
        engine = model.Engine(12, use_numpy=use_numpy)
        assert engine.run(beats, [config]) == expected
        assert engine.errors() == set()


def float_pass_check(before, after, config, axis, P=12):
    # Edges equal g exactly, interior within the output error bound of floating-point SVA
    S, L, N = config["samples"], config["lines"], config["n"]
    wmax = (config["wmax_range"] if axis == "range" else config["wmax_azimuth"]) / 65536
    for j in range(L):
        for k in range(S):
            g = before[j][k]
            if axis == "range":
                edge = k < N or k + N >= S
                a, b = (before[j][k - N], before[j][k + N]) if not edge else ((0, 0), (0, 0))
            else:
                edge = j < N or j + N >= L
                a, b = (before[j - N][k], before[j + N][k]) if not edge else ((0, 0), (0, 0))
            if edge:
                assert after[j][k] == g
                continue
            s = (a[0] + b[0], a[1] + b[1])
            w = 0.0 if s == (0, 0) else clamp(-(g[0] * s[0] + g[1] * s[1]) / (s[0] ** 2 + s[1] ** 2), 0.0, wmax)
            for c in range(2):
                ideal = clamp(g[c] + w * s[c], -32768, 32767)
                limit = 2.0 ** (4 - P) * math.hypot(*g) + 2.0 ** -16 * math.hypot(*s) + 1
                assert abs(after[j][k][c] - ideal) <= limit, (j, k, g, s)


def untranspose(out, config):
    S, L = config["samples"], config["lines"]
    lines = [[None] * S for _ in range(L)]
    for index, (data, _, _) in enumerate(out):
        strip, within = divmod(index, 2 * S)
        column, pair = divmod(within, 2)
        lower, upper = model.unpack_beat(data)
        lines[4 * strip + 2 * pair][column] = lower
        lines[4 * strip + 2 * pair + 1][column] = upper
    return lines


@pytest.mark.parametrize("S, L, N", FRAME_SHAPES)
def test_passes_against_floating_point(S, L, N):
    rng = random.Random(S + L + N)
    lines = random_lines(rng, S, L)
    beats = make_cases.frame_beats(lines)
    range_only = model.make_config(S, L, N, 0xC000, 0xC000, bypass_azimuth=True)
    after = untranspose(model.Engine().run(beats, [range_only]), range_only)
    float_pass_check(lines, after, range_only, "range")
    azimuth_only = model.make_config(S, L, N, 0xC000, 0xC000, bypass_range=True)
    after = untranspose(model.Engine().run(beats, [azimuth_only]), azimuth_only)
    float_pass_check(lines, after, azimuth_only, "azimuth")


def test_both_bypassed_is_transpose_only():
    rng = random.Random(11)
    lines = random_lines(rng, 64, 8)
    config = model.make_config(64, 8, 2, bypass_range=True, bypass_azimuth=True)
    assert untranspose(model.Engine().run(make_cases.frame_beats(lines), [config]), config) == lines


def test_output_flags():
    config = model.make_config(64, 8, 1)
    out = model.Engine().run(make_cases.frame_beats(random_lines(random.Random(2), 64, 8)), [config])
    assert [i for i, beat in enumerate(out) if beat[2]] == [63, 127, 191, 255]
    assert [i for i, beat in enumerate(out) if beat[1]] == [127, 255]


def test_numpy_matches_scalar_on_mixed_frames():
    rng = random.Random(99)
    configs = [model.make_config(128, 16, 2, 0xFFFF, 0x0001),
               model.make_config(64, 8, 1, 0x0000, 0xFFFF)]
    beats = []
    for config in configs:
        beats += make_cases.frame_beats(make_cases.random_frame(rng, config["samples"], config["lines"], config["n"]))
    assert model.Engine(12, False).run(beats, configs) == model.Engine(12, True).run(beats, configs)
    for P in (10, 14):
        assert model.Engine(P, False).run(beats, configs) == model.Engine(P, True).run(beats, configs)


# FRAMER

def test_short_frame_is_padded():
    rng = random.Random(21)
    config = model.make_config(32, 8, 2)
    first = make_cases.frame_beats(random_lines(rng, 32, 8))
    second = make_cases.frame_beats(random_lines(rng, 32, 8))
    short = first[:37]
    short[-1] = (short[-1][0], True, True)
    engine = model.Engine()
    out = engine.run(short + second, [config, config])

    padded = [data for data, _, _ in first[:37]] + [0] * (128 - 37)
    expected = model.Engine().frame(padded, config) + model.Engine().frame([d for d, _, _ in second], config)
    assert out == expected
    assert engine.errors() == {"SHORT_FRAME", "EOL_MISMATCH"}
    assert engine.events == [(0, "EOL_MISMATCH"), (0, "SHORT_FRAME")]


def test_long_frame_drops_through_next_eot():
    rng = random.Random(22)
    config = model.make_config(32, 8, 1)
    first = make_cases.frame_beats(random_lines(rng, 32, 8), eot_at_end=False)
    extra = [(rng.getrandbits(64), False, False) for _ in range(6)] + [(7, True, True)]
    second = make_cases.frame_beats(random_lines(rng, 32, 8))
    engine = model.Engine()
    out = engine.run(first + extra + second, [config, config])
    clean = model.Engine().run(make_cases.frame_beats(random_lines(random.Random(22), 32, 8)) + second,
                               [config, config])
    assert out == clean
    assert engine.errors() == {"LONG_FRAME"}


def test_wrong_eol_only_flags():
    rng = random.Random(23)
    config = model.make_config(64, 8, 2)
    good = make_cases.frame_beats(random_lines(rng, 64, 8))
    bad = list(good)
    for index in (3, 31, 200):
        data, eol, eot = bad[index]
        bad[index] = (data, not eol, eot)
    engine = model.Engine()
    assert engine.run(bad, [config]) == model.Engine().run(good, [config])
    assert engine.events == [(0, "EOL_MISMATCH")] * 3


def test_enable_clear_stops_framer():
    rng = random.Random(24)
    config = model.make_config(32, 8, 1)
    beats = make_cases.frame_beats(random_lines(rng, 32, 8)) * 2
    engine = model.Engine()
    out = engine.run(beats, [config, model.make_config(32, 8, 1, enable=False)])
    assert len(out) == 128 and engine.frame_count == 1


def test_open_frame_at_end_of_input():
    frames, events, open_beats = model.split_frames([(1, False, False)] * 10, [model.make_config(32, 8, 1)])
    assert frames == [] and events == [] and open_beats == 10


# CASE FILES

def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == make_cases.HEADER
    return [int(line, 16) for line in lines if not line.startswith("//")]


STREAM_CASES = ["workload", "n1", "stalls", "reconfig", "drain", "core_reset",
                "ring_reset", "both_resets", "ring", "bist", "framing"]


@pytest.mark.parametrize("case", STREAM_CASES)
def test_case_files_are_consistent(case):
    folder = os.path.join(CASES, case)
    meta = read_hex(os.path.join(folder, "meta.hex"))
    configs = read_hex(os.path.join(folder, "config.hex"))
    inputs = read_hex(os.path.join(folder, "input.hex"))
    outputs = read_hex(os.path.join(folder, "output.hex"))
    post = read_hex(os.path.join(folder, "input_post.hex"))
    pre = read_hex(os.path.join(folder, "output_pre.hex"))
    assert len(meta) == 10
    assert [meta[0], meta[1], meta[2], meta[3], meta[4]] == [len(configs), len(inputs), len(outputs), len(post), len(pre)]

    decoded = []
    for value in configs:
        ctrl = value >> 72
        decoded.append(model.make_config(value >> 56 & 0xFFFF, value >> 40 & 0xFFFF, 2 if ctrl & 8 else 1,
                                         value >> 24 & 0xFFFF, value >> 8 & 0xFFFF,
                                         bool(ctrl & 2), bool(ctrl & 4), bool(ctrl & 1)))
        assert value & 0xFF == 0

    # Replay the stored input through the model
    seed = meta[5] << 32 | meta[6]
    if seed:
        state, beats = seed, []
        for config in decoded:
            state, frame = make_cases.prng_beats(state, config)
            beats += frame
    else:
        source = post if meta[3] else inputs
        beats = [(v & model.MASK64, bool(v >> 64 & 1), bool(v >> 65 & 1)) for v in source]
    used = decoded[len(decoded) - meta[9]:] if meta[9] else decoded
    expected = model.Engine(make_cases.operand_bits()).run(beats, used)
    got = [(v & model.MASK64, bool(v >> 65 & 1), bool(v >> 64 & 1)) for v in outputs]
    assert expected[:len(got)] == got
    assert model.checksum(data for data, _, _ in expected) == meta[7] << 32 | meta[8]
    if not seed:
        assert len(expected) == len(got)


def test_cases_regenerate_identically():
    assert make_cases.check(make_cases.all_cases(), CASES) == []


def test_corrupted_case_file_is_reported(tmp_path):
    copy = tmp_path / "cases"
    shutil.copytree(CASES, copy)
    path = copy / "drain" / "output.hex"
    lines = path.read_text().splitlines()
    lines[5] = lines[5][:-1] + ("0" if lines[5][-1] != "0" else "1")
    path.write_text("\n".join(lines) + "\n")
    problems = make_cases.check(make_cases.all_cases(), str(copy))
    assert len(problems) == 1 and problems[0].startswith(str(path) + ":6:")


def count_branches(triplets, wmax, counts):
    for g, a, b in triplets:
        s = (a[0] + b[0], a[1] + b[1])
        if s == (0, 0):
            counts["zero_sum"] += 1
            continue
        W = model.weight(g, s, wmax)
        if model.weight_terms(g, s)["num"] <= 0:
            counts["num_not_positive"] += 1
        elif W == wmax:
            counts["clamped"] += 1
        else:
            counts["between"] += 1
        if any(not -32768 <= gc + ((W * sc + (1 << 15)) >> 16) <= 32767 for gc, sc in zip(g, s)):
            counts["saturated"] += 1


@pytest.mark.parametrize("axis", ["range", "azimuth"])
def test_case_data_hits_every_branch(axis):
    counts = dict.fromkeys(("zero_sum", "num_not_positive", "between", "clamped", "saturated"), 0)
    for case in ("stalls", "n1", "reconfig"):
        folder = os.path.join(CASES, case)
        beats = [(v & model.MASK64, bool(v >> 64 & 1), bool(v >> 65 & 1))
                 for v in read_hex(os.path.join(folder, "input.hex"))]
        configs = [model.make_config(v >> 56 & 0xFFFF, v >> 40 & 0xFFFF, 2 if v >> 75 & 1 else 1,
                                     v >> 24 & 0xFFFF, v >> 8 & 0xFFFF, bool(v >> 73 & 1), bool(v >> 74 & 1))
                   for v in read_hex(os.path.join(folder, "config.hex"))]
        frames, _, _ = model.split_frames(beats, configs)
        for config, data in frames:
            S, L, N = config["samples"], config["lines"], config["n"]
            lines = model.data_to_lines(data, config)
            if axis == "range" and not config["bypass_range"]:
                triplets = [(line[k], line[k - N], line[k + N]) for line in lines for k in range(N, S - N)]
                count_branches(triplets, config["wmax_range"], counts)
            if axis == "azimuth" and not config["bypass_azimuth"]:
                lines = model.range_pass(lines, config)
                triplets = [(lines[j][k], lines[j - N][k], lines[j + N][k]) for j in range(N, L - N) for k in range(S)]
                count_branches(triplets, config["wmax_azimuth"], counts)
    print(axis, counts)
    assert all(counts.values()), counts


@pytest.mark.parametrize("P", [10, 12, 14])
def test_normalized_quotient_above_one_is_not_saturated(P):
    # The normalized ratio is 2047/1024, near 2, with a shift difference of
    # 3. Saturating it at 1 before the shift would give w = 0.125 and y = -1023.
    g, a, b = (-2047, 0), (4096, 0), (4096, 0)
    terms = model.weight_terms(g, (8192, 0), P)
    assert terms["q"] > 1 << P
    W = model.weight(g, (8192, 0), 0x8000, P)
    assert abs(W - 0x3FF8) <= 16
    assert model.solve(g, a, b, 0x8000, P) in ((0, 0), (-1, 0), (1, 0))


# CLAMP COUNTS

V = (1000, -1500)


def scaled(sample, factor):
    return sample[0] * factor, sample[1] * factor


def blank_lines(S, L):
    return [[(0, 0)] * S for _ in range(L)]


def frame_data(lines):
    return [data for data, _, _ in make_cases.frame_beats(lines)]


def test_clamp_needs_weight_above_wmax():
    # g = -s gives W_raw = 2^16, above every wmax
    g, s = (-2000, 3000), (2000, -3000)
    assert model.weight_raw(g, s) == 1 << 16
    assert model.clamped(g, s, 0xFFFF)
    assert model.clamped(g, s, 0)

    # Equal to wmax is not a clamp, one LSB below it is
    g, s = (0, 30000), (1000, -10)
    w_raw = model.weight_raw(g, s)
    assert 0 < w_raw < 0xFFFF
    assert model.weight(g, s, w_raw) == w_raw
    assert not model.clamped(g, s, w_raw)
    assert model.clamped(g, s, w_raw - 1)


def test_weight_clamped_at_zero_never_counts():
    # Numerator negative, numerator zero and s = 0, against wmax = 0
    for g, s in (((1000, 1000), (500, 500)), ((1000, -1000), (500, 500)), ((1234, -5678), (0, 0))):
        assert model.weight_raw(g, s) == 0
        assert not model.clamped(g, s, 0)


def hand_lines():
    # Triples v, -2v, v: the centre solves to w = 1 and each side to w = 0.5
    # exactly (W_raw = 0x8000 at P = 10 to 14). Every other sample is 0.
    lines = blank_lines(32, 8)
    for j, k in ((3, 9), (0, 0), (7, 29)):
        lines[j][k:k + 3] = [V, scaled(V, -2), V]
    for j, k in ((2, 20), (0, 25)):
        for offset, sample in enumerate((V, scaled(V, -2), V)):
            lines[j + offset][k] = sample
    return lines


# Range: line 3 counts all three, line 0 loses column 0 and line 7 column 31
# to the edge, so 3 + 2 + 2. Azimuth: column 20 counts all three, column 25
# loses line 0, so 3 + 2. From wmax 0x8000 up the sides equal wmax and drop out.
HAND_COUNTS = [
    (0x0000, (7, 5)),
    (0x4000, (7, 5)),
    (0x7FFF, (7, 5)),
    (0x8000, (3, 2)),
    (0xFFFF, (3, 2)),
    pytest.param(0x8000, (3, 3), marks=pytest.mark.xfail(strict=True, reason="expected count wrong on purpose")),
]


@pytest.mark.parametrize("wmax, expected", HAND_COUNTS)
@pytest.mark.parametrize("P", [10, 12, 14])
def test_hand_checked_counts(wmax, expected, P):
    data = frame_data(hand_lines())
    config = model.make_config(32, 8, 1, wmax, wmax)
    assert model.clamp_counts(data, config, P, use_numpy=False) == expected
    assert model.clamp_counts(data, config, P, use_numpy=True) == expected


def test_hand_checked_counts_with_bypass():
    data = frame_data(hand_lines())
    assert model.clamp_counts(data, model.make_config(32, 8, 1, 0x4000, 0x4000, bypass_range=True)) == (0, 5)
    assert model.clamp_counts(data, model.make_config(32, 8, 1, 0x4000, 0x4000, bypass_azimuth=True)) == (7, 0)
    assert model.clamp_counts(data, model.make_config(32, 8, 1, 0, 0, True, True)) == (0, 0)


@pytest.mark.parametrize("N", [1, 2])
def test_edge_samples_never_count(N):
    # Every edge sample of line 3 and column 10 would solve to w = 1 against a
    # zero neighbour outside, and every solved sample near it to w = 0.
    S, L = 32, 8
    lines = blank_lines(S, L)
    for index, sample in enumerate((scaled(V, -1), V, scaled(V, 2))):
        lines[3][index * N] = sample
        lines[3][S - 1 - index * N] = sample
        lines[index * N][10] = sample
        lines[L - 1 - index * N][10] = sample
    assert model.clamped(scaled(V, -1), V, 0xFFFF)
    config = model.make_config(S, L, N, 0, 0)
    for use_numpy in (False, True):
        assert model.clamp_counts(frame_data(lines), config, use_numpy=use_numpy) == (0, 0)

    # The same edge pattern moved one sample and one line inwards counts
    inner = blank_lines(S, L)
    for index, sample in enumerate((scaled(V, -1), V, scaled(V, 2))):
        inner[3][N + index * N] = sample
        inner[N + index * N][10] = sample
    counts = model.clamp_counts(frame_data(inner), config)
    assert counts[0] >= 1 and counts[1] >= 1


def test_frame_without_clamps():
    # A constant frame has s = 2g everywhere, so every weight is 0
    lines = [[(-700, 1234)] * 64 for _ in range(8)]
    for wmax in (0, 0x8000, 0xFFFF):
        config = model.make_config(64, 8, 2, wmax, wmax)
        for use_numpy in (False, True):
            assert model.clamp_counts(frame_data(lines), config, use_numpy=use_numpy) == (0, 0)
    assert model.clamp_counts(frame_data(blank_lines(32, 8)), model.make_config(32, 8, 1, 0, 0)) == (0, 0)


def independent_counts(lines, config, P=12):
    # Restated from the table of solved samples, on dictionaries
    S, L, N = config["samples"], config["lines"], config["n"]
    x = {(j, k): lines[j][k] for j in range(L) for k in range(S)}
    counts = [0, 0]
    for index, (solved, step, wmax, bypass) in enumerate((
            (lambda j, k: N <= k <= S - N - 1, (0, N), config["wmax_range"], config["bypass_range"]),
            (lambda j, k: N <= j <= L - N - 1, (N, 0), config["wmax_azimuth"], config["bypass_azimuth"]))):
        y = dict(x)
        for (j, k), g in x.items():
            if bypass or not solved(j, k):
                continue
            a, b = x[j - step[0], k - step[1]], x[j + step[0], k + step[1]]
            s = (a[0] + b[0], a[1] + b[1])
            w_raw = model.weight_raw(g, s, P)
            counts[index] += w_raw > wmax
            y[j, k] = model.apply_weight(g, s, min(w_raw, wmax))
        x = y
    return tuple(counts)


@pytest.mark.parametrize("S, L, N, wmax", [(64, 16, 2, 0x1000), (96, 12, 1, 0x2000), (32, 8, 2, 0x0400)])
def test_frame_with_many_clamps(S, L, N, wmax):
    rng = random.Random(S + L + N + wmax)
    lines = make_cases.random_frame(rng, S, L, N, azimuth_opposite=True)
    config = model.make_config(S, L, N, wmax, wmax)
    expected = independent_counts(lines, config)
    assert model.clamp_counts(frame_data(lines), config, use_numpy=False) == expected
    assert model.clamp_counts(frame_data(lines), config, use_numpy=True) == expected
    assert expected[0] > L * (S - 2 * N) // 6
    assert expected[1] > S * (L - 2 * N) // 6

    # Range samples whose exact weight lies clear of wmax by the error bound
    surely_above = surely_below = 0
    for line in lines:
        for k in range(N, S - N):
            g = line[k]
            s = (line[k - N][0] + line[k + N][0], line[k - N][1] + line[k + N][1])
            if s == (0, 0):
                assert not model.clamped(g, s, wmax)
                continue
            w = exact_weight(g, s)
            bound = 2.0 ** -8 * math.hypot(*g) / math.hypot(*s) + 2.0 ** -16
            if w > wmax / 65536 + bound:
                surely_above += 1
                assert model.clamped(g, s, wmax), (g, s)
            elif w < wmax / 65536 - bound:
                surely_below += 1
                assert not model.clamped(g, s, wmax), (g, s)
    assert surely_above > 0 and surely_below > 0


def test_full_size_counts_need_21_bits():
    config = model.make_config(1024, 1024, 2, 0x1000, 0x1000)
    _, beats = make_cases.prng_beats(0x5EED, config)
    range_count, azimuth_count = model.clamp_counts([data for data, _, _ in beats], config, 10, use_numpy=True)
    print(f"1,024 x 1,024 at wmax 0x1000: range {range_count}, azimuth {azimuth_count}")
    assert 65535 < range_count <= 1024 * 1020
    assert 65535 < azimuth_count <= 1024 * 1020


def test_engine_keeps_counts_of_every_frame():
    rng = random.Random(31)
    first = make_cases.random_frame(rng, 64, 8, 2)
    second = hand_lines()
    configs = [model.make_config(64, 8, 2, 0x2000, 0x3000), model.make_config(32, 8, 1, 0x8000, 0x8000)]
    engine = model.Engine()
    assert engine.held_clamps() == (0, 0)
    engine.run(make_cases.frame_beats(first) + make_cases.frame_beats(second), configs)
    assert engine.clamps == [independent_counts(first, configs[0]), (3, 2)]
    assert engine.held_clamps() == (3, 2)


def test_padded_frame_counts_its_zero_beats():
    rng = random.Random(32)
    config = model.make_config(32, 8, 2, 0x1000, 0x1000)
    beats = make_cases.frame_beats(make_cases.random_frame(rng, 32, 8, 2))[:50]
    beats[-1] = (beats[-1][0], False, True)
    engine = model.Engine()
    engine.run(beats, [config])
    padded = [data for data, _, _ in beats] + [0] * (128 - 50)
    assert engine.clamps == [model.clamp_counts(padded, config)]
    assert engine.events == [(0, "SHORT_FRAME")]
