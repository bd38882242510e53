"""Numerical checks of the filter: floating point against the fixed-point model, and the reciprocal's error."""

import argparse
import math
import sys

import numpy as np

import trk_model as model

WAVELENGTH_M = 0.1903
GRAVITY = 9.80665
NOISE_SIGMA = 2048.0


def trajectory(epochs, initial_doppler_hz, dynamics):
    t = np.arange(epochs) * 1e-3
    acceleration = np.zeros(epochs)

    def ramp(start, stop, begin_g, end_g):
        inside = (t >= start) & (t < stop)
        acceleration[inside] = (begin_g + (end_g - begin_g) * (t[inside] - start) / (stop - start)) * GRAVITY
        acceleration[t >= stop] = end_g * GRAVITY

    if dynamics == "launch":
        ramp(1.0, 1.5, 0.0, 5.0)
        ramp(3.0, 3.8, 5.0, -3.0)
        ramp(5.0, 5.3, -3.0, 0.0)
    doppler = initial_doppler_hz + np.cumsum(acceleration) * 1e-3 / WAVELENGTH_M - 100.0 * t
    phase = np.concatenate(([0.0], np.cumsum(doppler[:-1]) * 1e-3)) + 0.37
    return phase, doppler


def profile_terms(jerk_density, noise_sigma):
    weights = [1 / 20, 1 / 8, 1 / 6, 1 / 3, 1 / 2, 1.0]
    exponents = [40, 44, 46, 48, 50, 52]
    terms = [int(round(jerk_density * w * 2.0 ** e)) for w, e in zip(weights, exponents)]
    return terms + [int(round(noise_sigma ** 2 / 16))]


def physical_process_noise(terms):
    exponents = [40, 44, 46, 48, 50, 52]
    q00, q01, q02, q11, q12, q22 = [value * 2.0 ** -e for value, e in zip(terms[:6], exponents)]
    return np.array([[q00, q01, q02], [q01, q11, q12], [q02, q12, q22]]), terms[6] * 16.0


class FloatFilter:
    """The same algorithm as the fixed-point model in double precision."""

    def __init__(self, phase, frequency, rate, amplitude, terms):
        self.x = np.array([phase, frequency, rate])
        self.p = np.diag([model.DEFAULT_P00 * 2.0 ** -40, model.DEFAULT_P11 * 2.0 ** -44,
                          model.DEFAULT_P22 * 2.0 ** -56])
        self.amplitude = amplitude
        self.q, self.r = physical_process_noise(terms)
        self.transition = np.array([[1.0, 1.0, 0.5], [0.0, 1.0, 1.0], [0.0, 0.0, 1.0]])

    def update(self, in_phase, quadrature):
        self.x = self.transition @ self.x
        self.p = self.transition @ self.p @ self.transition.T + self.q
        predicted = self.x[0]
        amplitude = max(self.amplitude, model.AMPLITUDE_FLOOR / 16)
        cosine = math.cos(2 * math.pi * predicted)
        sine = math.sin(2 * math.pi * predicted)
        for measured, expected, gradient in ((in_phase, amplitude * cosine, -2 * math.pi * amplitude * sine),
                                             (quadrature, amplitude * sine, 2 * math.pi * amplitude * cosine)):
            innovation = measured - expected - gradient * (self.x[0] - predicted)
            variance = gradient * gradient * self.p[0, 0] + self.r
            gain = self.p[:, 0] * gradient / variance
            self.x = self.x + gain * innovation
            self.p = self.p - np.outer(gain, self.p[0, :] * gradient)
        larger = max(abs(in_phase), abs(quadrature))
        smaller = min(abs(in_phase), abs(quadrature))
        self.amplitude = amplitude + (larger + 0.375 * smaller - amplitude) / 32
        return self.x[0]


def phase_error(estimate, truth):
    return (estimate - truth + 0.5) % 1.0 - 0.5


