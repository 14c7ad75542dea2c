import cmath
import math
import os
import random
import re

import numpy
import pytest

import csi_model as model
import float_check
import gen_cases
import gen_tables

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# bits per layer and subband on a joint score, as the specification states it
ACCURACY_BOUND = 0.05


# rounding

def test_rnd_rounds_half_up():
    assert [model.rnd(x, 1) for x in (-5, -4, -3, -1, 0, 1, 3, 5)] == [-2, -2, -1, 0, 0, 1, 2, 3]
    assert model.rnd(256, 9) == 1
    assert model.rnd(255, 9) == 0
    assert model.rnd(-256, 9) == 0
    assert model.rnd(-257, 9) == -1
    for x in range(-3000, 3000, 7):
        assert model.rnd(x, 4) == math.floor(x / 16 + 0.5)


def test_sat_is_signed():
    assert model.sat(40000, 16) == 32767
    assert model.sat(-40000, 16) == -32768
    assert model.sat(-32768, 16) == -32768
    assert model.sat(1 << 31, 32) == (1 << 31) - 1
    assert model.sat(-5, 24) == -5


# tables

def test_phase_table_formula():
    for e, (re_value, im_value) in enumerate(model.PHASE_TABLE):
        exact = 512 * cmath.exp(1j * math.pi * (2 * e + 1) / 16)
        assert abs(re_value - exact.real) <= 0.5
        assert abs(im_value - exact.imag) <= 0.5
        assert model.phase_weight(e + 4) == (-im_value, re_value)
    assert max(max(abs(re_value), abs(im_value)) for re_value, im_value in model.PHASE_TABLE) == 502


def test_rsqrt_table_formula():
    for index, seed in enumerate(model.RSQRT_TABLE):
        fraction = index % 32
        centre = (1 + (fraction + 0.5) / 32) * (2 if index >= 32 else 1)
        assert abs(seed - 32768 / math.sqrt(centre)) <= 0.5
    assert model.RSQRT_TABLE[0] == 32515
    assert model.RSQRT_TABLE[63] == 16448


def test_log2_table_formula():
    for fraction, value in enumerate(model.LOG2_TABLE):
        assert abs(value - 256 * math.log2(1 + (fraction + 0.5) / 32)) <= 0.5
    assert model.LOG2_TABLE[0] == 6
    assert model.LOG2_TABLE[31] == 253


def package_tables(text):
    tables = {}
    for name, body in re.findall(r"function automatic [^;]*? (\w+)\(input[^;]*;\n(.*?)endfunction",
                                 text, re.S):
        values = {}
        for index, sign, value in re.findall(r"\d+'d(\d+): \w+ = (-?)\d+'s?d(\d+);", body):
            values[int(index)] = -int(value) if sign else int(value)
        tables[name] = [values[index] for index in range(len(values))]
    return tables


def test_rtl_tables_match_model():
    with open(os.path.join(ROOT, "rtl", "csi_tables_pkg.sv")) as handle:
        text = handle.read()
    assert text == gen_tables.package_text()
    tables = package_tables(text)
    assert tables["phase_re"] == [re_value for re_value, _ in model.PHASE_TABLE]
    assert tables["phase_im"] == [im_value for _, im_value in model.PHASE_TABLE]
    assert tables["rsqrt_seed"] == model.RSQRT_TABLE
    assert tables["log2_fraction"] == model.LOG2_TABLE


# reciprocal square root and log2

def sample_inputs():
    # every mantissa and rounding bit pattern of rsqrt, then larger values
    generator = random.Random(7)
    values = list(range(1, 1 << 18))
    values += [1 << e for e in range(18, 31)] + [(1 << e) - 1 for e in range(18, 32)]
    values += [generator.randrange(1 << e, 1 << (e + 1)) for e in range(18, 31) for _ in range(2000)]
    return values


def test_rsqrt_against_math():
    # measured: largest relative error 1.28e-4 (x = 135,130)
    worst = 0.0
    for x in sample_inputs():
        y, k = model.rsqrt(x)
        assert 0 <= k <= 15
        assert 16384 <= y <= 32768
        exact = 1 / math.sqrt(x * 2 ** -20)
        worst = max(worst, abs(y * 2 ** -15 * 2 ** (10 - k) / exact - 1))
    assert worst < 1.3e-4
    assert model.rsqrt(1 << 20) == (32765, 10)
    assert model.rsqrt(1) == (32765, 0)
    assert model.rsqrt((1 << 31) - 1) == (23170, 15)


