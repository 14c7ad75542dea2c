import math
from collections import Counter, namedtuple

SUBBANDS = 32
ANTENNAS = 4
REPORT_HEADER = 0xC5
D2_MAX = (1 << 31) - 1

PointConfig = namedtuple("PointConfig", "ports8 rank_allow beams")
PairConfig = namedtuple("PairConfig", "noise point0 point1")
Hypothesis = namedtuple("Hypothesis", "code rank2 l l2 i13 n index")

# counts every narrowing that clipped, and every raised d2, by step name
saturations = Counter()


def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def sat(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(x, low), high)


def round_real(value):
    return math.floor(value + 0.5)


def _narrow(x, width, step):
    result = sat(x, width)
    if result != x:
        saturations[step] += 1
    return result


def _clamp_d2(x, step):
    if x < 1:
        saturations[step + "_low"] += 1
        return 1
    if x > D2_MAX:
        saturations[step + "_high"] += 1
        return D2_MAX
    return x


# tables

def _phase_table():
    table = []
    for exponent in range(16):
        angle = math.pi * (2 * exponent + 1) / 16
        table.append((round_real(512 * math.cos(angle)), round_real(512 * math.sin(angle))))
    return table


def _rsqrt_table():
    table = []
    for index in range(64):
        centre = 1 + (index % 32 + 0.5) / 32
        if index >= 32:
            centre *= 2
        table.append(round_real(2 ** 15 / math.sqrt(centre)))
    return table


def _log2_table():
    return [round_real(256 * math.log2(1 + (fraction + 0.5) / 32)) for fraction in range(32)]


PHASE_TABLE = _phase_table()
RSQRT_TABLE = _rsqrt_table()
LOG2_TABLE = _log2_table()


# configuration

def pair_config(noise_var, p0_cfg, p0_beams, p1_cfg, p1_beams):
    def point(cfg, beams):
        return PointConfig(cfg & 1, (cfg >> 1) & 3, beams & 0xFFFF)
    return PairConfig(noise_var & 0xFFFFFF, point(p0_cfg, p0_beams), point(p1_cfg, p1_beams))


def register_values(config):
    def cfg(point):
        return point.ports8 | (point.rank_allow << 1)
    return (config.noise, cfg(config.point0), config.point0.beams,
            cfg(config.point1), config.point1.beams)


def ports(ports8):
    return 8 if ports8 else 4


def shift(ports8, rank2):
    return 2 + ports8 + rank2


def effective_noise(noise):
    return max(noise, 1)


# codebook

def phase_weight(e):
    return PHASE_TABLE[e % 16]


