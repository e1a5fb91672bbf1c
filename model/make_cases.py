#!/usr/bin/env python3
"""Writes the testbench's cases under tests/cases from the reference model."""

import argparse
import math
import os
import sys
import tempfile
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

# The matrices are 16 x 4 at most, so one BLAS thread is enough and leaves the other cores free.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

import cranberry_sic_model as model
from cranberry_sic_model import IQ, PORTS, SUBCARRIERS, Descriptor, Layer, Prb

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
GENERATOR = "model/make_cases.py"

# Testbench array sizes
MAX_SAMPLE_BEATS = 16384
MAX_COEFFICIENT_BEATS = 24576
MAX_SYMBOLS = 16384

# Level a (odd) of the grid sits at z = 512 a. With samples in LSB and the residual
# 16 times larger, unit-gain weights are scaled by 512 / 16 * 2^shift.
GRID_STEP = 512
WEIGHT_SCALE = GRID_STEP // 16

SAMPLE_MAX = (1 << (model.SAMPLE_BITS - 1)) - 1
COEFFICIENT_MAX = (1 << (model.COEFFICIENT_BITS - 1)) - 1

# Received power of one layer at one port, in LSB^2. Four layers give about 300 LSB
# rms per axis, 16 dB below full scale.
LAYER_POWER = 45000.0

QPSK, QAM16, QAM64, QAM256 = range(4)
ZERO = IQ(0, 0)
ONE = IQ(1, 0)


# Constellations

def levels(modulation):
    top = model.LEVELS_PER_AXIS[modulation] - 1
    return np.arange(-top, top + 1, 2)


def symbol_energy(modulation):
    """Mean |a_I + j a_Q|^2 over the constellation, in grid levels."""
    return 2.0 * float(np.mean(levels(modulation) ** 2))


def draw_symbols(rng, modulation, sweep=False):
    grid = levels(modulation)
    if sweep:
        # 24 consecutive levels over I and Q reach every level of 256QAM.
        offset = rng.randint(len(grid))
        index_i = (offset + np.arange(SUBCARRIERS)) % len(grid)
        index_q = (offset + SUBCARRIERS + np.arange(SUBCARRIERS)) % len(grid)
    else:
        index_i = rng.randint(len(grid), size=SUBCARRIERS)
        index_q = rng.randint(len(grid), size=SUBCARRIERS)
    return grid[index_i] + 1j * grid[index_q]


# Soft tables

def round_half_up(value):
    return int(math.floor(value + 0.5))


def soft_curve(modulation, sigma):
    """Posterior mean of 2a in the bin of each index, for Gaussian noise sigma in levels."""
    entries = [0] * model.SOFT_ENTRIES
    for index in range(-32, 32):
        # Index i covers z in [256 i, 256 i + 256), that is a in [i / 2, (i + 1) / 2).
        center = (index + 0.5) / 2
        distances = [(center - a) ** 2 / (2 * sigma ** 2) for a in levels(modulation)]
        # Relative to the nearest level, so that far bins do not underflow.
        likelihoods = [math.exp(min(distances) - distance) for distance in distances]
        mean = sum(p * a for p, a in zip(likelihoods, levels(modulation))) / sum(likelihoods)
        entries[index % model.SOFT_ENTRIES] = model.clamp(round_half_up(2 * mean), -32, 31)
    return entries


def receiver_table():
    """Bank m is tuned to modulation m near its lowest coded operating SINR."""
    table = []
    for modulation, sigma in enumerate((0.8, 0.7, 0.6, 0.55)):
        table += soft_curve(modulation, sigma)
    return table


def edge_table():
    """Bank 0 returns its index and bank 1 the complement. Banks 2 and 3 scramble it."""
    table = []
    for scale, offset in ((1, 0), (-1, -1), (5, 7), (11, 21)):
        entries = [0] * model.SOFT_ENTRIES
        for index in range(-32, 32):
            entries[index % model.SOFT_ENTRIES] = model.to_signed(scale * index + offset, 6)
        table += entries
    return table


# Channel and receiver design

@dataclass
class LayerPlan:
    modulation: int
    soft: bool
    bank: int
    exponent: int


def default_plan(modulation, soft):
    return LayerPlan(modulation, soft, modulation, model.FULL_SCALE_EXPONENT[modulation])


def plan_from_sinr(rng, sinr_db):
    if sinr_db >= 31:
        modulation = QAM256
    elif sinr_db >= 25:
        modulation = QAM64
    elif sinr_db >= 18:
        modulation = QAM16
    else:
        modulation = QPSK
    return default_plan(modulation, bool(rng.randint(2)))


def complex_gaussian(rng, shape, power=1.0):
    return np.sqrt(power / 2) * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))


def sic_order(gains, noise_power):
    """Detection order by post-MMSE SINR against the layers still present, best first."""
    remaining = list(range(gains.shape[1]))
    order = []
    sinrs = []
    while remaining:
        columns = gains[:, remaining]
        inverse = np.linalg.inv(columns.conj().T @ columns + noise_power * np.eye(len(remaining)))
        sinr = 1 / (noise_power * np.real(np.diag(inverse))) - 1
        best = int(np.argmax(sinr))
        order.append(remaining.pop(best))
        sinrs.append(10 * np.log10(sinr[best]))
    return order, sinrs


