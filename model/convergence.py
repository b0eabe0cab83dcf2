# ============================================================================
# convergence.py  LMS convergence of the bit-exact port arithmetic
# ============================================================================
"""Convergence of the weight update against one correlated interferer.

Run from the repository root: python3 -m model.convergence
"""

import argparse
import math
import pathlib

import matplotlib
import numpy

matplotlib.use("Agg")
from matplotlib import pyplot  # noqa: E402

from model.garda_model import PORTS, estimate_clean, update

SEED          = 1
SPECTRA       = 400
CHANNELS      = 32
STEP          = 4
AMPLITUDE     = 56.0
NOISE_RMS     = 1.0
GAIN_RANGE    = (0.5, 0.95)
AVERAGE       = 10
TABLE_SPECTRA = (0, 25, 50, 100, 150, 200, 300, 399)
FIGURE        = pathlib.Path(__file__).resolve().parents[1] / "doc/figures/lms_convergence.png"


def quantize(values):
    """Round to 8-bit integers, saturating."""
    return numpy.clip(numpy.round(values), -128, 127).astype(int)


def residual_powers(seed):
    """Mean power of e per spectrum, in squared sample units."""
    rng = numpy.random.default_rng(seed)

    # Interferer gain of every port of every channel
    magnitude = rng.uniform(*GAIN_RANGE, size=(CHANNELS, PORTS))
    phase = rng.uniform(0.0, 2.0 * math.pi, size=(CHANNELS, PORTS))
    gain = magnitude * numpy.exp(1j * phase)

    weights = [[(0, 0)] * PORTS for _ in range(CHANNELS)]
    powers = []
    for _ in range(SPECTRA):
        satellite = AMPLITUDE * numpy.exp(2j * math.pi * rng.uniform(size=CHANNELS))
        noise = NOISE_RMS * (rng.standard_normal((CHANNELS, PORTS))
                             + 1j * rng.standard_normal((CHANNELS, PORTS)))
        ports = gain * satellite[:, None] + noise
        reference_re, reference_im = quantize(satellite.real), quantize(satellite.imag)
        port_re, port_im = quantize(ports.real), quantize(ports.imag)

        total = 0
        for channel in range(CHANNELS):
            r = (int(reference_re[channel]), int(reference_im[channel]))
            for port in range(PORTS):
                x = (int(port_re[channel, port]), int(port_im[channel, port]))
                w = weights[channel][port]
                e = estimate_clean(w, r, x)
                weights[channel][port] = update(w, e, r, STEP)
                total += e[0] * e[0] + e[1] * e[1]

        # e carries two fractional bits
        powers.append(total / 16.0 / (CHANNELS * PORTS))
    return numpy.array(powers)


def decibels(power):
    return 10.0 * numpy.log10(power)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.convergence",
                                     description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--figure", type=pathlib.Path, default=FIGURE)
    arguments = parser.parse_args(argv)

    level = decibels(residual_powers(arguments.seed))
    floor = level[-100:].mean()
    below = level <= level[0] - 20.0
    reached = next(n for n in range(SPECTRA) if below[n:].all())
    smooth = numpy.convolve(level, numpy.ones(AVERAGE) / AVERAGE, mode="valid")
    settled = next(n for n in range(len(smooth)) if (smooth[n:] <= floor + 1.0).all())

    # Table
    print(f"model/convergence.py, seed {arguments.seed}, step s = {STEP}, "
          f"{CHANNELS} channels x {PORTS} ports")
    print(f"{'Spectrum':>8}  {'Residual (dB)':>13}  {'Change (dB)':>11}")
    for spectrum in TABLE_SPECTRA:
        print(f"{spectrum:>8}  {level[spectrum]:>13.1f}  "
              f"{level[spectrum] - level[0]:>11.1f}")
    print(f"floor (last 100 spectra) {floor:.1f} dB, "
          f"change {floor - level[0]:.1f} dB")
    print(f"20 dB below spectrum 0 from spectrum {reached}, "
          f"within 1 dB of the floor ({AVERAGE}-spectrum mean) from spectrum {settled}")

    # Figure
    figure, axes = pyplot.subplots(figsize=(6.4, 3.6), dpi=120)
    axes.plot(numpy.arange(SPECTRA), level, linewidth=1.0, label="residual e")
    axes.axhline(level[0] - 20.0, color="grey", linestyle="--", linewidth=0.8,
                 label="20 dB below start")
    axes.set_xlabel("spectrum")
    axes.set_ylabel("power of e (dB, sample units squared)")
    axes.set_xlim(0, SPECTRA - 1)
    axes.grid(True, linewidth=0.3)
    axes.legend(loc="upper right")
    axes.set_title(f"LMS convergence, s = {STEP} (model/convergence.py, seed "
                   f"{arguments.seed})", fontsize=10)
    figure.tight_layout()
    arguments.figure.parent.mkdir(parents=True, exist_ok=True)
    figure.savefig(arguments.figure)
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
