"""Bit-exact reference model of the Cranberry-SIC combiner."""

from dataclasses import dataclass
from typing import NamedTuple

# Sizes
PORTS = 16
LANES = 4
PORTS_PER_LANE = PORTS // LANES
SUBCARRIERS = 12
BEATS_PER_SUBCARRIER = PORTS // 4
MAX_LAYERS = 4
SOFT_BANKS = 4
SOFT_ENTRIES = 64
MAX_PRBS = 128
OUTPUT_FIFO_ENTRIES = 8

# Number formats, in bits
SAMPLE_BITS = 12
COEFFICIENT_BITS = 12
RESIDUAL_BITS = 16
LANE_SUM_BITS = 31
TOTAL_SUM_BITS = 33
SYMBOL_BITS = 16
SOFT_ENTRY_BITS = 6
SAT_COUNT_BITS = 13

# Coefficient buffer depth: PRB slots of the four-PRB build (version 3) and of the eight-PRB
# derivative, with the code that ID bits 7:4 give for each
COEF_SLOTS = 4
DEPTH_CODES = {4: 0, 8: 1}

# Registers
ID_PREFIX = 0x5349
VERSION = 3


def depth_code(coef_slots=COEF_SLOTS):
    if coef_slots not in DEPTH_CODES:
        raise ValueError(f"the coefficient buffers hold 4 or 8 PRBs, not {coef_slots}")
    return DEPTH_CODES[coef_slots]


def id_value(coef_slots=COEF_SLOTS):
    return ID_PREFIX << 16 | LANES << 8 | depth_code(coef_slots) << 4 | VERSION


ID_VALUE = id_value()

# IRQ_STATUS and IRQ_ENABLE bits
IRQ_SMP_FRAME = 0
IRQ_COEF_FRAME = 1
IRQ_COEF_INDEX = 2
IRQ_COEF_DESC = 3
IRQ_SEG_DONE = 4
IRQ_SEG_SAT = 5
IRQ_BITS = 6

# Modulations by descriptor code
MODULATIONS = ("QPSK", "16QAM", "64QAM", "256QAM")
LEVELS_PER_AXIS = (2, 4, 8, 16)

# Exponent code that lets a full-range estimate regenerate the modulation's
# outer point at the samples' full scale.
FULL_SCALE_EXPONENT = (3, 2, 1, 0)


class IQ(NamedTuple):
    i: int
    q: int


class StreamBeat(NamedTuple):
    data: int
    last: bool


class SymbolBeat(NamedTuple):
    data: int
    user: int
    last: bool
    saturated: bool = False


class StreamError(ValueError):
    """The streams do not form complete, well-formed segments."""


# Integer operations

def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def require_fits(value, bits, what):
    if not fits(value, bits):
        raise OverflowError(f"{what} {value} does not fit {bits} bits")


def to_signed(word, bits):
    word &= (1 << bits) - 1
    if word >> (bits - 1):
        word -= 1 << bits
    return word


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def count_edge(events, edge):
    if events is not None:
        events[edge] += 1


def clamp(value, low, high, events=None, edge="clamp"):
    if value > high:
        count_edge(events, edge + " high")
        return high
    if value < low:
        count_edge(events, edge + " low")
        return low
    return value


def saturate(value, bits, events=None, edge="saturate"):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1, events, edge)


# Layer descriptor, bits 63:48 of a coefficient beat

@dataclass(frozen=True)
class Descriptor:
    prb: int
    tag: int = 0
    modulation: int = 0
    soft: bool = False
    bank: int = 0
    exponent: int = 0

    def pack(self):
        for name, value, width in (("prb", self.prb, 7), ("tag", self.tag, 2),
                                   ("modulation", self.modulation, 2), ("bank", self.bank, 2),
                                   ("exponent", self.exponent, 2)):
            if not 0 <= value < (1 << width):
                raise ValueError(f"descriptor {name} {value} does not fit {width} bits")
        return (self.prb
                | self.tag << 7
                | self.modulation << 9
                | int(self.soft) << 11
                | self.bank << 12
                | self.exponent << 14)

    @classmethod
    def unpack(cls, bits):
        return cls(prb=field(bits, 0, 7),
                   tag=field(bits, 7, 2),
                   modulation=field(bits, 9, 2),
                   soft=bool(field(bits, 11, 1)),
                   bank=field(bits, 12, 2),
                   exponent=field(bits, 14, 2))