def unbiased_mmse(columns, energies, noise_power):
    """Weight row that detects the first column's symbol against the others, at unit gain."""
    gram = columns.conj().T @ columns + noise_power * np.diag(1 / np.asarray(energies))
    row = np.linalg.solve(gram, columns.conj().T)[0]
    return row / (row @ columns[:, 0])


def quantize(value, limit=COEFFICIENT_MAX):
    return IQ(model.clamp(round_half_up(value.real), -limit - 1, limit),
              model.clamp(round_half_up(value.imag), -limit - 1, limit))


@dataclass
class LayerDesign:
    descriptor: Descriptor
    weights: np.ndarray          # at unit gain: weights @ samples gives the level
    estimates: list              # IQ, quantized
    symbols: np.ndarray = None   # transmitted levels, None for an unscheduled PRB


@dataclass
class PrbDesign:
    samples: list                # SUBCARRIERS rows of PORTS IQ
    layers: list
    clipped: int = 0
    rest: np.ndarray = None      # received signal less the first detected layer, in LSB


def quantize_samples(received):
    clipped = int(np.sum(np.abs(received.real) > SAMPLE_MAX + 0.5)
                  + np.sum(np.abs(received.imag) > SAMPLE_MAX + 0.5))
    rows = [[quantize(value, SAMPLE_MAX) for value in row] for row in received]
    return rows, clipped


def channel_prb(rng, prb_index, layer_count, snr_db, choose_plan, sweep=False, strong_peak=None,
                layer_power=LAYER_POWER):
    """One PRB over a Rayleigh channel, with SIC weights and quantized estimates.

    choose_plan(position, sinr_db) gives each layer's plan in detection order. With
    strong_peak, the first layer gets equal gain on every port, scaled so that its outer
    constellation point reaches that sample level.
    """
    power = layer_power * 10 ** (rng.uniform(-3, 3, layer_count) / 10)
    noise_power = layer_power * 10 ** (-snr_db / 10)
    gains = complex_gaussian(rng, (PORTS, layer_count)) * np.sqrt(power)
    order, sinrs = sic_order(gains, noise_power)
    plans = [choose_plan(position, sinr) for position, sinr in enumerate(sinrs)]

    # Channel per grid level
    per_level = np.zeros((PORTS, layer_count), dtype=complex)
    for position, tag in enumerate(order):
        plan = plans[position]
        if strong_peak is not None and position == 0:
            top = model.LEVELS_PER_AXIS[plan.modulation] - 1
            phase = np.exp(2j * np.pi * rng.uniform(size=PORTS))
            per_level[:, tag] = strong_peak / (top * np.sqrt(2)) * phase
            continue
        column = gains[:, tag] / np.sqrt(symbol_energy(plan.modulation))
        # A layer whose estimate would not fit at its exponent is received weaker.
        reach = np.max(np.abs(np.concatenate([column.real, column.imag]))) * 2 ** (3 - plan.exponent)
        if reach > 0.95 * COEFFICIENT_MAX:
            column *= 0.95 * COEFFICIENT_MAX / reach
        per_level[:, tag] = column

    # Received samples
    symbols = np.array([draw_symbols(rng, plans[order.index(tag)].modulation, sweep)
                        for tag in range(layer_count)])
    noise = complex_gaussian(rng, (SUBCARRIERS, PORTS), noise_power)
    received = symbols.T @ per_level.T + noise
    samples, clipped = quantize_samples(received)

    # Weights against the layers still present, estimates at the layer's exponent
    layers = []
    energies = [symbol_energy(plan.modulation) for plan in plans]
    for position, tag in enumerate(order):
        plan = plans[position]
        weights = unbiased_mmse(per_level[:, order[position:]], energies[position:], noise_power)
        estimates = [quantize(h * 2 ** (3 - plan.exponent)) for h in per_level[:, tag]]
        descriptor = Descriptor(prb_index, tag, plan.modulation, plan.soft, plan.bank,
                                plan.exponent)
        layers.append(LayerDesign(descriptor, weights, estimates, symbols[tag]))

    rest = received - np.outer(symbols[order[0]], per_level[:, order[0]])
    return PrbDesign(samples, layers, clipped, rest)


def unscheduled_prb(rng, prb_index, noise_power):
    received = complex_gaussian(rng, (SUBCARRIERS, PORTS), noise_power)
    samples, clipped = quantize_samples(received)
    layer = LayerDesign(Descriptor(prb_index), np.zeros(PORTS, dtype=complex), [ZERO] * PORTS)
    return PrbDesign(samples, [layer], clipped)


def choose_shift(designs):
    """Largest shift at which every weight still fits 12 bits."""
    largest = max(np.max(np.abs(np.concatenate([layer.weights.real, layer.weights.imag])))
                  for design in designs for layer in design.layers)
    return model.clamp(int(math.floor(math.log2(COEFFICIENT_MAX / (largest * WEIGHT_SCALE)))),
                       0, 31)


def build_prb(design, shift):
    layers = []
    for layer in design.layers:
        weights = [quantize(w * WEIGHT_SCALE * 2 ** shift) for w in layer.weights]
        layers.append(Layer(layer.descriptor, weights, layer.estimates))
    return Prb(design.samples, layers)


# Cases

@dataclass
class Case:
    name: str
    summary: str
    shift: int
    last_prb: int
    soft_table: list
    segments: list                       # lists of model.Prb
    designs: list = field(default_factory=list)
    required_edges: tuple = ()
    saturated: tuple = ()                # SAT_COUNT that each segment must give, if set