def test_rsqrt_range_checked():
    with pytest.raises(ValueError):
        model.rsqrt(0)
    with pytest.raises(ValueError):
        model.rsqrt(1 << 31)


def test_log2q_against_math():
    # measured: largest error 0.0234 bits (x = 1, mantissa exactly 1)
    worst = 0.0
    previous = None
    for x in sorted(sample_inputs()):
        value = model.log2q(x)
        worst = max(worst, abs(value / 256 - math.log2(x * 2 ** -20)))
        if previous is not None:
            assert value >= previous
        previous = value
    assert worst <= 6 / 256
    assert model.log2q(1 << 20) == 6
    assert model.log2q(1) == -5114
    assert model.log2q(3 << 20) == 256 + 154


# codebook

def test_hypothesis_counts():
    expected = {(0, 1): 32, (0, 2): 32, (0, 3): 64, (1, 1): 64, (1, 2): 128, (1, 3): 192, (1, 0): 0}
    for (ports8, rank_allow), count in expected.items():
        assert len(model.hypotheses(ports8, rank_allow, 0xFFFF)) == count


def test_hypothesis_order_and_codes():
    for ports8 in (0, 1):
        elements = 2 + 2 * ports8
        beam_count = 4 * elements
        found = model.hypotheses(ports8, 3, 0xFFFF)
        assert [h.index for h in found] == list(range(len(found)))
        for h in found:
            assert h.code == (h.rank2 << 8) | (h.l << 4) | (h.i13 << 2) | h.n
            if h.rank2:
                assert h.index == 4 * beam_count + (h.l * elements + h.i13) * 2 + h.n
                assert h.l2 == (h.l + 4 * h.i13) % beam_count
            else:
                assert h.index == 4 * h.l + h.n
                assert h.i13 == 0
    assert model.hypotheses(1, 2, 0xFFFF)[2].code == 0x104


def test_beam_restriction():
    # rank 2 needs both beams; beams at or above NB do not exist
    assert [(h.l, h.l2) for h in model.hypotheses(1, 2, (1 << 3) | (1 << 11))] == \
        [(3, 3), (3, 3), (3, 11), (3, 11), (11, 11), (11, 11), (11, 3), (11, 3)]
    assert [(h.l, h.l2) for h in model.hypotheses(1, 2, 1 << 3)] == [(3, 3), (3, 3)]
    assert model.hypotheses(0, 3, 0xFF00) == []
    assert [h.code for h in model.hypotheses(0, 1, 0xFF01)] == [0, 1, 2, 3]
    assert model.hypotheses(1, 3, 0) == []


def test_weight_exponents():
    assert model.weight_exponents(1, 1, 3, 7, 1) == [[0, 3, 6, 9, 4, 7, 10, 13],
                                                     [0, 7, 14, 5, 12, 3, 10, 1]]
    assert model.weight_exponents(0, 1, 5, 1, 0) == [[0, 10, 0, 10], [0, 2, 8, 10]]
    assert model.weight_exponents(0, 0, 2, 2, 3) == [[0, 4, 12, 0]]
    assert model.weights(1, 0, 0, 0, 0) == [[(502, 100)] * 8]


# projection and gram entries

def test_projection_by_hand():
    samples = [[(1000, -500), (0, 0), (0, 0), (0, 0)]] * 4
    layer = [model.phase_weight(e) for e in (0, 4, 8, 12)]
    g = model.project(samples, [layer])
    exact_re = 1000 * 502 + 500 * 100
    exact_im = 1000 * 100 - 500 * 502
    assert g[0][0] == (model.rnd(exact_re, 9), model.rnd(exact_im, 9))


def test_gram_entries_by_hand():
    g_a = [[(12, 4), (0, 8), (0, 0), (-4, 0)], [(4, 0), (0, 0), (0, 0), (0, 0)]]
    g_b = [[(0, 4), (8, 0), (0, 0), (0, 0)]]

    # conj(4j) (12 + 4j) + 8 (8j) = 16 + 16j, and conj(4j) 4 = -16j
    entries = model.gram_b(g_a, g_b, 0, 3)
    assert entries["d0"] == 20 + 8
    assert entries["c00"] == (4, 4)
    assert entries["c01"] == (0, -4)
    assert [entries[name] for name in ("d1", "x10", "c10", "c11")] == [None] * 4

    # conj(4) (12 + 4j) = 48 + 16j
    entries = model.gram_a(g_a, 5, 4)
    assert entries["d0"] == 60 + 80
    assert entries["d1"] == 4 + 80
    assert entries["x10"] == (12, 4)
    assert entries["c00"] is None


