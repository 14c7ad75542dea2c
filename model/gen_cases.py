#!/usr/bin/env python3
import argparse
import os
import random
from collections import namedtuple

import csi_model as model

Pair = namedtuple("Pair", "config channel0 channel1 first_sent")

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

RANK1 = 2
RANK2 = 4
EIGHT = 1


def clip12(value):
    return min(max(value, -2048), 2047)


def beam_channel(generator, ports8, level, paths=2, scatter=16):
    count = model.ports(ports8)
    elements = count // 2
    beam_count = 4 * elements
    rays = [(generator.randrange(beam_count), generator.randrange(16)) for _ in range(paths)]
    channel = []
    for _ in range(model.SUBBANDS):
        antennas = []
        for _ in range(model.ANTENNAS):
            gains = [(generator.randint(-level, level), generator.randint(-level, level)) for _ in rays]
            samples = []
            for q in range(count):
                re = generator.randint(-scatter, scatter)
                im = generator.randint(-scatter, scatter)
                for (beam, cophase), (gain_re, gain_im) in zip(rays, gains):
                    exponent = beam * (q % elements) * 4 // elements + (q // elements) * cophase
                    w_re, w_im = model.phase_weight(exponent)
                    re += model.rnd(gain_re * w_re - gain_im * w_im, 9)
                    im += model.rnd(gain_re * w_im + gain_im * w_re, 9)
                samples.append((clip12(re), clip12(im)))
            antennas.append(samples)
        channel.append(antennas)
    return channel


def uniform_channel(generator, ports8, low, high):
    count = model.ports(ports8)
    return [[[(generator.randint(low, high), generator.randint(low, high)) for _ in range(count)]
             for _ in range(model.ANTENNAS)] for _ in range(model.SUBBANDS)]


def constant_channel(ports8, sample):
    count = model.ports(ports8)
    return [[[sample] * count for _ in range(model.ANTENNAS)] for _ in range(model.SUBBANDS)]


def port_zero_channel(generator, ports8, level):
    channel = uniform_channel(generator, ports8, -level, level)
    for subband in channel:
        for antenna in subband:
            for q in range(1, len(antenna)):
                antenna[q] = (0, 0)
    return channel