def designed_case(name, summary, last_prb, segment_designs):
    designs = [design for segment in segment_designs for design in segment]
    shift = choose_shift(designs)
    segments = [[build_prb(design, shift) for design in segment] for segment in segment_designs]
    return Case(name, summary, shift, last_prb, receiver_table(), segments, designs)


def workload():
    rng = np.random.RandomState(1001)
    segments = []
    for _ in range(3):
        prbs = []
        for prb_index in range(91):
            prbs.append(channel_prb(rng, prb_index, 4, rng.uniform(4, 26),
                                    lambda position, sinr: plan_from_sinr(rng, sinr)))
        segments.append(prbs)
    return designed_case("workload", "Three segments of 91 PRBs x 4 layers over a Rayleigh "
                         "channel, modulation chosen by SINR, hard and soft layers.", 90, segments)


def modulation_plans(rng):
    """Every modulation, hard and soft, at every exponent, on a regenerated layer."""
    regenerated = [(modulation, soft, exponent) for modulation in range(4)
                   for soft in (False, True) for exponent in range(4)]
    regenerated = [regenerated[i] for i in rng.permutation(len(regenerated))]
    regenerated += [(rng.randint(4), bool(rng.randint(2)), rng.randint(4)) for _ in range(16)]
    last = [(modulation, soft) for modulation in range(4) for soft in (False, True)] * 2
    last = [last[i] for i in rng.permutation(len(last))]

    plans = []
    for prb in range(16):
        row = []
        for position in range(4):
            if position < 3:
                modulation, soft, exponent = regenerated[3 * prb + position]
            else:
                modulation, soft = last[prb]
                exponent = rng.randint(4)
            row.append(LayerPlan(int(modulation), bool(soft), int(modulation), int(exponent)))
        plans.append(row)
    return plans


def modulations():
    rng = np.random.RandomState(1002)
    plans = modulation_plans(rng)
    segments = []
    for segment in range(2):
        prbs = []
        for prb_index in range(8):
            row = plans[8 * segment + prb_index]
            prbs.append(channel_prb(rng, prb_index, 4, 30.0,
                                    lambda position, sinr, row=row: row[position], sweep=True))
        segments.append(prbs)
    return designed_case("modulations", "Two segments of 8 PRBs x 4 layers: every modulation "
                         "hard and soft, every exponent on a regenerated layer, every level.",
                         7, segments)


# The weak layer has 50 LSB rms per axis and the noise 4 LSB, so that the full-scale
# layer at 1800 LSB peak leaves room for both without clipping.
FULLSCALE_PEAK = 1800.0
FULLSCALE_LAYER_POWER = 5000.0
FULLSCALE_NOISE_POWER = 32.0


def fullscale(exponent=None):
    """A full-scale QPSK or 16QAM layer, cancelled before a weak second layer.

    exponent replaces the first layer's code. Its estimate then saturates at 12 bits
    where the channel no longer fits, and the samples stay the same.
    """
    rng = np.random.RandomState(1003)
    first_layers = [(QPSK, False), (QAM16, False), (QPSK, True), (QAM16, True)]
    snr_db = 10 * np.log10(FULLSCALE_LAYER_POWER / FULLSCALE_NOISE_POWER)
    segments = []
    for segment, second in enumerate((QAM16, QPSK)):
        prbs = []
        for prb_index, (modulation, soft) in enumerate(first_layers):
            def choose(position, sinr, modulation=modulation, soft=soft, second=second):
                if position > 0:
                    return default_plan(second, False)
                plan = default_plan(modulation, soft)
                if exponent is not None:
                    plan.exponent = exponent
                return plan
            prbs.append(channel_prb(rng, prb_index, 2, snr_db, choose,
                                    strong_peak=FULLSCALE_PEAK,
                                    layer_power=FULLSCALE_LAYER_POWER))
        segments.append(prbs)
    return designed_case("fullscale", "Two segments of 4 PRBs: a QPSK or 16QAM layer at full "
                         "scale, cancelled before a weak second layer (the regeneration "
                         "exponent row of the design review).", 3, segments)


def layers():
    rng = np.random.RandomState(1004)
    # 0 is an unscheduled PRB. Both segments carry 15 PRB-layers, so their symbol counts match.
    counts = [[0, 2, 3, 4, 1, 4], [4, 0, 3, 0, 2, 4]]
    segments = []
    for row in counts:
        prbs = []
        for prb_index, count in enumerate(row):
            if count == 0:
                prbs.append(unscheduled_prb(rng, prb_index, LAYER_POWER / 100))
            else:
                prbs.append(channel_prb(rng, prb_index, count, rng.uniform(-4, 20),
                                        lambda position, sinr: plan_from_sinr(rng, sinr)))
        segments.append(prbs)
    return designed_case("layers", "Two segments of 6 PRBs with 1, 2, 3 and 4 layers, and "
                         "unscheduled PRBs sent as one layer of zero weights and estimates.",
                         5, segments)


def short():
    rng = np.random.RandomState(1007)
    segments = []
    for _ in range(4):
        segments.append([channel_prb(rng, prb_index, 2, rng.uniform(-4, 20),
                                     lambda position, sinr: plan_from_sinr(rng, sinr))
                         for prb_index in range(3)])
    return designed_case("short", "Four segments of 3 PRBs x 2 layers, for resets, framing "
                         "errors and stalls.", 2, segments)


# Edge cases