def weight_exponents(ports8, rank2, beam0, beam1, cophase):
    elements = ports(ports8) // 2
    layers = []
    for layer in range(2 if rank2 else 1):
        beam = beam1 if layer else beam0
        offset = 4 * cophase + 8 * layer
        exponents = []
        for q in range(2 * elements):
            polarization = q // elements
            element = q % elements
            beam_phase = (beam * element * 4 // elements) % 16
            exponents.append((beam_phase + polarization * offset) % 16)
        layers.append(exponents)
    return layers


def weights(ports8, rank2, beam0, beam1, cophase):
    return [[phase_weight(e) for e in layer]
            for layer in weight_exponents(ports8, rank2, beam0, beam1, cophase)]


def hypothesis_code(rank2, l, i13, n):
    return (rank2 << 8) | (l << 4) | (i13 << 2) | n


def hypotheses(ports8, rank_allow, beams):
    elements = ports(ports8) // 2
    beam_count = 4 * elements
    allowed = beams & ((1 << beam_count) - 1)
    result = []

    # rank 1
    if rank_allow & 1:
        for l in range(beam_count):
            if allowed >> l & 1:
                for n in range(4):
                    result.append(Hypothesis(hypothesis_code(0, l, 0, n), 0, l, l, 0, n, 4 * l + n))

    # rank 2
    if rank_allow & 2:
        for l in range(beam_count):
            for i13 in range(elements):
                l2 = (l + 4 * i13) % beam_count
                if allowed >> l & 1 and allowed >> l2 & 1:
                    for n in range(2):
                        index = 4 * beam_count + (l * elements + i13) * 2 + n
                        result.append(Hypothesis(hypothesis_code(1, l, i13, n), 1, l, l2, i13, n, index))
    return result


def hypothesis_weights(ports8, hypothesis):
    return weights(ports8, hypothesis.rank2, hypothesis.l, hypothesis.l2, hypothesis.n)


# projection

def project(samples, layer_weights):
    result = []
    for layer in layer_weights:
        column = []
        for antenna in samples:
            total_re = 0
            total_im = 0
            for (h_re, h_im), (w_re, w_im) in zip(antenna, layer):
                total_re += h_re * w_re - h_im * w_im
                total_im += h_re * w_im + h_im * w_re
            column.append((_narrow(rnd(total_re, 9), 16, "g"), _narrow(rnd(total_im, 9), 16, "g")))
        result.append(column)
    return result


# gram entries

def _inner(column_i, column_j):
    total_re = 0
    total_im = 0
    for (a_re, a_im), (b_re, b_im) in zip(column_i, column_j):
        total_re += a_re * b_re + a_im * b_im
        total_im += a_re * b_im - a_im * b_re
    return total_re, total_im


def _cross(column_i, column_j):
    total_re, total_im = _inner(column_i, column_j)
    return _narrow(rnd(total_re, 2), 32, "gram"), _narrow(rnd(total_im, 2), 32, "gram")


def _diagonal(column, noise, shift_bits):
    energy = sum(re * re + im * im for re, im in column)
    return _narrow(rnd(energy, 2) + (effective_noise(noise) << shift_bits), 32, "gram")


def gram_a(g, noise, shift_bits):
    entries = dict(d0=_diagonal(g[0], noise, shift_bits), d1=None, x10=None,
                   c00=None, c01=None, c10=None, c11=None)
    if len(g) == 2:
        entries["d1"] = _diagonal(g[1], noise, shift_bits)
        entries["x10"] = _cross(g[1], g[0])
    return entries


def gram_b(g_a, g_b, noise, shift_b):
    entries = gram_a(g_b, noise, shift_b)
    for b_layer in range(2):
        for a_layer in range(2):
            if b_layer < len(g_b) and a_layer < len(g_a):
                entries[f"c{b_layer}{a_layer}"] = _cross(g_b[b_layer], g_a[a_layer])
    return entries


# reciprocal square root and log2

def rsqrt(x):
    if not 1 <= x <= D2_MAX:
        raise ValueError(f"rsqrt input {x} out of range")
    leading = x.bit_length() - 1
    even_position = leading & ~1
    k = even_position // 2
    mantissa = x << (30 - even_position)
    if leading % 2 == 0:
        index = (mantissa >> 25) & 31
    else:
        index = 32 + ((mantissa >> 26) & 31)
    seed = RSQRT_TABLE[index]

    # newton step
    mantissa16 = min(rnd(mantissa, 16), 65535)
    square = rnd(seed * seed, 15)
    product = rnd(mantissa16 * square, 13)
    correction = 3 * (1 << 16) - product
    y = min(rnd(seed * correction, 17), 65535)
    return y, k


def log2q(x):
    if not 1 <= x <= D2_MAX:
        raise ValueError(f"log2q input {x} out of range")
    leading = x.bit_length() - 1
    fraction = ((x << 5) >> leading) % 32
    return 256 * (leading - 20) + LOG2_TABLE[fraction]


# cholesky columns

def _scale(t, y, k):
    return (_narrow(rnd(t[0] * y, 9 + k), 24, "factor"), _narrow(rnd(t[1] * y, 9 + k), 24, "factor"))


def _update(r, products):
    total_re = 0
    total_im = 0
    for (a_re, a_im), (b_re, b_im) in products:
        total_re += a_re * b_re + a_im * b_im
        total_im += a_im * b_re - a_re * b_im
    return (_narrow(r[0] - rnd(total_re, 12), 32, "update"),
            _narrow(r[1] - rnd(total_im, 12), 32, "update"))


def _squared_diagonal(r, row):
    energy = sum(re * re + im * im for re, im in row)
    return _clamp_d2(r - rnd(energy, 12), "d2")


def factor_a(gram):
    d2_0 = _squared_diagonal(gram["d0"], [])
    y0, k0 = rsqrt(d2_0)
    result = dict(d2=[d2_0], y=[y0], k=[k0], t10=None, l10=None)
    if gram["d1"] is not None:
        t10 = _update(gram["x10"], [])
        l10 = _scale(t10, y0, k0)
        d2_1 = _squared_diagonal(gram["d1"], [l10])
        y1, k1 = rsqrt(d2_1)
        result.update(t10=t10, l10=l10)
        result["d2"].append(d2_1)
        result["y"].append(y1)
        result["k"].append(k1)
    return result


def factor_b(gram, factor):
    a_layers = len(factor["d2"])
    b_layers = 2 if gram["d1"] is not None else 1
    t = {}
    l = {}

    # rows of B against the A columns
    for b_layer in range(b_layers):
        for a_layer in range(a_layers):
            products = []
            if a_layer == 1:
                products.append((l[(b_layer, 0)], factor["l10"]))
            t[(b_layer, a_layer)] = _update(gram[f"c{b_layer}{a_layer}"], products)
            l[(b_layer, a_layer)] = _scale(t[(b_layer, a_layer)], factor["y"][a_layer], factor["k"][a_layer])

    # column B0
    row0 = [l[(0, a_layer)] for a_layer in range(a_layers)]
    d2 = [_squared_diagonal(gram["d0"], row0)]
    result = dict(d2=d2, y=[], k=[], t=t, l=l, t10=None, l10=None)

    # column B1
    if b_layers == 2:
        y0, k0 = rsqrt(d2[0])
        row1 = [l[(1, a_layer)] for a_layer in range(a_layers)]
        t10 = _update(gram["x10"], list(zip(row1, row0)))
        l10 = _scale(t10, y0, k0)
        d2.append(_squared_diagonal(gram["d1"], row1 + [l10]))
        result.update(y=[y0], k=[k0], t10=t10, l10=l10)
    return result


# scores

def terms(d2_values, noise, shift_bits):
    noise_log = log2q(effective_noise(noise))
    return [log2q(d2) - noise_log - 256 * shift_bits for d2 in d2_values]


def channel_power(samples):
    return sum(re * re + im * im
               for subband in samples for antenna in subband for re, im in antenna)


def a_point(power0, power1):
    return 1 if power1 > power0 else 0


def a_pass(channel, ports8, hypothesis, noise):
    layer_weights = hypothesis_weights(ports8, hypothesis)
    shift_bits = shift(ports8, hypothesis.rank2)
    subbands = []
    total = 0
    for subband in range(SUBBANDS):
        g = project(channel[subband], layer_weights)
        gram = gram_a(g, noise, shift_bits)
        factor = factor_a(gram)
        layer_terms = terms(factor["d2"], noise, shift_bits)
        total += sum(layer_terms)
        subbands.append(dict(g=g, gram=gram, factor=factor, terms=layer_terms))
    return total, subbands


def b_projection(channel, ports8, hypothesis):
    layer_weights = hypothesis_weights(ports8, hypothesis)
    return [project(channel[subband], layer_weights) for subband in range(SUBBANDS)]


def b_pass(a_subbands, b_columns, ports8, hypothesis, noise, keep=False):
    shift_bits = shift(ports8, hypothesis.rank2)
    subbands = []
    total = 0
    for subband in range(SUBBANDS):
        a_state = a_subbands[subband]
        gram = gram_b(a_state["g"], b_columns[subband], noise, shift_bits)
        factor = factor_b(gram, a_state["factor"])
        layer_terms = terms(factor["d2"], noise, shift_bits)
        total += sum(layer_terms)
        if keep:
            subbands.append(dict(g=b_columns[subband], gram=gram, factor=factor, terms=layer_terms))
    return total, subbands


def joint_score(a_sum, b_sum):
    return sat(a_sum + b_sum, 24)


# ranker

def rank_insert(entries, score, a_code, b_code):
    position = sum(1 for kept in entries if kept[0] >= score)
    if position < 4:
        entries.insert(position, (score, a_code, b_code))
        del entries[4:]


# search and report

def roles(config, channel0, channel1):
    first = a_point(channel_power(channel0), channel_power(channel1))
    points = [(config.point0, channel0), (config.point1, channel1)]
    return first, points[first], points[1 - first]


def search_list(config, channel0, channel1):
    first, (cfg_a, channel_a), (cfg_b, channel_b) = roles(config, channel0, channel1)
    hypotheses_a = hypotheses(cfg_a.ports8, cfg_a.rank_allow, cfg_a.beams)
    hypotheses_b = hypotheses(cfg_b.ports8, cfg_b.rank_allow, cfg_b.beams)
    entries = []
    if not hypotheses_a or not hypotheses_b:
        return first, entries, 0
    b_columns = {hypothesis.code: b_projection(channel_b, cfg_b.ports8, hypothesis)
                 for hypothesis in hypotheses_b}
    for hypothesis_a in hypotheses_a:
        a_sum, a_subbands = a_pass(channel_a, cfg_a.ports8, hypothesis_a, config.noise)
        for hypothesis_b in hypotheses_b:
            b_sum, _ = b_pass(a_subbands, b_columns[hypothesis_b.code], cfg_b.ports8,
                              hypothesis_b, config.noise)
            rank_insert(entries, joint_score(a_sum, b_sum), hypothesis_a.code, hypothesis_b.code)
    return first, entries, len(hypotheses_a) * len(hypotheses_b)


def report_beats(config, first, entries, report_number=0):
    header = REPORT_HEADER << 56
    header |= (report_number & 0xFF) << 48
    header |= first << 47
    header |= len(entries) << 44
    header |= config.point0.rank_allow << 42
    header |= config.point1.rank_allow << 40
    header |= config.point0.ports8 << 39
    header |= config.point1.ports8 << 38
    beats = [header]
    for score, a_code, b_code in entries:
        beats.append((1 << 63) | (a_code << 54) | (b_code << 45) | (score & 0xFFFFFF))
    beats += [0] * (5 - len(beats))
    return beats


def search_pair(config, channel0, channel1, report_number=0):
    first, entries, _ = search_list(config, channel0, channel1)
    return report_beats(config, first, entries, report_number)


def find_hypothesis(point_config, code):
    everything = hypotheses(point_config.ports8, 3, 0xFFFF)
    for hypothesis in everything:
        if hypothesis.code == code:
            return hypothesis
    raise ValueError(f"code {code:#x} is no hypothesis of this point")


def trace(config, channel0, channel1, a_code, b_code, subband):
    first, (cfg_a, channel_a), (cfg_b, channel_b) = roles(config, channel0, channel1)
    hypothesis_a = find_hypothesis(cfg_a, a_code)
    hypothesis_b = find_hypothesis(cfg_b, b_code)
    a_sum, a_subbands = a_pass(channel_a, cfg_a.ports8, hypothesis_a, config.noise)
    b_columns = b_projection(channel_b, cfg_b.ports8, hypothesis_b)
    b_sum, b_subbands = b_pass(a_subbands, b_columns, cfg_b.ports8, hypothesis_b,
                               config.noise, keep=True)
    return dict(
        a_point=first,
        power=(channel_power(channel0), channel_power(channel1)),
        noise_log=log2q(effective_noise(config.noise)),
        a_hypothesis=hypothesis_a,
        b_hypothesis=hypothesis_b,
        a_exponents=weight_exponents(cfg_a.ports8, hypothesis_a.rank2, hypothesis_a.l,
                                     hypothesis_a.l2, hypothesis_a.n),
        b_exponents=weight_exponents(cfg_b.ports8, hypothesis_b.rank2, hypothesis_b.l,
                                     hypothesis_b.l2, hypothesis_b.n),
        a_shift=shift(cfg_a.ports8, hypothesis_a.rank2),
        b_shift=shift(cfg_b.ports8, hypothesis_b.rank2),
        a=a_subbands[subband],
        b=b_subbands[subband],
        a_sum=a_sum,
        b_sum=b_sum,
        joint=joint_score(a_sum, b_sum),
    )


# channel stream

def sample_word(re, im):
    return ((re & 0xFFF) << 12) | (im & 0xFFF)


def point_beats(channel, ports8, point, pair_start):
    count = ports(ports8)
    beats = []
    for subband in range(SUBBANDS):
        for port in range(count):
            data = 0
            for antenna in range(ANTENNAS):
                re, im = channel[subband][antenna][port]
                data |= sample_word(re, im) << (24 * antenna)
            start = pair_start and not beats
            last = subband == SUBBANDS - 1 and port == count - 1
            beats.append((int(start), point, int(last), data))
    return beats