def run_case(cn0_dbhz, dynamics, jerk_density, epochs, seed, frequency_error_hz):
    rng = np.random.default_rng(seed)
    phase, doppler = trajectory(epochs, 30000.0, dynamics)
    amplitude = NOISE_SIGMA * math.sqrt(2 * 10 ** (cn0_dbhz / 10) * 1e-3)
    in_phase = np.clip(np.round(amplitude * np.cos(2 * np.pi * phase) + NOISE_SIGMA * rng.standard_normal(epochs)),
                       -(1 << 19), (1 << 19) - 1).astype(int)
    quadrature = np.clip(np.round(amplitude * np.sin(2 * np.pi * phase) + NOISE_SIGMA * rng.standard_normal(epochs)),
                         -(1 << 19), (1 << 19) - 1).astype(int)
    terms = profile_terms(jerk_density, NOISE_SIGMA)

    start_frequency = (doppler[0] + frequency_error_hz) * 1e-3
    frequency_field = int(round(start_frequency * 2 ** 24))
    start_amplitude = int(round(amplitude * 16 * 0.8))
    words = model.default_words(model.amplitude_word(start_amplitude, 0, 0))
    words[0] = model.state_word(0, frequency_field, 0)
    reference = FloatFilter(0.0, frequency_field * 2.0 ** -24, 0.0, start_amplitude / 16, terms)

    fixed_error = np.zeros(epochs)
    float_error = np.zeros(epochs)
    locked = np.zeros(epochs, dtype=bool)
    for k in range(epochs):
        corr = model.correlation_word(0, int(in_phase[k]), int(quadrature[k]), k)
        words, command, _, _ = model.update(words, corr, terms)
        fixed_error[k] = phase_error((words[0] >> 48) * 2.0 ** -16, phase[k])
        float_error[k] = phase_error(reference.update(in_phase[k], quadrature[k]), phase[k])
        locked[k] = bool(command & 1)
    return fixed_error, float_error, locked


def converged_epoch(error, threshold=0.05, hold=100):
    run = 0
    for k, value in enumerate(np.abs(error)):
        run = run + 1 if value < threshold else 0
        if run == hold:
            return k - hold + 1
    return -1


def compare(arguments):
    settle = arguments.settle
    print("dynamics  cn0  q         float_rms_deg  fixed_rms_deg  difference_rms_deg  "
          "float_settle  fixed_settle  phase_lock_epoch")
    failed = False
    for dynamics in ("launch", "orbit"):
        for cn0 in (35, 40, 45, 50):
            fixed, floating, locked = run_case(cn0, dynamics, arguments.jerk, arguments.epochs,
                                               arguments.seed + cn0, arguments.frequency_error)
            fixed_rms = math.degrees(2 * math.pi * math.sqrt(np.mean(fixed[settle:] ** 2)))
            float_rms = math.degrees(2 * math.pi * math.sqrt(np.mean(floating[settle:] ** 2)))
            difference = math.degrees(2 * math.pi * math.sqrt(np.mean(phase_error(fixed[settle:],
                                                                                    floating[settle:]) ** 2)))
            lock_epoch = int(np.argmax(locked)) if locked.any() else -1
            fixed_settle = converged_epoch(fixed)
            print(f"{dynamics:8s}  {cn0:3d}  {arguments.jerk:.1e}  {float_rms:13.2f}  {fixed_rms:13.2f}  "
                  f"{difference:18.3f}  {converged_epoch(floating):12d}  {fixed_settle:12d}  {lock_epoch:16d}")
            if fixed_settle < 0 or fixed_rms > 1.1 * float_rms + 0.5:
                failed = True
    return 1 if failed else 0


def reciprocal(arguments):
    worst = 0.0
    worst_seed_only = 0.0
    samples = 1 << arguments.bits
    for index in range(samples):
        mantissa = (1 << 22) + (index << (22 - arguments.bits)) + (1 << (21 - arguments.bits))
        mantissa_list = [mantissa, (1 << 22) + (index << (22 - arguments.bits)),
                         (1 << 22) + ((index + 1) << (22 - arguments.bits)) - 1]
        for value in mantissa_list:
            _, _, seed = model.reciprocal(value)
            two = model.NEWTON_TWO - model.round_shift(value * seed, 22)
            result = model.round_shift(seed * two, 22)
            exact = 2.0 ** 44 / value
            worst = max(worst, abs(result / exact - 1.0))
            worst_seed_only = max(worst_seed_only, abs(seed / exact - 1.0))
    print(f"seed table {len(model.SEED)} entries of 12 bits, {samples} intervals checked at both ends and middle")
    print(f"seed alone: worst relative error {worst_seed_only:.3e} (2^{math.log2(worst_seed_only):.1f})")
    print(f"one Newton step: worst relative error {worst:.3e} (2^{math.log2(worst):.1f})")
    return 0 if worst < 2.0 ** -13 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    compare_parser = sub.add_parser("compare", help="float against fixed point on simulated carriers")
    compare_parser.add_argument("--epochs", type=int, default=8000)
    compare_parser.add_argument("--settle", type=int, default=1000)
    compare_parser.add_argument("--jerk", type=float, default=1e-11,
                                help="jerk spectral density of the profile, cycles^2 per epoch^5")
    compare_parser.add_argument("--frequency-error", type=float, default=40.0,
                                help="start frequency error, Hz")
    compare_parser.add_argument("--seed", type=int, default=1)
    recip_parser = sub.add_parser("reciprocal", help="worst error of the seeded Newton reciprocal")
    recip_parser.add_argument("--bits", type=int, default=14, help="mantissa intervals checked, log2")
    arguments = parser.parse_args()
    if arguments.command == "compare":
        return compare(arguments)
    return reciprocal(arguments)


if __name__ == "__main__":
    sys.exit(main())