EXTREME_SAMPLES = (-2048, -2047, 2046, 2047)
EXTREME_COEFFICIENTS = (IQ(-2048, -2048), IQ(2047, 2047), IQ(-2048, 2047), IQ(2047, -2048))

# Values of z on both sides of decision boundaries, of every hard and soft index clamp,
# and at the rails
EDGE_TARGETS = (-1, 0, 1023, 1024, -1025, -1024, 2047, 2048, -2049, -2048, 4095, 4096,
                -4097, -4096, 8191, 8192, -8193, -8192, 7167, 7168, 32767, -32768)

# Samples of ports 0 and 1 that saturate the subtract in layer 1 through a clamped index
SUBTRACT_RAILS = ((-2048, 2047), (2047, -2048))


@dataclass
class Decision:
    modulation: int
    soft: bool = False
    bank: int = 0


def decide_axis(z, decision, soft_table):
    if decision.soft:
        return model.soft_decision(z, soft_table, decision.bank)
    return model.hard_decision(z, decision.modulation)


def sparse(entries):
    values = [ZERO] * PORTS
    for port, value in entries.items():
        values[port] = value
    return values


def random_samples(rng, choices=None):
    def draw():
        if choices is None:
            return int(rng.randint(-2048, 2048))
        return int(rng.choice(choices))
    return [[IQ(draw(), draw()) for _ in range(PORTS)] for _ in range(SUBCARRIERS)]


def random_coefficients(rng):
    return [EXTREME_COEFFICIENTS[rng.randint(4)] for _ in range(PORTS)]


def set_axis(samples, subcarrier, port, axis, value):
    old = samples[subcarrier][port]
    samples[subcarrier][port] = IQ(value, old.q) if axis == 0 else IQ(old.i, value)


def chain_prb(rng, prb_index, first, second, exponents, soft_table, swap):
    """Four layers on ports 0 to 3, each regenerated with unit estimate into the next port.

    Layer 0 reads port 0 through soft bank 0, which returns its index, and so subtracts
    any offset from port 1. That puts layer 1's z exactly on the edge targets. Port 2
    puts layer 2's z near them, and layer 3 reads back layer 2's decision.
    """
    samples = random_samples(rng)
    slots = [("target", target) for target in EDGE_TARGETS]
    slots += [("rails", ports) for ports in SUBTRACT_RAILS]
    if swap:
        slots = slots[SUBCARRIERS:] + slots[:SUBCARRIERS]

    # Layer 1 on the targets
    first_z = []
    for slot, (kind, value) in enumerate(slots):
        subcarrier, axis = slot % SUBCARRIERS, slot // SUBCARRIERS
        if kind == "target":
            offset = -(value % 16)
            port0 = 16 * offset
            port1 = (value + offset) // 16
        else:
            port0, port1 = value
        subtracted = model.soft_decision(port0 << 4, soft_table, 0)
        first_z.append(model.saturate((port1 << 4) - subtracted, 16))
        set_axis(samples, subcarrier, 0, axis, port0)
        set_axis(samples, subcarrier, 1, axis, port1)

    # Layer 2 near the targets, in reverse order, and near full scale for the rail slots
    first_exponent, second_exponent = exponents
    for slot, (kind, value) in enumerate(reversed(slots)):
        subcarrier, axis = slot % SUBCARRIERS, slot // SUBCARRIERS
        target = value if kind == "target" else value[1] << 4
        regenerated = decide_axis(first_z[slot], first, soft_table) << first_exponent
        port2 = model.clamp(round_half_up((target + regenerated) / 16), -2048, 2047)
        set_axis(samples, subcarrier, 2, axis, port2)

    def descriptor(tag, decision, exponent):
        return Descriptor(prb_index, tag, decision.modulation, decision.soft, decision.bank,
                          exponent)

    return Prb(samples, [
        Layer(descriptor(0, Decision(QAM256, True, 0), 0), sparse({0: ONE}), sparse({1: ONE})),
        Layer(descriptor(1, first, first_exponent), sparse({1: ONE}), sparse({2: ONE})),
        Layer(descriptor(2, second, second_exponent), sparse({2: ONE}), sparse({3: ONE})),
        Layer(descriptor(3, Decision(QPSK), 0), sparse({3: ONE}), [ZERO] * PORTS),
    ])


def rails_prb(rng, prb_index):
    """Extreme samples, weights and estimates on every port."""
    return Prb(random_samples(rng, EXTREME_SAMPLES), [
        Layer(Descriptor(prb_index, 0, QPSK, False, 0, 3),
              random_coefficients(rng), random_coefficients(rng)),
        Layer(Descriptor(prb_index, 1, QAM256, False, 0, 3),
              sparse({5: ONE}), [IQ(2047, -2048)] * PORTS),
        Layer(Descriptor(prb_index, 2, QPSK, True, 1, 2),
              sparse({9: IQ(0, 1)}), random_coefficients(rng)),
        Layer(Descriptor(prb_index, 3, QAM16),
              random_coefficients(rng), [ZERO] * PORTS),
    ])


