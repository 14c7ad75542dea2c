import argparse
import itertools

import numpy

import csi_model as model


def exact_weights(ports8, hypothesis, rotation=0.0):
    exponents = model.weight_exponents(ports8, hypothesis.rank2, hypothesis.l, hypothesis.l2,
                                       hypothesis.n)
    layers = numpy.exp(2j * numpy.pi * numpy.array(exponents, dtype=float) / 16 + 1j * rotation)
    rank_ports = len(exponents) * model.ports(ports8)
    return layers.T / numpy.sqrt(rank_ports)


def channel_array(channel):
    values = numpy.array(channel, dtype=float)
    return (values[..., 0] + 1j * values[..., 1]) / 2048


def noise_value(noise):
    return model.effective_noise(noise) / 2 ** 20


# terms in bits per subband and column (A0, A1, B0, B1) of the normalized precoders
def float_terms(channel_a, ports8_a, hypothesis_a, channel_b, ports8_b, hypothesis_b, noise,
                rotation=0.0):
    columns_a = channel_array(channel_a) @ exact_weights(ports8_a, hypothesis_a, rotation)
    columns_b = channel_array(channel_b) @ exact_weights(ports8_b, hypothesis_b, rotation)
    columns = numpy.concatenate([columns_a, columns_b], axis=2)
    variance = noise_value(noise)
    gram = numpy.conj(numpy.swapaxes(columns, 1, 2)) @ columns / variance
    gram += numpy.eye(gram.shape[-1])
    factor = numpy.linalg.cholesky(gram)
    return 2 * numpy.log2(numpy.abs(numpy.diagonal(factor, axis1=1, axis2=2)))


def model_terms(channel_a, ports8_a, hypothesis_a, channel_b, ports8_b, hypothesis_b, noise):
    a_sum, a_subbands = model.a_pass(channel_a, ports8_a, hypothesis_a, noise)
    b_columns = model.b_projection(channel_b, ports8_b, hypothesis_b)
    b_sum, b_subbands = model.b_pass(a_subbands, b_columns, ports8_b, hypothesis_b, noise, keep=True)
    rows = [a["terms"] + b["terms"] for a, b in zip(a_subbands, b_subbands)]
    return numpy.array(rows, dtype=float) / 256, model.joint_score(a_sum, b_sum) / 256


def random_channel(generator, ports8, level):
    shape = (model.SUBBANDS, model.ANTENNAS, model.ports(ports8), 2)
    values = numpy.rint(generator.normal(0.0, level, shape))
    return numpy.clip(values, -2048, 2047).astype(int).tolist()


def path_channel(generator, ports8, level, scatter):
    count = model.ports(ports8)
    elements = count // 2
    angle = generator.uniform(0.0, 1.0)
    polarization = numpy.exp(2j * numpy.pi * generator.uniform(0.0, 1.0))
    steering = numpy.array([numpy.exp(2j * numpy.pi * angle * (q % elements))
                            * (polarization if q >= elements else 1.0) for q in range(count)])
    shape = (model.SUBBANDS, model.ANTENNAS)
    gains = generator.normal(0.0, 1.0, shape) + 1j * generator.normal(0.0, 1.0, shape)
    spread = (generator.normal(0.0, 1.0, shape + (count,))
              + 1j * generator.normal(0.0, 1.0, shape + (count,)))
    values = level * (gains[..., None] * steering + scatter * spread)
    values = numpy.stack([values.real, values.imag], axis=-1)
    return numpy.clip(numpy.rint(values), -2048, 2047).astype(int).tolist()


def make_channel(generator, ports8, level, scatter):
    if scatter is None:
        return random_channel(generator, ports8, level)
    return path_channel(generator, ports8, level, scatter)


def noise_for(level, snr_db):
    port_power = 2 * level ** 2 / 2 ** 22
    return max(int(round(port_power / 10 ** (snr_db / 10) * 2 ** 20)), 1)


MIXES = {
    "8r1-8r2": ((1, 1), (1, 2)),
    "8r2-8r1": ((1, 2), (1, 1)),
    "4r1-8r1": ((0, 1), (1, 1)),
    "8r2-4r2": ((1, 2), (0, 2)),
    "4r2-8r2": ((0, 2), (1, 2)),
    "8r2-8r2": ((1, 2), (1, 2)),
    "4r1-4r1": ((0, 1), (0, 1)),
}


def pick(generator, ports8, rank_allow):
    choices = model.hypotheses(ports8, rank_allow, 0xFFFF)
    return choices[int(generator.integers(len(choices)))]


def trial(generator, mix, level, snr_db, scatter=None):
    (ports8_a, rank_a), (ports8_b, rank_b) = MIXES[mix]
    channel_a = make_channel(generator, ports8_a, level, scatter)
    channel_b = make_channel(generator, ports8_b, level, scatter)
    hypothesis_a = pick(generator, ports8_a, rank_a)
    hypothesis_b = pick(generator, ports8_b, rank_b)
    deviation = level if scatter is None else level * (1 + scatter ** 2) ** 0.5

    # spread the noise over a factor of two so that its log2 table error takes every value
    snr_db = min(max(snr_db + generator.uniform(-1.5, 1.5), -10.0), 40.0)
    noise = noise_for(deviation, snr_db)
    reference = float_terms(channel_a, ports8_a, hypothesis_a, channel_b, ports8_b, hypothesis_b,
                            noise)
    fixed, joint = model_terms(channel_a, ports8_a, hypothesis_a, channel_b, ports8_b,
                               hypothesis_b, noise)
    layers = reference.shape[1]
    joint_error = abs(joint - float(numpy.sum(reference))) / (model.SUBBANDS * layers)
    term_error = float(numpy.max(numpy.abs(numpy.sum(fixed, axis=1) - numpy.sum(reference, axis=1))))
    return joint_error, term_error / layers


def main():
    parser = argparse.ArgumentParser(description="bit-exact model against double precision")
    parser.add_argument("--trials", type=int, default=50)
    parser.add_argument("--seed", type=int, default=31)
    parser.add_argument("--levels", type=float, nargs="+",
                        default=[4, 8, 16, 32, 64, 128, 256, 512, 1024])
    parser.add_argument("--snr", type=float, nargs="+", default=[-10, 0, 10, 20, 30, 40])
    parser.add_argument("--scatter", type=float,
                        help="one path per point plus this much independent scattering")
    arguments = parser.parse_args()
    generator = numpy.random.default_rng(arguments.seed)
    print("mix       level  snr_db  joint/(32*layers)  worst subband/layers")
    worst_joint = 0.0
    for mix, level, snr_db in itertools.product(MIXES, arguments.levels, arguments.snr):
        results = [trial(generator, mix, level, snr_db, arguments.scatter)
                   for _ in range(arguments.trials)]
        joint = max(result[0] for result in results)
        subband = max(result[1] for result in results)
        worst_joint = max(worst_joint, joint)
        print(f"{mix:8s} {level:6.0f} {snr_db:7.0f} {joint:18.4f} {subband:21.4f}")
    print(f"largest joint error per layer and subband: {worst_joint:.4f} bits")


if __name__ == "__main__":
    main()