@dataclass
class Layer:
    descriptor: Descriptor
    weights: list      # PORTS values of IQ
    estimates: list    # PORTS values of IQ


@dataclass
class Prb:
    samples: list      # SUBCARRIERS rows of PORTS values of IQ
    layers: list       # 1 to MAX_LAYERS values of Layer


@dataclass
class PrbResult:
    symbols: list      # (layer position, subcarrier, combined symbol IQ), in output order
    residuals: list    # residual rows after each regenerated layer
    saturated: list    # flag of each symbol, in output order


# Arithmetic

def initial_residual(sample):
    return IQ(sample.i << 4, sample.q << 4)


def combine(weights, residuals):
    total_i = 0
    total_q = 0
    for lane in range(LANES):
        lane_i = 0
        lane_q = 0
        for port in range(lane * PORTS_PER_LANE, (lane + 1) * PORTS_PER_LANE):
            w = weights[port]
            r = residuals[port]
            lane_i += w.i * r.i - w.q * r.q
            lane_q += w.i * r.q + w.q * r.i
        require_fits(lane_i, LANE_SUM_BITS, "lane sum I")
        require_fits(lane_q, LANE_SUM_BITS, "lane sum Q")
        total_i += lane_i
        total_q += lane_q
    require_fits(total_i, TOTAL_SUM_BITS, "total sum I")
    require_fits(total_q, TOTAL_SUM_BITS, "total sum Q")
    return IQ(total_i, total_q)


def scaled_axis(total, shift):
    """Rounded half up and shifted, before the clamp to 16 bits."""
    if not 0 <= shift <= 31:
        raise ValueError(f"shift {shift} outside 0..31")
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    return (total + rounding) >> shift


def combined_axis(total, shift, events=None):
    scaled = scaled_axis(total, shift)
    if events is not None and shift > 0:
        if total % (1 << shift) == 1 << (shift - 1):
            count_edge(events, "rounding tie " + ("positive" if total > 0 else "negative"))
        # Rounding alone can carry a part over the top rail or back inside the bottom one.
        if fits(total >> shift, SYMBOL_BITS) != fits(scaled, SYMBOL_BITS):
            count_edge(events, "rounding across rail")
    if events is not None and scaled in (-(1 << (SYMBOL_BITS - 1)), (1 << (SYMBOL_BITS - 1)) - 1):
        count_edge(events, "symbol on rail")
    return saturate(scaled, SYMBOL_BITS, events, "symbol")


def axis_saturated(total, shift):
    return not fits(scaled_axis(total, shift), SYMBOL_BITS)


def symbol_saturated(total, shift, events=None):
    """The saturation flag: I or Q, or both, clamped."""
    parts = (axis_saturated(total.i, shift), axis_saturated(total.q, shift))
    if events is not None and any(parts):
        count_edge(events, {(True, False): "saturated I only", (False, True): "saturated Q only",
                            (True, True): "saturated both"}[parts])
    return any(parts)


def combined_symbol(total, shift, events=None):
    return IQ(combined_axis(total.i, shift, events), combined_axis(total.q, shift, events))


def hard_decision(z, modulation, events=None):
    outer = LEVELS_PER_AXIS[modulation] - 1
    level = 2 * (z >> 10) + 1
    level = clamp(level, -outer, outer, events, "hard " + MODULATIONS[modulation])
    return 2 * level


def soft_index(z, events=None):
    return clamp(z >> 8, -32, 31, events, "soft index")