def saturation():
    rng = np.random.RandomState(1005)
    table = edge_table()
    hard = [Decision(modulation) for modulation in range(4)]
    soft = [Decision(QAM256, True, bank) for bank in range(4)]
    segments = [
        [chain_prb(rng, 0, hard[QPSK], hard[QAM16], (0, 1), table, False),
         chain_prb(rng, 1, hard[QAM64], hard[QAM256], (2, 3), table, True),
         rails_prb(rng, 2)],
        [chain_prb(rng, 0, soft[0], soft[1], (3, 0), table, False),
         chain_prb(rng, 1, soft[2], soft[3], (1, 2), table, True),
         chain_prb(rng, 2, hard[QAM256], hard[QPSK], (0, 3), table, False)],
    ]
    edges = ["symbol", "subtract", "soft index"] + [f"hard {name}" for name in model.MODULATIONS]
    return Case("saturation", "Two segments of 3 PRBs at shift 0: decision boundaries, every "
                "hard and soft index clamp, and the symbol and the subtract at both rails.",
                0, 2, table, segments,
                required_edges=tuple(f"{edge} {side}" for edge in edges
                                     for side in ("high", "low")))


# Samples on every port that put the sums of the tie layer at +-2^30 and next to it.
# Each entry is the sample of ports 1 to 15 and the sample of port 0.
TIE_SAMPLES = (
    (IQ(-2048, 0), IQ(-2048, 0)),
    (IQ(0, -2048), IQ(0, -2048)),
    (IQ(1024, -1024), IQ(1024, -1024)),
    (IQ(-1024, 1024), IQ(-1024, 1024)),
    (IQ(-2048, 0), IQ(-2047, 0)),
    (IQ(0, -2048), IQ(1, -2048)),
    (IQ(2047, -2048), IQ(2047, -2048)),
    (IQ(-2048, 2047), IQ(-2048, 2047)),
    (IQ(-2048, -2048), IQ(-2048, -2048)),
    (IQ(2047, 2047), IQ(2047, 2047)),
    (IQ(0, 0), IQ(0, 0)),
    (IQ(-1024, 1024), IQ(-1023, 1024)),
)


def tie_prb(prb_index, weight):
    samples = [[first] + [rest] * (PORTS - 1) for rest, first in TIE_SAMPLES]
    return Prb(samples, [
        Layer(Descriptor(prb_index, 0, QPSK, False, 0, 3),
              [weight] * PORTS, [IQ(-2048, 0)] * PORTS),
        Layer(Descriptor(prb_index, 1, QAM256, False, 0, 3),
              [IQ(-2048, -2048)] * PORTS, [IQ(2047, 2047)] * PORTS),
        Layer(Descriptor(prb_index, 2, QAM64), [IQ(2047, 0)] * PORTS, [ZERO] * PORTS),
    ])


def aligned_prb(rng, prb_index):
    """Extreme values with equal weights, mostly one sample per subcarrier, so that the sums
    come near +-2^31 and still show at shift 31."""
    samples = []
    for _ in range(SUBCARRIERS):
        common = IQ(int(rng.choice(EXTREME_SAMPLES)), int(rng.choice(EXTREME_SAMPLES)))
        row = random_samples(rng, EXTREME_SAMPLES)[0]
        samples.append([common if rng.randint(4) else value for value in row])
    return Prb(samples, [
        Layer(Descriptor(prb_index, 0, QPSK, False, 0, 3),
              [IQ(2047, -2048)] * PORTS, [IQ(2047, 2047)] * PORTS),
        Layer(Descriptor(prb_index, 1, QAM16, False, 0, 2),
              [IQ(-2048, 2047)] * PORTS, random_coefficients(rng)),
        Layer(Descriptor(prb_index, 2, QAM64, True, 2, 1),
              [IQ(-2048, -2048)] * PORTS, [IQ(-2048, 2047)] * PORTS),
        Layer(Descriptor(prb_index, 3, QAM256), [IQ(2047, 2047)] * PORTS, [ZERO] * PORTS),
    ])


def saturation_shift():
    rng = np.random.RandomState(1006)
    segments = [[tie_prb(0, IQ(-2048, -2048)), tie_prb(1, IQ(0, -2048)), aligned_prb(rng, 2)]]
    edges = ("rounding tie positive", "rounding tie negative", "subtract high", "subtract low")
    return Case("saturation_shift", "One segment of 3 PRBs at shift 31: sums at +-2^30 that "
                "round half up on both signs, and full-width sums on every port.",
                31, 2, edge_table(), segments, required_edges=edges)


# Saturated symbols in the two segments of the count case. 0x1555 and 0x0AAA set every bit
# of the 13-bit count once each, and lie far from 0 and from a whole segment.
SATURATED_PER_SEGMENT = (0x1555, 0x0AAA)
COUNT_SHIFT = 5
COUNT_WEIGHT = 32
SYMBOL_MAX = (1 << (model.SYMBOL_BITS - 1)) - 1


def count_axis(rng, kind):
    """Samples (a, b) whose sum 32 a + b lands, after rounding at shift 5, above the rails,
    below them or inside. The sum is 2z or the tie 2z - 1 below it, so that a tie rounds a
    part over the top rail or back onto the bottom one."""
    if kind == "high":
        z = SYMBOL_MAX + 1 if rng.randint(4) == 0 else int(rng.randint(SYMBOL_MAX + 1, 33700))
    elif kind == "low":
        z = -SYMBOL_MAX - 2 if rng.randint(4) == 0 else int(rng.randint(-33700, -SYMBOL_MAX - 1))
    elif rng.randint(3) == 0:
        z = int(rng.choice((SYMBOL_MAX, SYMBOL_MAX - 1, -SYMBOL_MAX - 1, -SYMBOL_MAX)))
    else:
        z = int(rng.randint(-SYMBOL_MAX - 1, SYMBOL_MAX + 1))
    total = 2 * z - int(rng.randint(2))
    a = model.clamp(round_half_up(total / COUNT_WEIGHT), -SAMPLE_MAX - 1, SAMPLE_MAX)
    return a, total - COUNT_WEIGHT * a


