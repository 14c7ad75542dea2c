#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import csi_model  # noqa: E402

SLOT_FIELDS = [("pass_b", 1), ("point", 1), ("subband", 5), ("ports8", 1), ("rank2", 1),
               ("beam0", 4), ("beam1", 4), ("cophase", 2), ("a_rank2", 1), ("first", 1),
               ("last", 1), ("a_code", 9), ("b_code", 9)]


def pack_slot(slot):
    value = 0
    for name, width in SLOT_FIELDS:
        value = (value << width) | (slot[name] & ((1 << width) - 1))
    return value


def pack_sample(re, im):
    return ((re & 0xFFF) << 12) | (im & 0xFFF)


def aligned_channel(layer):
    # samples whose products with the layer's weights all add up in the real part
    channel = []
    for antenna in range(4):
        ports = []
        for w_re, w_im in layer:
            ports.append((2047 if w_re > 0 else -2048, -2048 if w_im > 0 else 2047))
        channel.append(ports + [(0, 0)] * (8 - len(ports)))
    return channel


def random_channel(rng, kind):
    if kind == "full":
        return [[(-2048, -2048)] * 8 for _ in range(4)]
    return [[(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(8)] for _ in range(4)]


def make_vector(rng, index, kind):
    ports8 = rng.randrange(2)
    rank2 = rng.randrange(2)
    beams = 16 if ports8 else 8
    slot = {
        "pass_b": rng.randrange(2),
        "point": (index // 32) % 2,
        "subband": index % 32,
        "ports8": ports8,
        "rank2": rank2,
        "beam0": rng.randrange(beams),
        "beam1": rng.randrange(beams),
        "cophase": rng.randrange(2 if rank2 else 4),
        "a_rank2": rng.randrange(2),
        "first": rng.randrange(2),
        "last": rng.randrange(2),
        "a_code": rng.randrange(512),
        "b_code": rng.randrange(512),
    }
    layers = csi_model.weights(ports8, rank2, slot["beam0"], slot["beam1"], slot["cophase"])
    port_count = 8 if ports8 else 4
    if kind == "aligned":
        channel = aligned_channel(layers[0])
    else:
        channel = random_channel(rng, kind)
    samples = [channel[antenna][:port_count] for antenna in range(4)]
    result = csi_model.project(samples, layers)

    expected = 0
    for layer, column in enumerate(result):
        for antenna, (g_re, g_im) in enumerate(column):
            word = ((g_re & 0xFFFF) << 16) | (g_im & 0xFFFF)
            expected |= word << (32 * (4 * layer + antenna))

    channel_bits = 0
    for port in range(8):
        for antenna in range(4):
            re, im = channel[antenna][port]
            channel_bits |= pack_sample(re, im) << (96 * port + 24 * antenna)

    # from the top bit: gap since the previous token, slot token, channel of ports 0 to 7
    # (port 0 lowest) and the expected proj_g
    gap = 16 if rng.random() < 0.8 else rng.randrange(17, 40)
    return (gap << 1064) | (pack_slot(slot) << 1024) | (channel_bits << 256) | expected


def main():
    target = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 600
    rng = random.Random(20261222)
    kinds = ["random"] * 8 + ["aligned", "full"]
    with open(target, "w") as handle:
        for index in range(count):
            handle.write(f"{make_vector(rng, index, rng.choice(kinds)):0268x}\n")


if __name__ == "__main__":
    main()