def random_pair(generator, mix, level=300.0, snr_db=15.0):
    (ports8_a, rank_a), (ports8_b, rank_b) = float_check.MIXES[mix]
    return (float_check.random_channel(generator, ports8_a, level), ports8_a,
            float_check.pick(generator, ports8_a, rank_a),
            float_check.random_channel(generator, ports8_b, level), ports8_b,
            float_check.pick(generator, ports8_b, rank_b), float_check.noise_for(level, snr_db))


def rotated_score(channel_a, ports8_a, hypothesis_a, channel_b, ports8_b, hypothesis_b, noise, rotation):
    def layer_weights(ports8, hypothesis):
        exponents = model.weight_exponents(ports8, hypothesis.rank2, hypothesis.l, hypothesis.l2,
                                           hypothesis.n)
        return [[model.phase_weight(e + rotation) for e in layer] for layer in exponents]

    weights_a = layer_weights(ports8_a, hypothesis_a)
    weights_b = layer_weights(ports8_b, hypothesis_b)
    shift_a = model.shift(ports8_a, hypothesis_a.rank2)
    shift_b = model.shift(ports8_b, hypothesis_b.rank2)
    total = 0
    grams = []
    for subband in range(model.SUBBANDS):
        g_a = model.project(channel_a[subband], weights_a)
        g_b = model.project(channel_b[subband], weights_b)
        factor = model.factor_a(model.gram_a(g_a, noise, shift_a))
        gram = model.gram_b(g_a, g_b, noise, shift_b)
        total += sum(model.terms(factor["d2"], noise, shift_a))
        total += sum(model.terms(model.factor_b(gram, factor)["d2"], noise, shift_b))
        grams.append((g_a, g_b, gram))
    return total, grams


def test_common_rotation_float():
    # review case R10: a common phase on every weight leaves every Gram entry unchanged
    generator = numpy.random.default_rng(10)
    for mix in ("8r2-8r2", "4r1-8r1", "8r1-8r2"):
        pair = random_pair(generator, mix)
        reference = float_check.float_terms(*pair)
        for rotation in (math.pi / 16, 1.0, 3 * math.pi / 2):
            rotated = float_check.float_terms(*pair, rotation=rotation)
            assert numpy.max(numpy.abs(rotated - reference)) < 1e-9