def soft_decision(z, soft_table, bank, events=None):
    index = soft_index(z, events)
    return soft_table[bank * SOFT_ENTRIES + index % SOFT_ENTRIES]


def decide(z, descriptor, soft_table, events=None):
    if descriptor.soft:
        return IQ(soft_decision(z.i, soft_table, descriptor.bank, events),
                  soft_decision(z.q, soft_table, descriptor.bank, events))
    return IQ(hard_decision(z.i, descriptor.modulation, events),
              hard_decision(z.q, descriptor.modulation, events))


def regenerate(residual, estimate, symbol, exponent, events=None):
    gain = 1 << exponent
    product_i = (estimate.i * symbol.i - estimate.q * symbol.q) * gain
    product_q = (estimate.i * symbol.q + estimate.q * symbol.i) * gain
    return IQ(saturate(residual.i - product_i, RESIDUAL_BITS, events, "subtract"),
              saturate(residual.q - product_q, RESIDUAL_BITS, events, "subtract"))


# Processing order

def process_prb(prb, shift, soft_table, events=None):
    residual = [[initial_residual(sample) for sample in row] for row in prb.samples]
    symbols = []
    residuals = []
    saturated = []
    last_position = len(prb.layers) - 1

    for position, layer in enumerate(prb.layers):
        descriptor = layer.descriptor
        for subcarrier in range(SUBCARRIERS):
            total = combine(layer.weights, residual[subcarrier])
            z = combined_symbol(total, shift, events)
            symbols.append((position, subcarrier, z))
            saturated.append(symbol_saturated(total, shift, events))

            # The last layer's residual is never read again, so it is not regenerated.
            if position == last_position:
                continue
            symbol = decide(z, descriptor, soft_table, events)
            residual[subcarrier] = [
                regenerate(residual[subcarrier][port], layer.estimates[port], symbol,
                           descriptor.exponent, events)
                for port in range(PORTS)]
        if position != last_position:
            residuals.append([list(row) for row in residual])

    return PrbResult(symbols, residuals, saturated)


def symbol_beat(z, tag, index, last, saturated=False):
    data = (z.q & 0xFFFF) << 16 | (z.i & 0xFFFF)
    return SymbolBeat(data, tag << 11 | index, last, saturated)


def process_segment(prbs, shift, soft_table, events=None):
    beats = []
    for prb_index, prb in enumerate(prbs):
        result = process_prb(prb, shift, soft_table, events)
        for (position, subcarrier, z), saturated in zip(result.symbols, result.saturated):
            tag = prb.layers[position].descriptor.tag
            beats.append(symbol_beat(z, tag, SUBCARRIERS * prb_index + subcarrier, False, saturated))
    beats[-1] = beats[-1]._replace(last=True)
    return beats


# Saturation count and interrupt registers

class SaturationCount:
    """SAT_COUNT and the running count behind it, stepped one core cycle at a time.

    A read performed in a cycle returns the value held before that cycle's closing edge, so
    step() returns it before it applies the cycle's transfer, restart and reset. After a step,
    irq_events holds the IRQ_STATUS bits that the cycle's closing edge sets.
    """

    def __init__(self):
        self.running = 0
        self.value = 0
        self.ended = False
        self.irq_events = 0

    def step(self, transfer=None, restart=False, reset=False):
        held = self.value
        # seg_done and seg_sat take the segment end one cycle after SAT_COUNT, so seg_sat sees the new count.
        self.irq_events = 0
        if self.ended and not reset:
            self.irq_events = 1 << IRQ_SEG_DONE | (self.value != 0) << IRQ_SEG_SAT
        self.ended = transfer is not None and transfer.last and not reset
        if reset:
            # The reset wins over an update in the same cycle.
            self.running = 0
            self.value = 0
            return held
        flag = int(transfer is not None and transfer.saturated)
        if transfer is not None and transfer.last:
            # A restart in the update cycle still lets the segment's count through.
            self.value = self.running + flag
            self.running = 0
        elif restart:
            # A symbol transferred in the restart cycle without tlast is counted nowhere.
            self.running = 0
        else:
            self.running += flag
        if self.running >= 1 << SAT_COUNT_BITS:
            raise OverflowError(f"running saturation count {self.running} wraps")
        return held

    def read(self):
        return self.value