def one_polarization_channel(generator, ports8, level):
    channel = beam_channel(generator, ports8, level, paths=1, scatter=0)
    count = model.ports(ports8)
    for subband in channel:
        for antenna in subband:
            for q in range(count // 2, count):
                antenna[q] = (0, 0)
    return channel


def full_scale_channel(ports8, hypothesis, sign):
    # full-scale samples signed so that every port adds to the real part of layer 0
    exponents = model.weight_exponents(ports8, hypothesis.rank2, hypothesis.l, hypothesis.l2,
                                       hypothesis.n)[0]
    samples = []
    for exponent in exponents:
        w_re, w_im = model.phase_weight(exponent)
        re = 2047 if (w_re >= 0) == (sign > 0) else -2048
        im = -2048 if (w_im >= 0) == (sign > 0) else 2047
        samples.append((re, im))
    return [[list(samples) for _ in range(model.ANTENNAS)] for _ in range(model.SUBBANDS)]


def swap_components(channel):
    return [[[(im, re) for re, im in antenna] for antenna in subband] for subband in channel]


# NOISE_VAR for a per-port SNR of a two-path beam channel
def noise_for(level, snr_db):
    return max(int(round(level * level / 3 / 10 ** (snr_db / 10))), 1)


def config(noise, p0_cfg, p0_beams, p1_cfg, p1_beams):
    return model.pair_config(noise, p0_cfg, p0_beams, p1_cfg, p1_beams)


def stronger(pair, point):
    power = (model.channel_power(pair.channel0), model.channel_power(pair.channel1))
    if model.a_point(*power) != point:
        raise ValueError(f"point {point} is not A in {pair.config}")
    return pair


# cases

def workload(generator):
    channel0 = beam_channel(generator, 1, 700)
    channel1 = beam_channel(generator, 1, 450)
    return [stronger(Pair(config(noise_for(450, 15), EIGHT | RANK1, 1 << 5, EIGHT | RANK2, 0xFFFF),
                          channel0, channel1, 0), 0)]


def partial(generator):
    channel0 = beam_channel(generator, 0, 700)
    channel1 = beam_channel(generator, 0, 450)
    return [stronger(Pair(config(noise_for(450, 15), RANK1, 1 << 3, RANK1, 0xFF),
                          channel0, channel1, 0), 0)]


# the workload's channels with point A at rank 2, for the full-load power run
def full_load(generator):
    channel0 = beam_channel(generator, 1, 700)
    channel1 = beam_channel(generator, 1, 450)
    return [stronger(Pair(config(noise_for(450, 15), EIGHT | RANK2, 1 << 5, EIGHT | RANK2, 0xFFFF),
                          channel0, channel1, 0), 0)]


def mixed(generator):
    pairs = []

    # ports8, point config and beams of each point, stronger point, point sent first
    plans = [
        ((1, EIGHT | RANK1, 1 << 2), (0, RANK2, 1 << 6), 0, 0),
        ((0, RANK2, 1 << 1), (1, EIGHT | RANK1, 1 << 9), 0, 1),
        ((0, RANK2, 1 << 3), (1, EIGHT | RANK2, (1 << 4) | (1 << 8)), 1, 0),
        ((1, EIGHT | RANK2, 1 << 7), (1, EIGHT | RANK1, 1 << 12), 1, 1),
        ((0, RANK2, (1 << 1) | (1 << 5)), (1, EIGHT | RANK2, 1 << 14), 0, 0),
        ((1, EIGHT | RANK1 | RANK2, 1 << 10), (0, RANK1, 1 << 0), 1, 1),
        ((1, EIGHT | RANK1, 1 << 15), (1, EIGHT | RANK2, 1 << 3), 0, 1),
        ((0, RANK1, 1 << 7), (1, EIGHT | RANK2, 1 << 0), 1, 0),
    ]
    for (ports0, cfg0, beams0), (ports1, cfg1, beams1), strong, first in plans:
        levels = (700, 450) if strong == 0 else (450, 700)
        channel0 = beam_channel(generator, ports0, levels[0])
        channel1 = beam_channel(generator, ports1, levels[1])
        noise = noise_for(min(levels), generator.choice([5, 15, 25]))
        pairs.append(stronger(Pair(config(noise, cfg0, beams0, cfg1, beams1), channel0, channel1,
                                   first), strong))
    return pairs


def restrict(generator):
    pairs = []

    # point config and beams of each point; the config gives the port count
    plans = [
        (EIGHT, 0xFFFF, EIGHT | RANK1, 1 << 4),
        (EIGHT | RANK2, 1 << 4, EIGHT, 0xFFFF),
        (RANK1 | RANK2, 0x0000, RANK1, 1 << 2),
        (EIGHT | RANK1, 1 << 1, EIGHT | RANK1 | RANK2, 0x0000),
        (RANK1 | RANK2, 0xFF00, RANK2, 1 << 5),
        (RANK1, 0xFF01, RANK2, 0xF010),
        (EIGHT | RANK2, (1 << 2) | (1 << 6), RANK2, 1 << 7),
        (EIGHT | RANK2, (1 << 3) | (1 << 11), EIGHT | RANK2, 1 << 13),
        (RANK2, (1 << 0) | (1 << 4), EIGHT | RANK2, 1 << 9),
        (EIGHT | RANK2, 1 << 1, RANK2, 1 << 2),
    ]
    for index, (cfg0, beams0, cfg1, beams1) in enumerate(plans):
        channel0 = beam_channel(generator, cfg0 & 1, 600)
        channel1 = beam_channel(generator, cfg1 & 1, 500)
        pairs.append(Pair(config(noise_for(500, 15), cfg0, beams0, cfg1, beams1), channel0, channel1,
                          index % 2))
    return pairs


def degenerate(generator):
    pairs = []
    r1_one_beam = (EIGHT | RANK1, 1 << 5)
    r2_one_beam = (EIGHT | RANK2, 1 << 5)

    # zero noise
    channel0 = beam_channel(generator, 1, 600)
    channel1 = beam_channel(generator, 1, 400)
    pairs.append(Pair(config(0, *r1_one_beam, *r2_one_beam), channel0, channel1, 0))

    # zero noise, one polarization, so the two layers of a hypothesis coincide
    channel0 = one_polarization_channel(generator, 1, 900)
    channel1 = one_polarization_channel(generator, 1, 700)
    pairs.append(Pair(config(0, *r2_one_beam, *r2_one_beam), channel0, channel1, 1))

    # equal powers in both send orders
    channel0 = beam_channel(generator, 1, 500)
    pairs.append(stronger(Pair(config(noise_for(500, 10), *r2_one_beam, *r1_one_beam), channel0,
                               swap_components(channel0), 0), 0))
    channel0 = beam_channel(generator, 0, 500)
    pairs.append(stronger(Pair(config(noise_for(500, 10), RANK1, 1 << 1, RANK2, 1 << 2), channel0,
                               swap_components(channel0), 1), 0))

    # full scale, largest projection and gram entries, zero and full noise
    strongest = model.hypotheses(1, 1, 1 << 5)[0]
    pairs.append(Pair(config(0, *r1_one_beam, *r2_one_beam), full_scale_channel(1, strongest, 1),
                      full_scale_channel(1, strongest, -1), 0))
    pairs.append(Pair(config(0xFFFFFF, *r1_one_beam, *r1_one_beam),
                      constant_channel(1, (-2048, -2048)), constant_channel(1, (2047, -2048)), 1))

    # zero noise, one full-scale path per point: factor entries and updates saturate
    path = random.Random(23)
    channel0 = beam_channel(path, 1, 2000, paths=1, scatter=0)
    channel1 = beam_channel(path, 1, 2000, paths=1, scatter=0)
    pairs.append(Pair(config(0, *r2_one_beam, *r2_one_beam), channel0, channel1, 0))

    # all-zero channels, every score equal
    pairs.append(Pair(config(noise_for(300, 10), *r1_one_beam, *r2_one_beam), constant_channel(1, (0, 0)),
                      constant_channel(1, (0, 0)), 0))
    pairs.append(Pair(config(0, RANK1, 1 << 0, RANK1 | RANK2, 1 << 0), constant_channel(0, (0, 0)),
                      constant_channel(0, (0, 0)), 1))

    # only port 0 carries signal, so every hypothesis of a rank scores the same
    pairs.append(Pair(config(noise_for(300, 10), EIGHT | RANK1, 0x0003, EIGHT | RANK1, 0x0001),
                      port_zero_channel(generator, 1, 900), port_zero_channel(generator, 1, 600), 0))

    # very small channels
    pairs.append(Pair(config(1, *r2_one_beam, RANK1, 1 << 6), uniform_channel(generator, 1, -2, 2),
                      uniform_channel(generator, 0, -1, 1), 1))
    pairs.append(Pair(config(0, RANK1, 1 << 4, *r1_one_beam), uniform_channel(generator, 0, -1, 1),
                      uniform_channel(generator, 1, 0, 1), 0))
    return pairs


def short(generator):
    pairs = []
    plans = [
        (RANK1, 1 << 2, RANK2, 1 << 5),
        (RANK2, 1 << 6, RANK2, 1 << 1),
        (RANK2, 1 << 4, RANK1, 1 << 0),
        (EIGHT | RANK2, 1 << 11, RANK2, 1 << 3),
    ]
    for index, (cfg0, beams0, cfg1, beams1) in enumerate(plans):
        channel0 = beam_channel(generator, cfg0 & 1, 650)
        channel1 = beam_channel(generator, cfg1 & 1, 500)
        pairs.append(Pair(config(noise_for(500, 12), cfg0, beams0, cfg1, beams1), channel0, channel1,
                          index % 2))
    return pairs


CASES = {
    "workload": (workload, 101),
    "partial": (partial, 102),
    "mixed": (mixed, 103),
    "restrict": (restrict, 104),
    "degenerate": (degenerate, 105),
    "short": (short, 106),
    "full_load/workload": (full_load, 101),
}


# files

def pair_beats(pair):
    order = [pair.first_sent, 1 - pair.first_sent]
    channels = (pair.channel0, pair.channel1)
    points = (pair.config.point0, pair.config.point1)
    beats = []
    for point in order:
        beats += model.point_beats(channels[point], points[point].ports8, point, point == order[0])
    return beats


def beat_line(beat):
    start, point, last, data = beat
    return f"{(start << 98) | (point << 97) | (last << 96) | data:025x}"


def joint_hypotheses(pair):
    counts = [len(model.hypotheses(point.ports8, point.rank_allow, point.beams))
              for point in (pair.config.point0, pair.config.point1)]
    return counts[0] * counts[1]


def write_case(name, directory):
    build, seed = CASES[name]
    pairs = build(random.Random(seed))
    pair_lines = []
    beat_lines = []
    report_lines = []
    summary = []
    for pair in pairs:
        beats = pair_beats(pair)
        joint = joint_hypotheses(pair)
        first, entries, searched = model.search_list(pair.config, pair.channel0, pair.channel1)
        if searched != joint:
            raise ValueError(f"{name}: searched {searched} joint hypotheses, expected {joint}")
        pair_lines += [f"{value:08x}" for value in model.register_values(pair.config)]
        pair_lines += [f"{len(beat_lines):08x}", f"{len(beats):08x}", f"{joint:08x}"]
        beat_lines += [beat_line(beat) for beat in beats]
        report_lines += [f"{beat:016x}" for beat in model.report_beats(pair.config, first, entries)]
        summary.append((joint, len(beats)))

    path = os.path.join(directory, name)
    os.makedirs(path, exist_ok=True)
    files = {"count.hex": [f"{len(pairs):08x}"], "pairs.hex": pair_lines, "beats.hex": beat_lines,
             "reports.hex": report_lines}
    for file_name, lines in files.items():
        with open(os.path.join(path, file_name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return summary


def main():
    parser = argparse.ArgumentParser(description="write the test cases of the bench")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    for name in arguments.cases:
        model.saturations.clear()
        summary = write_case(name, arguments.out)
        joint = sum(item[0] for item in summary)
        beats = sum(item[1] for item in summary)
        events = ", ".join(f"{step} {count}" for step, count in sorted(model.saturations.items()))
        print(f"{name}: {len(summary)} pairs, {joint} joint hypotheses, {beats} beats"
              f"{'; ' + events if events else ''}")
        for index, (pair_joint, pair_beats_count) in enumerate(summary):
            print(f"  pair {index}: {pair_joint} joint hypotheses, {pair_beats_count} beats")


if __name__ == "__main__":
    main()