def test_common_rotation_fixed_point():
    # A quarter turn of the table is exact (W[e + 4] = j W[e]), so the Gram entries of a subband
    # change only where a projection rounds a tie. Other turns change the table's rounding, and
    # the score then moves within the accuracy bound (measured up to 40 LSB on 2 to 4 layers).
    generator = numpy.random.default_rng(11)
    quarter_equal = 0
    for mix in ("8r2-8r2", "4r1-8r1", "8r1-8r2", "8r2-4r2"):
        pair = random_pair(generator, mix)
        layers = pair[2].rank2 + pair[5].rank2 + 2
        base, base_grams = rotated_score(*pair, 0)
        for rotation in range(1, 16):
            score, grams = rotated_score(*pair, rotation)
            assert abs(score - base) <= 2 * ACCURACY_BOUND * 256 * 32 * layers
            if rotation % 4:
                continue
            turn = 1j ** (rotation // 4)
            for (g_a, g_b, gram), (base_a, base_b, base_gram) in zip(grams, base_grams):
                exact = all(complex(*value) == turn * complex(*original)
                            for columns, originals in ((g_a, base_a), (g_b, base_b))
                            for column, original_column in zip(columns, originals)
                            for value, original in zip(column, original_column))
                if exact:
                    assert gram == base_gram
                    quarter_equal += 1
    assert quarter_equal > 100


# cholesky columns and scores

def test_factor_by_hand():
    gram = dict(d0=1 << 22, d1=(1 << 22) + 5, x10=(1 << 21, 0), c00=None, c01=None, c10=None, c11=None)
    factor = model.factor_a(gram)
    assert factor["d2"][0] == 1 << 22
    assert (factor["y"][0], factor["k"][0]) == model.rsqrt(1 << 22)
    l10 = model.rnd((1 << 21) * factor["y"][0], 9 + factor["k"][0])
    assert factor["l10"] == (l10, 0)
    assert factor["d2"][1] == (1 << 22) + 5 - model.rnd(l10 * l10, 12)


def test_d2_clamped_to_one():
    # the update subtracts exactly 100 here
    for d1, d2 in ((10, 1), (100, 1), (101, 1), (102, 2)):
        gram = dict(d0=100, d1=d1, x10=(100, 0), c00=None, c01=None, c10=None, c11=None)
        assert model.factor_a(gram)["d2"][1] == d2


def test_zero_channel_scores_zero():
    for noise in (0, 1, 12345, 0xFFFFFF):
        for ports8, rank2 in ((0, 0), (0, 1), (1, 0), (1, 1)):
            d2 = model.effective_noise(noise) << model.shift(ports8, rank2)
            assert model.terms([d2], noise, model.shift(ports8, rank2)) == [0]


def test_noise_floor():
    assert model.terms([1 << 4], 0, 4) == model.terms([1 << 4], 1, 4) == [0]


# accuracy against double precision

def check_accuracy(mix, seed, trials, snr_values):
    generator = numpy.random.default_rng(seed)
    worst = 0.0
    for trial in range(trials):
        for snr_db in snr_values:
            level = float(generator.choice([64, 256, 1024]))
            joint_error, _ = float_check.trial(generator, mix, level, snr_db)
            worst = max(worst, joint_error)
    assert worst <= ACCURACY_BOUND
    return worst


@pytest.mark.parametrize("mix", ["8r1-8r2", "8r2-8r1"])
def test_mixed_ranks_against_float(mix):
    # review case R1: A 8 ports rank 1 with B 8 ports rank 2, and the reverse
    check_accuracy(mix, 21, 3, [-10, 0, 10, 20, 30, 40])


@pytest.mark.parametrize("mix", ["4r1-8r1", "8r2-4r2", "4r2-8r2"])
def test_mixed_ports_against_float(mix):
    check_accuracy(mix, 22, 3, [-10, 0, 10, 20, 30, 40])


def test_review_example_scores():
    # review case R3: g_A = sqrt(10) e1, g_B = e1, sigma^2 = 1, rank 1 each, 3.585 bits in any order
    unit = 2048 * 2
    strong = [[(round(unit * math.sqrt(10)), 0), (0, 0), (0, 0), (0, 0)]]
    weak = [[(unit, 0), (0, 0), (0, 0), (0, 0)]]
    noise = 1 << 20
    joint = {}
    for name, first, second in (("strong first", strong, weak), ("weak first", weak, strong)):
        factor = model.factor_a(model.gram_a(first, noise, 2))
        a_terms = model.terms(factor["d2"], noise, 2)
        b_terms = model.terms(model.factor_b(model.gram_b(first, second, noise, 2), factor)["d2"],
                              noise, 2)
        joint[name] = (a_terms[0] / 256, b_terms[0] / 256)
    expected = {"strong first": (math.log2(11), math.log2(12 / 11)),
                "weak first": (1.0, math.log2(6))}
    for name, terms in joint.items():
        for term, exact in zip(terms, expected[name]):
            assert abs(term - exact) <= 2 * 6 / 256
        assert abs(sum(terms) - math.log2(12)) <= 2 * ACCURACY_BOUND


def test_review_example_through_search():
    # the same example as channels: subband 0, antenna 0 only, sigma^2 = 1/16, 4 ports rank 1
    def point(amplitude):
        channel = gen_cases.constant_channel(0, (0, 0))
        value = round(2048 * amplitude / 2)
        channel[0][0] = [(value, 0)] * 4
        return channel

    noise = 1 << 16
    config = model.pair_config(noise, 2, 1 << 0, 2, 1 << 0)
    strong = point(math.sqrt(10 / 16))
    weak = point(math.sqrt(1 / 16))
    for channel0, channel1, a_point in ((strong, weak, 0), (weak, strong, 1)):
        first, entries, searched = model.search_list(config, channel0, channel1)
        assert first == a_point
        assert searched == 16
        best = entries[0]
        assert best[1] == 0 and best[2] == 0
        assert abs(best[0] / 256 - math.log2(12)) <= 2 * ACCURACY_BOUND
        traced = model.trace(config, channel0, channel1, 0, 0, 0)
        assert traced["joint"] == best[0]
        assert abs(traced["a"]["terms"][0] / 256 - math.log2(11)) < 0.05
        assert abs(traced["b"]["terms"][0] / 256 - math.log2(12 / 11)) < 0.05
        assert model.trace(config, channel0, channel1, 0, 0, 5)["b"]["terms"] == [0]


# search, ranker and report

def test_point_roles():
    assert model.a_point(10, 10) == 0
    assert model.a_point(10, 11) == 1
    assert model.a_point(11, 10) == 0
    channel = gen_cases.constant_channel(0, (3, -4))
    assert model.channel_power(channel) == 32 * 4 * 4 * 25


def test_ranker_ties():
    entries = []
    for score, code in ((5, 1), (7, 2), (5, 3), (7, 4), (6, 5), (5, 6)):
        model.rank_insert(entries, score, code, 0)
    assert [(score, code) for score, code, _ in entries] == [(7, 2), (7, 4), (6, 5), (5, 1)]
    model.rank_insert(entries, 5, 9, 0)
    assert entries[3][1] == 1
    model.rank_insert(entries, 6, 10, 0)
    assert [code for _, code, _ in entries] == [2, 4, 5, 10]


def test_report_layout():
    config = model.pair_config(0x123, 0x5, 0x00F0, 0x2, 0xFFFF)
    beats = model.report_beats(config, 1, [(-3, 0x1A5, 0x0C2), (0x7FFFFF, 0, 0x1FF)], 7)
    assert beats[0] == (0xC5 << 56) | (7 << 48) | (1 << 47) | (2 << 44) | (2 << 42) | (1 << 40) | (1 << 39)
    assert beats[1] == (1 << 63) | (0x1A5 << 54) | (0x0C2 << 45) | 0xFFFFFD
    assert beats[2] == (1 << 63) | (0x1FF << 45) | 0x7FFFFF
    assert beats[3:] == [0, 0]
    assert model.register_values(config) == (0x123, 0x5, 0x00F0, 0x2, 0xFFFF)


def test_search_matches_exhaustive_scores():
    generator = random.Random(3)
    channel0 = gen_cases.beam_channel(generator, 1, 600)
    channel1 = gen_cases.beam_channel(generator, 0, 400)
    config = model.pair_config(900, 0x7, (1 << 2) | (1 << 6), 0x4, 1 << 1)
    first, entries, searched = model.search_list(config, channel0, channel1)
    assert first == 0
    hypotheses_a = model.hypotheses(1, 3, config.point0.beams)
    hypotheses_b = model.hypotheses(0, 2, config.point1.beams)
    assert searched == len(hypotheses_a) * len(hypotheses_b) == 16 * 2
    scores = []
    for order, (a, b) in enumerate((a, b) for a in hypotheses_a for b in hypotheses_b):
        traced = model.trace(config, channel0, channel1, a.code, b.code, 0)
        scores.append((-traced["joint"], order, a.code, b.code))
    expected = [(-score, a_code, b_code) for score, _, a_code, b_code in sorted(scores)[:4]]
    assert entries == expected
    assert model.search_pair(config, channel0, channel1)[1] == \
        (1 << 63) | (expected[0][1] << 54) | (expected[0][2] << 45) | (expected[0][0] & 0xFFFFFF)


def test_no_hypothesis_gives_empty_report():
    channel = gen_cases.constant_channel(1, (5, 5))
    config = model.pair_config(10, 0x1, 0xFFFF, 0x7, 0xFFFF)
    beats = model.search_pair(config, channel, channel)
    assert beats[0] >> 44 & 7 == 0
    assert beats[1:] == [0, 0, 0, 0]


def test_point_beats_layout():
    channel = gen_cases.constant_channel(0, (0, 0))
    channel[1][2][3] = (-1, 5)
    beats = model.point_beats(channel, 0, 1, True)
    assert len(beats) == 128
    assert beats[0][:3] == (1, 1, 0)
    assert beats[-1][:3] == (0, 1, 1)
    assert beats[4 + 3][3] == ((0xFFF << 12) | 5) << 48
    assert gen_cases.beat_line((1, 1, 1, (1 << 96) - 1)) == "7" + "f" * 24


# generated files

def test_degenerate_case_saturates():
    # every narrowing that the formats let a channel reach
    model.saturations.clear()
    for pair in gen_cases.degenerate(random.Random(gen_cases.CASES["degenerate"][1])):
        model.search_list(pair.config, pair.channel0, pair.channel1)
    assert {"d2_low", "factor", "update"} <= set(model.saturations)


def test_cases_are_current(tmp_path):
    for name in gen_cases.CASES:
        gen_cases.write_case(name, str(tmp_path))
        for file_name in ("count.hex", "pairs.hex", "beats.hex", "reports.hex"):
            with open(tmp_path / name / file_name) as generated:
                with open(os.path.join(ROOT, "tests", "cases", name, file_name)) as committed:
                    assert generated.read() == committed.read(), f"{name}/{file_name}"