class InterruptStatus:
    """IRQ_STATUS, IRQ_ENABLE and the interrupt, stepped one core cycle at a time."""

    def __init__(self):
        self.status = 0
        self.enable = 0

    def step(self, events=0, clear=0, enable=None, reset=False):
        """Returns IRQ_STATUS as a read in this cycle sees it. A bit with a new event stays set
        even when the cycle's write clears it."""
        held = self.status
        if reset:
            self.status = 0
            self.enable = 0
            return held
        mask = (1 << IRQ_BITS) - 1
        self.status = (self.status & ~clear | events) & mask
        if enable is not None:
            self.enable = enable & mask
        return held

    @property
    def irq(self):
        return self.status & self.enable != 0


class CoefficientSlots:
    """PRB slots of the coefficient buffers, a ring that runs on across segments.

    A PRB is held from its last beat until the sequencer dispatches its last subcarrier-layer.
    With both inputs valid, the coefficient stream can deliver most_ahead whole PRBs that the
    sample stream has not: the PRB in process and the ones held behind it.
    """

    def __init__(self, coef_slots=COEF_SLOTS):
        depth_code(coef_slots)
        self.slots = coef_slots
        self.reset()

    @property
    def most_ahead(self):
        return self.slots

    def reset(self):
        """Restart or core reset: the ring back at slot 0 and every PRB dropped."""
        self.write_slot = 0
        self.read_slot = 0
        self.held = 0

    def accepts(self):
        return self.held < self.slots

    def receive(self):
        """The last beat of a PRB; returns the slot that it takes."""
        if not self.accepts():
            raise OverflowError(f"a PRB received with all {self.slots} slots held")
        slot = self.write_slot
        self.write_slot = (slot + 1) % self.slots
        self.held += 1
        return slot

    def dispatch(self):
        """The last subcarrier-layer of the oldest PRB; returns the slot that it frees."""
        if not self.held:
            raise ValueError("no PRB is held")
        slot = self.read_slot
        self.read_slot = (slot + 1) % self.slots
        self.held -= 1
        return slot


def segment_counts(symbols):
    """SAT_COUNT after each segment of a symbol stream sent without a restart."""
    counter = SaturationCount()
    counts = []
    for beat in symbols:
        counter.step(beat)
        if beat.last:
            counts.append(counter.read())
    return counts


# Stream encodings

def pack_iq(value, bits, what):
    require_fits(value.i, bits, what + " I")
    require_fits(value.q, bits, what + " Q")
    mask = (1 << bits) - 1
    return (value.q & mask) << bits | (value.i & mask)


def unpack_iq(word, bits):
    return IQ(to_signed(word, bits), to_signed(word >> bits, bits))


def sample_beats(prbs):
    beats = []
    for prb in prbs:
        for row in prb.samples:
            for beat in range(BEATS_PER_SUBCARRIER):
                data = 0
                for j in range(4):
                    data |= pack_iq(row[4 * beat + j], SAMPLE_BITS, "sample") << (24 * j)
                beats.append(StreamBeat(data, False))
    beats[-1] = StreamBeat(beats[-1].data, True)
    return beats


def coefficient_beats(prb):
    if not 1 <= len(prb.layers) <= MAX_LAYERS:
        raise ValueError(f"a PRB carries 1 to {MAX_LAYERS} layers, not {len(prb.layers)}")
    beats = []
    for layer in prb.layers:
        descriptor = layer.descriptor.pack()
        for port in range(PORTS):
            data = (pack_iq(layer.weights[port], COEFFICIENT_BITS, "weight")
                    | pack_iq(layer.estimates[port], COEFFICIENT_BITS, "estimate") << 24
                    | descriptor << 48)
            beats.append(StreamBeat(data, False))
    beats[-1] = StreamBeat(beats[-1].data, True)
    return beats