def count_prb(rng, prb_index, flags):
    """Four layers, layer l on ports 4l (weight 32) and 4l+1 (weight 1), with zero estimates
    so that no layer changes the residual of the next. flags gives each symbol's saturation
    in output order."""
    samples = random_samples(rng)
    for number, flagged in enumerate(flags):
        layer, subcarrier = divmod(number, SUBCARRIERS)
        if flagged:
            kinds = [("high", "inside"), ("low", "inside"), ("inside", "high"), ("inside", "low"),
                     ("high", "high"), ("low", "high"), ("high", "low"), ("low", "low")]
            kind_i, kind_q = kinds[rng.randint(len(kinds))]
        else:
            kind_i, kind_q = "inside", "inside"
        (a_i, b_i), (a_q, b_q) = count_axis(rng, kind_i), count_axis(rng, kind_q)
        samples[subcarrier][4 * layer] = IQ(a_i, a_q)
        samples[subcarrier][4 * layer + 1] = IQ(b_i, b_q)
    layers = []
    for layer in range(4):
        modulation = rng.randint(4)
        descriptor = Descriptor(prb_index, layer, modulation, bool(rng.randint(2)), rng.randint(4),
                                rng.randint(4))
        layers.append(Layer(descriptor, sparse({4 * layer: IQ(COUNT_WEIGHT, 0), 4 * layer + 1: ONE}),
                            [ZERO] * PORTS))
    return Prb(samples, layers)


def saturation_count():
    rng = np.random.RandomState(1008)
    prbs = model.MAX_PRBS
    symbols = prbs * 4 * SUBCARRIERS
    segments = []
    for segment, count in enumerate(SATURATED_PER_SEGMENT):
        flags = np.zeros(symbols, dtype=bool)
        flags[rng.permutation(symbols)[:count]] = True
        # The first segment ends on a saturated symbol and the second on one that is not.
        if flags[-1] != (segment == 0):
            swap = int(np.flatnonzero(flags != flags[-1])[0])
            flags[[swap, -1]] = flags[[-1, swap]]
        per_prb = 4 * SUBCARRIERS
        segments.append([count_prb(rng, prb, flags[prb * per_prb:(prb + 1) * per_prb])
                         for prb in range(prbs)])
    edges = ("saturated I only", "saturated Q only", "saturated both", "symbol on rail",
             "rounding across rail", "rounding tie positive", "rounding tie negative",
             "symbol high", "symbol low")
    return Case("saturation_count", "Two segments of 128 PRBs x 4 layers at shift 5 with 5,461 "
                "and 2,730 symbols saturated in I, Q or both, and symbols on the rails that are "
                "not.", COUNT_SHIFT, prbs - 1, edge_table(), segments, required_edges=edges,
                saturated=SATURATED_PER_SEGMENT)


def saturation_bound():
    """Every symbol of a longest segment saturated. Eight saturated symbols of a cut segment
    ahead of it bring SAT_COUNT to its bound of 6,152."""
    rng = np.random.RandomState(1009)
    prbs = model.MAX_PRBS
    per_prb = 4 * SUBCARRIERS
    segment = [count_prb(rng, prb, [True] * per_prb) for prb in range(prbs)]
    edges = ("saturated I only", "saturated Q only", "saturated both")
    return Case("saturation_bound", "One segment of 128 PRBs x 4 layers at shift 5 with every "
                "symbol saturated, for the bound of SAT_COUNT after a restart.", COUNT_SHIFT,
                prbs - 1, edge_table(), [segment], required_edges=edges,
                saturated=(prbs * per_prb,))


CASE_BUILDERS = (workload, modulations, fullscale, layers, saturation, saturation_shift,
                 saturation_count, saturation_bound, short)


# Output files

@dataclass
class Summary:
    case: Case
    segments: int
    prbs: int
    prb_layers: int
    sample_beats: int
    coefficient_beats: int
    symbols: int
    events: Counter
    saturated: list
    compared: int = 0
    wrong_decisions: int = 0
    grid_error_rms: float = 0.0
    clipped: int = 0


def sample_word(beat):
    return f"{int(beat.last) << 96 | beat.data:025x}"


def coefficient_word(beat):
    return f"{int(beat.last) << 64 | beat.data:017x}"


def symbol_word(beat):
    return f"{int(beat.saturated) << 46 | int(beat.last) << 45 | beat.user << 32 | beat.data:012x}"


def header(case, layout):
    return f"// generated by {GENERATOR}: case {case.name}, {layout}\n"


def write_lines(path, first_line, words):
    with open(path, "w", newline="\n") as output:
        output.write(first_line)
        for word in words:
            output.write(word + "\n")


def grid_statistics(summary, symbols):
    """Distance of each combined symbol from its transmitted grid point."""
    designed = [layer for design in summary.case.designs for layer in design.layers
                for _ in range(SUBCARRIERS)]
    if not designed:
        return
    squares = 0.0
    for number, (beat, layer) in enumerate(zip(symbols, designed)):
        if layer.symbols is None:
            continue
        level = layer.symbols[number % SUBCARRIERS]
        z = model.unpack_iq(beat.data, 16)
        for value, sent in ((z.i, level.real), (z.q, level.imag)):
            squares += (value - GRID_STEP * sent) ** 2
            if model.hard_decision(value, layer.descriptor.modulation) != 2 * sent:
                summary.wrong_decisions += 1
            summary.compared += 1
    summary.grid_error_rms = math.sqrt(squares / summary.compared)
    summary.clipped = sum(design.clipped for design in summary.case.designs)


def write_case(case, folder):
    samples = []
    coefficients = []
    for prbs in case.segments:
        if len(prbs) != case.last_prb + 1:
            raise ValueError(f"{case.name}: {len(prbs)} PRBs in a segment of {case.last_prb + 1}")
        segment_samples, segment_coefficients = model.segment_streams(prbs)
        samples += segment_samples
        coefficients += segment_coefficients

    events = Counter()
    symbols = model.run_case(case.shift, case.last_prb, case.soft_table, samples, coefficients,
                             events)

    missing = [edge for edge in case.required_edges if not events[edge]]
    if missing:
        raise ValueError(f"{case.name}: never reaches {', '.join(missing)}")
    counts = model.segment_counts(symbols)
    if case.saturated and tuple(counts) != tuple(case.saturated):
        raise ValueError(f"{case.name}: SAT_COUNT {counts}, designed for {list(case.saturated)}")
    per_segment = {sum(len(prb.layers) for prb in prbs) * SUBCARRIERS for prbs in case.segments}
    if len(per_segment) != 1:
        raise ValueError(f"{case.name}: segments differ in symbol count {sorted(per_segment)}")
    for what, count, limit in (("sample beats", len(samples), MAX_SAMPLE_BEATS),
                               ("coefficient beats", len(coefficients), MAX_COEFFICIENT_BEATS),
                               ("symbols", len(symbols), MAX_SYMBOLS)):
        if count > limit:
            raise ValueError(f"{case.name}: {count} {what}, the testbench holds {limit}")

    folder.mkdir(parents=True, exist_ok=True)
    segments = len(case.segments)
    config = [case.shift, case.last_prb, len(samples), len(coefficients), len(symbols),
              segments, len(samples) // segments, len(symbols) // segments]
    write_lines(folder / "cfg.hex",
                header(case, "shift, last_prb, sample beats, coefficient beats, symbols, "
                             "segments, sample beats and symbols per segment"),
                [f"{value:08x}" for value in config])
    write_lines(folder / "soft.hex", header(case, "entry bank*64+index, [5:0]"),
                [f"{entry & 0x3F:02x}" for entry in case.soft_table])
    write_lines(folder / "smp.hex", header(case, "{3'b0, tlast, tdata[95:0]}"),
                [sample_word(beat) for beat in samples])
    write_lines(folder / "coef.hex", header(case, "{3'b0, tlast, tdata[63:0]}"),
                [coefficient_word(beat) for beat in coefficients])
    write_lines(folder / "sym.hex",
                header(case, "{1'b0, saturated, tlast, tuser[12:0], tdata[31:0]}"),
                [symbol_word(beat) for beat in symbols])
    write_lines(folder / "sat.hex", header(case, "SAT_COUNT after each segment"),
                [f"{count:08x}" for count in counts])

    summary = Summary(case, segments, case.last_prb + 1,
                      sum(len(prb.layers) for prbs in case.segments for prb in prbs),
                      len(samples), len(coefficients), len(symbols), events, counts)
    grid_statistics(summary, symbols)
    return summary


EDGE_COLUMNS = (
    ("symbol", "symbol high", "symbol low"),
    ("subtract", "subtract high", "subtract low"),
    ("soft index", "soft index high", "soft index low"),
    ("hard clamp", *[f"hard {name} {side}" for name in model.MODULATIONS
                     for side in ("high", "low")]),
    ("rounding tie", "rounding tie positive", "rounding tie negative"),
    ("on rail", "symbol on rail"),
    ("across rail", "rounding across rail"),
)


def table(header_row, rows):
    widths = [max(len(str(row[column])) for row in [header_row] + rows)
              for column in range(len(header_row))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header_row, widths)),
             rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
              for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def layer_mix(case):
    """Hard/soft layers per modulation, and unscheduled PRBs."""
    counts = Counter()
    for prbs in case.segments:
        for prb in prbs:
            first = prb.layers[0]
            if len(prb.layers) == 1 and set(first.weights) | set(first.estimates) == {ZERO}:
                counts["unscheduled"] += 1
                continue
            for layer in prb.layers:
                counts[(layer.descriptor.modulation, layer.descriptor.soft)] += 1
    return ([f"{counts[(modulation, False)]}/{counts[(modulation, True)]}"
             for modulation in range(4)] + [counts["unscheduled"]])