def segment_streams(prbs):
    coefficients = [beat for prb in prbs for beat in coefficient_beats(prb)]
    return sample_beats(prbs), coefficients


def decode_samples(beats, prb_count):
    """Sample rows of each segment, checking tlast at every segment end."""
    beats_per_segment = SUBCARRIERS * BEATS_PER_SUBCARRIER * prb_count
    if not beats or len(beats) % beats_per_segment:
        raise StreamError(f"{len(beats)} sample beats is not a whole number of "
                          f"{beats_per_segment}-beat segments")
    segments = []
    rows = []
    for number, beat in enumerate(beats):
        segment_end = (number + 1) % beats_per_segment == 0
        if beat.last != segment_end:
            raise StreamError(f"sample beat {number}: tlast {int(beat.last)}, "
                              f"expected {int(segment_end)}")
        if number % BEATS_PER_SUBCARRIER == 0:
            rows.append([])
        for j in range(4):
            rows[-1].append(unpack_iq(beat.data >> (24 * j), SAMPLE_BITS))
        if segment_end:
            segments.append(rows)
            rows = []
    return segments


def decode_coefficients(beats, events=None):
    """Layers of each PRB, split at tlast. A layer takes its port 0 descriptor."""
    prbs = []
    layers = []
    ports = []
    for number, beat in enumerate(beats):
        ports.append(beat)
        if len(ports) == PORTS:
            first = Descriptor.unpack(ports[0].data >> 48)
            for port_beat in ports[1:]:
                if port_beat.data >> 48 != ports[0].data >> 48:
                    count_edge(events, "descriptor mismatch")
            layers.append(Layer(first,
                                [unpack_iq(b.data, COEFFICIENT_BITS) for b in ports],
                                [unpack_iq(b.data >> 24, COEFFICIENT_BITS) for b in ports]))
            ports = []
        if beat.last:
            if ports:
                raise StreamError(f"coefficient beat {number}: tlast on port {len(ports) - 1}")
            prbs.append(layers)
            layers = []
        elif len(layers) == MAX_LAYERS:
            raise StreamError(f"coefficient beat {number}: no tlast after {MAX_LAYERS} layers")
    if ports or layers:
        raise StreamError("coefficient stream ends inside a PRB")
    return prbs


def run_case(shift, last_prb, soft_table, samples, coefficients, events=None):
    """Expected symbol stream for whole segments sent after one restart."""
    if len(soft_table) != SOFT_BANKS * SOFT_ENTRIES:
        raise ValueError(f"soft table has {len(soft_table)} entries")
    for entry in soft_table:
        require_fits(entry, SOFT_ENTRY_BITS, "soft-table entry")
    prb_count = last_prb + 1
    sample_segments = decode_samples(samples, prb_count)
    coefficient_prbs = decode_coefficients(coefficients, events)
    if len(coefficient_prbs) != len(sample_segments) * prb_count:
        raise StreamError(f"{len(coefficient_prbs)} coefficient PRBs for "
                          f"{len(sample_segments)} segments of {prb_count} PRBs")

    symbols = []
    for segment, rows in enumerate(sample_segments):
        prbs = []
        for prb_index in range(prb_count):
            layers = coefficient_prbs[segment * prb_count + prb_index]
            for layer in layers:
                if layer.descriptor.prb != prb_index:
                    raise StreamError(f"segment {segment}: PRB index {layer.descriptor.prb}, "
                                      f"expected {prb_index}")
            first_row = prb_index * SUBCARRIERS
            prbs.append(Prb(rows[first_row:first_row + SUBCARRIERS], layers))
        symbols += process_segment(prbs, shift, soft_table, events)
    return symbols