def readme(summaries):
    mix = [[s.case.name] + layer_mix(s.case) for s in summaries]
    sizes = [[s.case.name, s.case.shift, s.segments, s.prbs, s.prb_layers, s.sample_beats,
              s.coefficient_beats, s.symbols] for s in summaries]
    counts = [[s.case.name, " ".join(str(count) for count in s.saturated),
               s.events["saturated I only"], s.events["saturated Q only"],
               s.events["saturated both"]] for s in summaries]
    edges = [[s.case.name] + [sum(s.events[key] for key in keys) for _, *keys in EDGE_COLUMNS]
             for s in summaries]
    grid = [[s.case.name, s.compared, s.wrong_decisions, f"{s.grid_error_rms:.0f}", s.clipped]
            for s in summaries if s.compared]
    cases = "\n".join(f"``{s.case.name}``\n   {s.case.summary}\n" for s in summaries)
    return f""".. generated by {GENERATOR}; edit the generator, not this file

Test cases
==========

Every case folder holds the register values, the soft table and the two input streams of
whole, well-formed segments, together with the symbol stream and the ``SAT_COUNT`` values
that the reference model expects. The testbench writes the soft table and the registers, restarts the block and
sends the streams. Framing errors, stalls and resets are made by the testbench from these
beats. Run ``python3 {GENERATOR}`` to rewrite the folder, and ``--check`` to compare it
with a fresh run.

Files
-----

Every file starts with one ``//`` comment line and has one hex word a line, for
``$readmemh``.

=========  ====================================================================
file       line
=========  ====================================================================
cfg.hex    8 words of 32 bits: COMBINE.shift, SEGMENT.last_prb, sample beats,
           coefficient beats, symbols, segments, sample beats per segment,
           symbols per segment
soft.hex   256 soft-table entries (bank * 64 + index), 6-bit two's complement
smp.hex    ``{{3'b0, tlast, tdata[95:0]}}``, 25 digits
coef.hex   ``{{3'b0, tlast, tdata[63:0]}}``, 17 digits
sym.hex    ``{{1'b0, saturated, tlast, tuser[12:0], tdata[31:0]}}``, 12 digits
sat.hex    ``SAT_COUNT`` after each segment of the stream, 32 bits
=========  ====================================================================

The saturated bit is the symbol's saturation flag, which ``SAT_COUNT`` counts. The
testbench adds the flags of the symbols that it sees leave, so that it can follow a
segment cut by a restart, and checks them against sat.hex for whole segments.

Cases
-----

{cases}
{table(["case", "shift", "segments", "PRBs", "PRB-layers", "sample beats", "coef. beats", "symbols"], sizes)}

Layers
------

Hard and soft layers per modulation (hard/soft), and PRBs sent as one layer of zero
weights and estimates. A soft layer's modulation field is not read by the block, and the
edge cases set it freely.

{table(["case"] + list(model.MODULATIONS) + ["unscheduled"], mix)}

Saturation count
----------------

``SAT_COUNT`` after each segment, and the saturated symbols by the part that was
clamped.

{table(["case", "SAT_COUNT", "I only", "Q only", "I and Q"], counts)}

Edges reached
-------------

Each figure counts how often the model took the edge in the case, with high and low (or
both signs) added together. The hard-clamp column adds up the four modulations, and the
saturation case reaches both clamps of every modulation. A part on the rail lands exactly
on 32,767 or -32,768 and is not saturated. Across the rail counts the parts that rounding
alone carries over the top rail or back onto the bottom one.

{table(["case"] + [name for name, *_ in EDGE_COLUMNS], edges)}

Distance from the grid
----------------------

For the cases built on a channel, each combined symbol is compared with the point that
was sent (level a at 512 a). The figures are per axis, over every layer including
those detected after a wrong decision.

{table(["case", "axes compared", "wrong hard decisions", "rms error (LSB)", "clipped samples"], grid)}
"""


def generate(folder):
    summaries = []
    written = set()
    for builder in CASE_BUILDERS:
        case = builder()
        summary = write_case(case, folder / case.name)
        summaries.append(summary)
        written |= {Path(case.name) / name
                    for name in ("cfg.hex", "soft.hex", "smp.hex", "coef.hex", "sym.hex", "sat.hex")}
        print(f"{case.name:17s} shift {case.shift:2d}, segments x PRBs {summary.segments} x "
              f"{summary.prbs}, {summary.prb_layers} PRB-layers, "
              f"{summary.sample_beats} sample and {summary.coefficient_beats} coefficient beats, "
              f"{summary.symbols} symbols")
    with open(folder / "README.rst", "w", newline="\n") as output:
        output.write(readme(summaries))
    written.add(Path("README.rst"))
    return written


def tree(folder):
    return {path.relative_to(folder) for path in folder.rglob("*") if path.is_file()}


def check():
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        generate(fresh)
        problems = []
        committed = tree(CASES)
        for path in sorted(tree(fresh) | committed):
            if path not in committed:
                problems.append(f"missing: tests/cases/{path}")
            elif not (fresh / path).exists():
                problems.append(f"not generated: tests/cases/{path}")
            elif (fresh / path).read_bytes() != (CASES / path).read_bytes():
                new = (fresh / path).read_text().splitlines()
                old = (CASES / path).read_text().splitlines()
                line = next((n for n, (a, b) in enumerate(zip(new, old), 1) if a != b),
                            min(len(new), len(old)) + 1)
                problems.append(f"differs: tests/cases/{path}, first at line {line}")
    for problem in problems:
        print(problem, file=sys.stderr)
    if problems:
        print(f"FAIL: tests/cases differs from {GENERATOR} in {len(problems)} files",
              file=sys.stderr)
        return 1
    print("tests/cases matches the generator")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and fail on any difference")
    arguments = parser.parse_args()
    if arguments.check:
        return check()

    written = generate(CASES)
    for stale in sorted(tree(CASES) - written):
        (CASES / stale).unlink()
        print(f"removed tests/cases/{stale}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
