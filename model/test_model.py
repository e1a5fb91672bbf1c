"""Hand-worked checks of the reference model."""

import math
import sys
import unittest
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cranberry_sic_model as model
from cranberry_sic_model import IQ, PORTS, Descriptor, Layer, Prb, StreamError
import make_cases

QPSK, QAM16, QAM64, QAM256 = range(4)
ZERO = IQ(0, 0)


def only(port, value):
    values = [ZERO] * PORTS
    values[port] = value
    return values


class Saturation(unittest.TestCase):

    def test_rails(self):
        self.assertEqual(model.saturate(32767, 16), 32767)
        self.assertEqual(model.saturate(32768, 16), 32767)
        self.assertEqual(model.saturate(-32768, 16), -32768)
        self.assertEqual(model.saturate(-32769, 16), -32768)

    def test_edges_are_counted(self):
        events = Counter()
        model.saturate(40000, 16, events, "symbol")
        model.saturate(-40000, 16, events, "symbol")
        model.saturate(100, 16, events, "symbol")
        self.assertEqual(events, Counter({"symbol high": 1, "symbol low": 1}))


class CombinedSymbol(unittest.TestCase):

    def test_round_half_up_at_one_half(self):
        # shift 1: 0.5 -> 1, -0.5 -> 0, 1.5 -> 2, -1.5 -> -1
        self.assertEqual([model.combined_axis(y, 1) for y in (1, -1, 3, -3)], [1, 0, 2, -1])

    def test_round_near_one_half(self):
        # shift 4: 23/16 -> 1, 24/16 -> 2, -24/16 -> -1, -25/16 -> -2
        self.assertEqual([model.combined_axis(y, 4) for y in (23, 24, -24, -25)], [1, 2, -1, -2])

    def test_shift_zero_passes_the_sum(self):
        self.assertEqual([model.combined_axis(y, 0) for y in (5, -5, 32767, -32768)],
                         [5, -5, 32767, -32768])

    def test_shift_31(self):
        ties = [2 ** 30, 2 ** 30 - 1, -2 ** 30, -2 ** 30 - 1, 2 ** 31, -2 ** 31]
        self.assertEqual([model.combined_axis(y, 31) for y in ties], [1, 0, 0, -1, 1, -1])

    def test_saturates_after_rounding(self):
        self.assertEqual(model.combined_axis(40000, 0), 32767)
        self.assertEqual(model.combined_axis(-40000, 0), -32768)
        # shift 16: 32767.5 rounds to 32768 and saturates, -32768.5 rounds to -32768 and
        # does not, just below each stays inside
        self.assertEqual(model.combined_axis(65535 * 2 ** 15, 16), 32767)
        self.assertEqual(model.combined_axis(65535 * 2 ** 15 - 1, 16), 32767)
        self.assertEqual(model.combined_axis(-65537 * 2 ** 15, 16), -32768)
        self.assertEqual(model.combined_axis(-65537 * 2 ** 15 - 1, 16), -32768)

    def test_ties_are_counted(self):
        events = Counter()
        for y in (2 ** 30, -2 ** 30, 2 ** 30 + 1):
            model.combined_axis(y, 31, events)
        self.assertEqual(events["rounding tie positive"], 1)
        self.assertEqual(events["rounding tie negative"], 1)


class SaturationFlag(unittest.TestCase):

    def test_rails_at_shift_zero(self):
        self.assertEqual([model.axis_saturated(y, 0) for y in (32767, 32768, -32768, -32769)],
                         [False, True, False, True])

    def test_after_rounding(self):
        # shift 5 on sums of 16 v: v / 2 rounded half up, so 32,767.5 goes over the rail and
        # -32,768.5 comes back onto it
        cases = [(65534, False), (65535, True), (-65536, False), (-65537, False), (-65538, True)]
        for v, expected in cases:
            with self.subTest(v=v):
                self.assertEqual(model.axis_saturated(16 * v, 5), expected)

    def test_full_width_sums_at_shift_31(self):
        for y in (2 ** 32 - 1, -2 ** 32, 2 ** 31, -2 ** 31):
            with self.subTest(y=y):
                self.assertFalse(model.axis_saturated(y, 31))
        self.assertTrue(model.axis_saturated(2 ** 32 - 1, 16))

    def test_symbol_counts_once(self):
        # the example of the interface: (65,534, -65,538) at shift 1 is sent as (32,767, -32,768)
        total = IQ(65534, -65538)
        self.assertEqual(model.combined_symbol(total, 1), IQ(32767, -32768))
        events = Counter()
        self.assertTrue(model.symbol_saturated(total, 1, events))
        self.assertFalse(model.symbol_saturated(IQ(65534, -65536), 1, events))
        self.assertTrue(model.symbol_saturated(IQ(70000, 0), 1, events))
        self.assertTrue(model.symbol_saturated(IQ(70000, -70000), 1, events))
        self.assertEqual(events, Counter({"saturated Q only": 1, "saturated I only": 1,
                                          "saturated both": 1}))

    def test_rounding_across_the_rail_is_counted(self):
        events = Counter()
        for v in (65535, 65534, -65537, -65538):
            model.combined_axis(16 * v, 5, events)
        self.assertEqual(events["rounding across rail"], 2)
        self.assertEqual(events["symbol on rail"], 2)

    def test_flag_travels_with_the_symbol(self):
        prb = Prb([only(0, IQ(2047, 0)) for _ in range(12)],
                  [Layer(Descriptor(0), only(0, IQ(2047, 0)), [ZERO] * PORTS),
                   Layer(Descriptor(0, tag=1), only(0, IQ(1, 0)), [ZERO] * PORTS)])
        result = model.process_prb(prb, 0, [0] * 256)
        # layer 0: 2047 * 32752 saturates, layer 1: 32752 does not
        self.assertEqual(result.saturated, [True] * 12 + [False] * 12)
        beats = model.process_segment([prb], 0, [0] * 256)
        self.assertEqual([beat.saturated for beat in beats], [True] * 12 + [False] * 12)
        self.assertEqual(make_cases.symbol_word(beats[0]), "400000007fff")


def beats(flags, last_at=None):
    """Symbol beats with the given flags, the last one (or the one at last_at) with tlast."""
    last_at = len(flags) - 1 if last_at is None else last_at
    return [model.SymbolBeat(0, 0, number == last_at, bool(flag)) for number, flag in enumerate(flags)]


class SaturationCount(unittest.TestCase):

    def test_zero_until_the_first_segment(self):
        counter = model.SaturationCount()
        for beat in beats([1, 1, 0, 1])[:-1]:
            self.assertEqual(counter.step(beat), 0)
        self.assertEqual(counter.read(), 0)
        self.assertEqual(counter.running, 2)

    def test_update_and_the_read_in_its_cycle(self):
        counter = model.SaturationCount()
        for beat in beats([1, 0, 1]):
            counter.step(beat)
        self.assertEqual(counter.read(), 2)
        second = beats([0, 1, 1, 0, 1])
        for beat in second[:-1]:
            counter.step(beat)
            counter.step()
        # a read in the cycle of the update returns the previous count, one cycle later the new one
        self.assertEqual(counter.step(second[-1]), 2)
        self.assertEqual(counter.step(), 3)
        self.assertEqual(counter.running, 0)

    def test_tlast_symbol_counts(self):
        self.assertEqual(model.segment_counts(beats([0, 0, 1])), [1])
        self.assertEqual(model.segment_counts(beats([1, 1, 0])), [2])

    def test_restart_clears_the_running_count_only(self):
        counter = model.SaturationCount()
        for beat in beats([1, 1, 1]):
            counter.step(beat)
        for beat in beats([1, 1, 0, 0], last_at=-1):
            counter.step(beat)
        counter.step(restart=True)
        self.assertEqual((counter.read(), counter.running), (3, 0))

    def test_symbol_in_the_restart_cycle_is_lost(self):
        counter = model.SaturationCount()
        counter.step(beats([1])[0]._replace(last=False))
        counter.step(beats([1])[0]._replace(last=False), restart=True)
        self.assertEqual(counter.running, 0)

    def test_restart_in_the_update_cycle(self):
        counter = model.SaturationCount()
        first = beats([1, 0, 1])
        for beat in first[:-1]:
            counter.step(beat)
        counter.step(first[-1], restart=True)
        self.assertEqual((counter.read(), counter.running), (2, 0))

    def test_cut_segment_joins_the_next(self):
        # Four symbols leave before the restart and are lost with the running count. Three more
        # were dispatched, leave after it and count with the next segment.
        counter = model.SaturationCount()
        cut = beats([1, 1, 0, 1, 1, 0, 1], last_at=-1)
        for beat in cut[:4]:
            counter.step(beat)
        counter.step(restart=True)
        for beat in cut[4:] + beats([0, 1, 1]):
            counter.step(beat)
        self.assertEqual(counter.read(), 4)

    def test_restart_while_the_segment_end_waits(self):
        # The last three symbols wait in the output FIFO across the restart. The segment still
        # completes, with only its symbols transferred after the restart write.
        counter = model.SaturationCount()
        segment = beats([1, 1, 0, 1, 0, 1, 1])
        for beat in segment[:4]:
            counter.step(beat)
        for _ in range(5):
            counter.step()
        counter.step(restart=True)
        for beat in segment[4:]:
            counter.step(beat)
        self.assertEqual((counter.read(), counter.running), (2, 0))

    def test_reset_wins(self):
        counter = model.SaturationCount()
        for beat in beats([1, 1]):
            counter.step(beat)
        second = beats([1, 1])
        counter.step(second[0])
        counter.step(second[1], reset=True)
        self.assertEqual((counter.read(), counter.running), (0, 0))

    def test_largest_count_fits_13_bits(self):
        # a whole segment of 128 PRBs x 4 layers, and the eight symbols of a cut one before it
        counter = model.SaturationCount()
        cut = beats([1] * 20, last_at=-1)
        counter.step(restart=True)
        for beat in cut[:model.OUTPUT_FIFO_ENTRIES]:
            counter.step(beat)
        for beat in beats([1] * (model.MAX_PRBS * 12 * 4)):
            counter.step(beat)
        self.assertEqual(counter.read(), 6152)
        self.assertLess(counter.read(), 1 << model.SAT_COUNT_BITS)

    def test_wrap_is_refused(self):
        counter = model.SaturationCount()
        counter.running = (1 << model.SAT_COUNT_BITS) - 1
        with self.assertRaises(OverflowError):
            counter.step(beats([1], last_at=-1)[0])

    def test_id_is_version_3(self):
        self.assertEqual(model.ID_VALUE, 0x5349_0403)
        self.assertEqual(model.ID_VALUE >> 16, 0x5349)
        self.assertEqual((model.ID_VALUE >> 8) & 0xFF, model.LANES)
        self.assertEqual(model.ID_VALUE & 0xFF, 3)


class Depth(unittest.TestCase):

    def test_id_of_each_build(self):
        self.assertEqual(model.id_value(4), 0x5349_0403)
        self.assertEqual(model.id_value(8), 0x5349_0413)
        for slots in (4, 8):
            value = model.id_value(slots)
            self.assertEqual(value >> 16, 0x5349)
            self.assertEqual((value >> 8) & 0xFF, model.LANES)
            self.assertEqual(value & 0xF, 3)
        self.assertEqual((model.id_value(4) >> 4) & 0xF, 0)
        self.assertEqual((model.id_value(8) >> 4) & 0xF, 1)

    def test_other_depths_are_refused(self):
        for slots in (0, 2, 5, 7, 16):
            with self.assertRaises(ValueError):
                model.id_value(slots)
            with self.assertRaises(ValueError):
                model.CoefficientSlots(slots)

    def test_most_ahead(self):
        self.assertEqual(model.CoefficientSlots().most_ahead, 4)
        self.assertEqual(model.CoefficientSlots(4).most_ahead, 4)
        self.assertEqual(model.CoefficientSlots(8).most_ahead, 8)

    def test_next_prb_waits_for_a_free_slot(self):
        for slots in (4, 8):
            ring = model.CoefficientSlots(slots)
            self.assertEqual([ring.receive() for _ in range(slots)], list(range(slots)))
            self.assertFalse(ring.accepts())
            with self.assertRaises(OverflowError):
                ring.receive()
            self.assertEqual(ring.dispatch(), 0)
            self.assertTrue(ring.accepts())
            self.assertEqual(ring.receive(), 0)
            self.assertFalse(ring.accepts())

    def test_ring_runs_across_segments(self):
        # A 91-PRB segment ends in slot 90 mod slots, and the next segment goes on from there.
        for slots, last, first in ((4, 2, 3), (8, 2, 3)):
            ring = model.CoefficientSlots(slots)
            taken = []
            for _ in range(91 + 1):
                if not ring.accepts():
                    ring.dispatch()
                taken.append(ring.receive())
            self.assertEqual(taken[90], last)
            self.assertEqual(taken[91], first)

    def test_reset_drops_every_prb(self):
        for slots in (4, 8):
            ring = model.CoefficientSlots(slots)
            for _ in range(slots + 3):
                if not ring.accepts():
                    ring.dispatch()
                ring.receive()
            ring.reset()
            self.assertEqual(ring.held, 0)
            self.assertEqual(ring.receive(), 0)
            self.assertEqual(ring.dispatch(), 0)
            with self.assertRaises(ValueError):
                ring.dispatch()


SEG_DONE = 1 << model.IRQ_SEG_DONE
SEG_SAT = 1 << model.IRQ_SEG_SAT


def run_cycles(counter, status, cycles):
    """Steps both registers through (transfer, clear, restart, reset) tuples, one a core cycle,
    and returns IRQ_STATUS and SAT_COUNT as a read in each cycle sees them."""
    reads = []
    for transfer, clear, restart, reset in cycles:
        count = counter.step(transfer, restart=restart, reset=reset)
        reads.append((status.step(counter.irq_events, clear, reset=reset), count))
    return reads


def idle(cycles=1, clear=0):
    return [(None, clear, False, False)] * cycles


def send(flags, last_at=None):
    return [(beat, 0, False, False) for beat in beats(flags, last_at)]


class SegmentSaturated(unittest.TestCase):

    def test_set_with_seg_done(self):
        counter, status = model.SaturationCount(), model.InterruptStatus()
        reads = run_cycles(counter, status, send([0, 1, 0]) + idle(3))
        # update in cycle 2, SAT_COUNT from cycle 3, both bits from cycle 4
        self.assertEqual(reads[2:], [(0, 0), (0, 1), (SEG_DONE | SEG_SAT, 1), (SEG_DONE | SEG_SAT, 1)])

    def test_not_set_on_a_clean_segment(self):
        counter, status = model.SaturationCount(), model.InterruptStatus()
        reads = run_cycles(counter, status, send([1, 1]) + idle(2, clear=SEG_DONE | SEG_SAT)
                           + send([0, 0, 0]) + idle(2))
        self.assertEqual(reads[-1], (SEG_DONE, 0))

    def test_follows_the_new_count_not_the_old(self):
        # a segment of no flags after one of two: seg_done alone, though SAT_COUNT was 2 before
        counter, status = model.SaturationCount(), model.InterruptStatus()
        run_cycles(counter, status, send([1, 1]) + idle(2, clear=SEG_DONE | SEG_SAT))
        reads = run_cycles(counter, status, send([0, 0]) + idle(2))
        self.assertEqual(reads[1], (0, 2))
        self.assertEqual(reads[-1], (SEG_DONE, 0))

    def test_write_of_one_clears_and_zero_keeps(self):
        counter, status = model.SaturationCount(), model.InterruptStatus()
        run_cycles(counter, status, send([1]) + idle(2))
        reads = run_cycles(counter, status, idle(1, clear=0) + idle(1, clear=SEG_DONE) + idle(1, clear=SEG_SAT) + idle())
        self.assertEqual([read for read, _ in reads], [SEG_DONE | SEG_SAT, SEG_DONE | SEG_SAT, SEG_SAT, 0])

    def test_write_around_the_event(self):
        # a W1C write of both bits from two cycles before the segment end's event to two after it
        for offset in range(-2, 3):
            with self.subTest(offset=offset):
                counter, status = model.SaturationCount(), model.InterruptStatus()
                cycles = send([1, 1]) + idle(6)
                # the last symbol leaves in cycle 1, and the bits are set at the edge that ends cycle 2
                write = 2 + offset
                cycles[write] = cycles[write][:1] + (SEG_DONE | SEG_SAT,) + cycles[write][2:]
                reads = run_cycles(counter, status, cycles)
                self.assertEqual(reads[-1][0], SEG_DONE | SEG_SAT if offset <= 0 else 0)

    def test_restart_with_the_end_held(self):
        # The flagged symbols leave before the restart, and only unflagged ones after it, so the
        # segment ends with SAT_COUNT 0 and no seg_sat.
        counter, status = model.SaturationCount(), model.InterruptStatus()
        cycles = send([1, 1, 0, 0])[:2] + [(None, 0, True, False)] + send([0, 0]) + idle(2)
        reads = run_cycles(counter, status, cycles)
        self.assertEqual(reads[-1], (SEG_DONE, 0))

    def test_core_reset_clears(self):
        counter, status = model.SaturationCount(), model.InterruptStatus()
        run_cycles(counter, status, send([1]) + idle(2))
        status.step(enable=SEG_SAT)
        self.assertTrue(status.irq)
        reads = run_cycles(counter, status, [(None, 0, False, True)] + idle())
        self.assertEqual(reads[-1], (0, 0))
        self.assertFalse(status.irq)

    def test_core_reset_meets_the_event(self):
        # a reset in the cycle after the update wins over seg_done and seg_sat
        counter, status = model.SaturationCount(), model.InterruptStatus()
        reads = run_cycles(counter, status, send([1]) + [(None, 0, False, True)] + idle(2))
        self.assertEqual(reads[-1], (0, 0))

    def test_irq_needs_the_enable(self):
        counter, status = model.SaturationCount(), model.InterruptStatus()
        run_cycles(counter, status, send([1]) + idle(2))
        for enable, expected in ((0, False), (0x1F, True), (SEG_SAT, True), (0x0F, False), (0x3F, True)):
            with self.subTest(enable=enable):
                status.step(enable=enable)
                self.assertEqual(status.irq, expected)
        status.step(clear=SEG_DONE, enable=SEG_SAT)
        self.assertTrue(status.irq)
        status.step(clear=SEG_SAT)
        self.assertFalse(status.irq)


class Combine(unittest.TestCase):

    def test_complex_product_without_conjugate(self):
        # (1 + 2j)(3 + 4j) = -5 + 10j; with a conjugate it would be 11 - 2j
        total = model.combine(only(7, IQ(1, 2)), only(7, IQ(3, 4)))
        self.assertEqual(total, IQ(-5, 10))

    def test_sum_over_ports(self):
        weights = [IQ(port, -1) for port in range(PORTS)]
        residuals = [IQ(16, 32)] * PORTS
        # sum over p of (p - j)(16 + 32j) = sum of (16p + 32) + j(32p - 16)
        self.assertEqual(model.combine(weights, residuals), IQ(16 * 120 + 32 * 16, 32 * 120 - 256))

    def test_full_precision_extreme(self):
        weights = [IQ(-2048, -2048)] * PORTS
        residuals = [IQ(-32768, 32767)] * PORTS
        # per port: (-2048)(-32768) - (-2048)(32767) = 134215680
        self.assertEqual(model.combine(weights, residuals),
                         IQ(16 * 134215680, 16 * (-2048 * 32767 + 2048 * 32768)))


class HardDecision(unittest.TestCase):

    def check(self, modulation, pairs):
        for z, expected in pairs:
            with self.subTest(modulation=model.MODULATIONS[modulation], z=z):
                self.assertEqual(model.hard_decision(z, modulation), expected)

    def test_qpsk(self):
        self.check(QPSK, [(-1, -2), (0, 2), (1023, 2), (1024, 2), (32767, 2), (-32768, -2)])

    def test_16qam(self):
        self.check(QAM16, [(-1, -2), (0, 2), (1023, 2), (1024, 6), (2047, 6), (2048, 6),
                           (-1024, -2), (-1025, -6), (-2048, -6), (-2049, -6)])

    def test_64qam(self):
        self.check(QAM64, [(3071, 10), (3072, 14), (4095, 14), (4096, 14), (-3072, -10),
                           (-3073, -14), (-4097, -14), (32767, 14)])

    def test_256qam(self):
        self.check(QAM256, [(7167, 26), (7168, 30), (8191, 30), (8192, 30), (-7168, -26),
                            (-7169, -30), (-32768, -30), (511, 2), (-512, -2)])

    def test_clamps_are_counted(self):
        events = Counter()
        for z in (2048, -2049, 2047):
            model.hard_decision(z, QAM16, events)
        self.assertEqual(events, Counter({"hard 16QAM high": 1, "hard 16QAM low": 1}))


class SoftDecision(unittest.TestCase):

    def test_index(self):
        pairs = [(255, 0), (256, 1), (-1, -1), (-256, -1), (-257, -2), (7936, 31), (8191, 31),
                 (8192, 31), (32767, 31), (-8192, -32), (-8193, -32), (-32768, -32)]
        for z, expected in pairs:
            with self.subTest(z=z):
                self.assertEqual(model.soft_index(z), expected)

    def test_index_clamp_is_counted(self):
        events = Counter()
        for z in (8191, 8192, -8192, -8193):
            model.soft_index(z, events)
        self.assertEqual(events, Counter({"soft index high": 1, "soft index low": 1}))

    def test_lookup_uses_six_bit_index_and_bank(self):
        # Entry (bank, index mod 64) holds a distinct value, here 100 * bank + index mod 64.
        table = [100 * bank + entry for bank in range(4) for entry in range(64)]
        self.assertEqual(model.soft_decision(0, table, 0), 0)
        self.assertEqual(model.soft_decision(-1, table, 0), 63)
        self.assertEqual(model.soft_decision(-32768, table, 2), 232)
        self.assertEqual(model.soft_decision(32767, table, 3), 331)
        self.assertEqual(model.soft_decision(-257, table, 1), 162)

    def test_decide_uses_one_bank_for_both_axes(self):
        table = [0] * 256
        table[64 * 2 + 3] = 17      # bank 2, index 3
        table[64 * 2 + 60] = -9     # bank 2, index -4
        z = IQ(3 * 256, -4 * 256)
        self.assertEqual(model.decide(z, Descriptor(0, soft=True, bank=2), table), IQ(17, -9))
        self.assertEqual(model.decide(z, Descriptor(0, modulation=QAM64), table), IQ(2, -2))


class Regeneration(unittest.TestCase):

    def test_product_at_each_code(self):
        # (3 - 2j)(2 - 6j) = -6 - 22j, times 2^code
        residual = IQ(100, -100)
        for code, expected in enumerate([IQ(106, -78), IQ(112, -56), IQ(124, -12), IQ(148, 76)]):
            with self.subTest(code=code):
                self.assertEqual(model.regenerate(residual, IQ(3, -2), IQ(2, -6), code), expected)

    def test_full_scale_qpsk(self):
        self.assertEqual(model.regenerate(IQ(32752, 0), IQ(2047, 0), IQ(2, 2), 3),
                         IQ(0, -32752))

    def test_subtract_saturates(self):
        self.assertEqual(model.regenerate(IQ(32752, -32768), IQ(-2048, 0), IQ(2, -2), 3),
                         IQ(32767, -32768))
        # exactly at the rails, no saturation
        self.assertEqual(model.regenerate(IQ(32752, -32752), IQ(-15, 0), IQ(1, 1), 0),
                         IQ(32767, -32737))
        self.assertEqual(model.regenerate(IQ(-32752, 0), IQ(16, 0), IQ(1, 0), 0),
                         IQ(-32768, 0))
        self.assertEqual(model.regenerate(IQ(-32752, 0), IQ(17, 0), IQ(1, 0), 0),
                         IQ(-32768, 0))


class Streams(unittest.TestCase):

    def test_descriptor_bits(self):
        descriptor = Descriptor(prb=90, tag=2, modulation=QAM256, soft=True, bank=2, exponent=1)
        self.assertEqual(descriptor.pack(), 0x6F5A)
        self.assertEqual(Descriptor.unpack(0x6F5A), descriptor)

    def test_coefficient_beat(self):
        descriptor = Descriptor(prb=90, tag=2, modulation=QAM256, soft=True, bank=2, exponent=1)
        layer = Layer(descriptor, [IQ(1, -1)] * PORTS, [IQ(-2048, 2047)] * PORTS)
        beats = model.coefficient_beats(Prb([], [layer]))
        self.assertEqual(len(beats), 16)
        self.assertEqual(make_cases.coefficient_word(beats[0]), "06f5a7ff800fff001")
        self.assertEqual(make_cases.coefficient_word(beats[15]), "16f5a7ff800fff001")

    def test_sample_beat(self):
        row = [IQ(1, -1), IQ(-2048, 2047), IQ(0, 0), IQ(0x123, 0x456)] + [ZERO] * 12
        prb = Prb([row] * 12, [])
        beats = model.sample_beats([prb])
        self.assertEqual(len(beats), 48)
        self.assertEqual(make_cases.sample_word(beats[0]), "04561230000007ff800fff001")
        self.assertEqual(make_cases.sample_word(beats[47]), "1000000000000000000000000")

    def test_symbol_beat(self):
        beat = model.symbol_beat(IQ(-1, 2), tag=3, index=12 * 90 + 11, last=True)
        self.assertEqual(make_cases.symbol_word(beat), "3c430002ffff")

    def test_out_of_range_weight_is_refused(self):
        layer = Layer(Descriptor(0), only(0, IQ(2048, 0)), [ZERO] * PORTS)
        with self.assertRaises(OverflowError):
            model.coefficient_beats(Prb([], [layer]))


def two_layer_prb(prb_index):
    """Port 0 only: layer 0 (tag 2, hard QPSK) is regenerated with a unit estimate."""
    samples = [only(0, IQ(100, -100)) for _ in range(12)]
    return Prb(samples, [
        Layer(Descriptor(prb_index, tag=2), only(0, IQ(1, 0)), only(0, IQ(1, 0))),
        Layer(Descriptor(prb_index, tag=1), only(0, IQ(1, 0)), only(0, IQ(5, 5))),
    ])


class Processing(unittest.TestCase):

    def test_two_layers_by_hand(self):
        result = model.process_prb(two_layer_prb(0), 0, [0] * 256)
        # residual 1600 - 1600j decides to 2 - 2j and leaves 1598 - 1598j
        self.assertEqual(result.symbols[:12], [(0, sc, IQ(1600, -1600)) for sc in range(12)])
        self.assertEqual(result.symbols[12:], [(1, sc, IQ(1598, -1598)) for sc in range(12)])
        self.assertEqual(len(result.residuals), 1)
        self.assertEqual(result.residuals[0][5][0], IQ(1598, -1598))

    def test_segment_order_tags_index_and_tlast(self):
        prbs = [two_layer_prb(0), two_layer_prb(1)]
        samples, coefficients = model.segment_streams(prbs)
        self.assertEqual((len(samples), len(coefficients)), (96, 64))
        symbols = model.run_case(0, 1, [0] * 256, samples + samples, coefficients + coefficients)
        self.assertEqual(len(symbols), 96)
        users = [beat.user for beat in symbols[:48]]
        self.assertEqual(users, [2 << 11 | sc for sc in range(12)] + [1 << 11 | sc for sc in range(12)]
                         + [2 << 11 | 12 + sc for sc in range(12)] + [1 << 11 | 12 + sc for sc in range(12)])
        self.assertEqual([number for number, beat in enumerate(symbols) if beat.last], [47, 95])
        self.assertEqual(symbols[47].data, (-1598 & 0xFFFF) << 16 | 1598)

    def test_segment_length_follows_last_prb(self):
        samples, coefficients = model.segment_streams([two_layer_prb(0), two_layer_prb(1)])
        with self.assertRaises(StreamError):
            model.run_case(0, 0, [0] * 256, samples, coefficients)
        with self.assertRaises(StreamError):
            model.run_case(0, 2, [0] * 256, samples, coefficients)

    def test_prb_index_is_checked(self):
        samples, coefficients = model.segment_streams([two_layer_prb(0), two_layer_prb(0)])
        with self.assertRaises(StreamError):
            model.run_case(0, 1, [0] * 256, samples, coefficients)

    def test_layer_uses_port_zero_descriptor(self):
        samples, coefficients = model.segment_streams([two_layer_prb(0)])
        changed = Descriptor(0, tag=3).pack() << 48
        coefficients[20] = coefficients[20]._replace(data=coefficients[20].data & (2 ** 48 - 1) | changed)
        events = Counter()
        symbols = model.run_case(0, 0, [0] * 256, samples, coefficients, events)
        self.assertEqual(events["descriptor mismatch"], 1)
        self.assertEqual({beat.user >> 11 for beat in symbols[12:]}, {1})


def rms(values):
    return math.sqrt(sum(value * value for value in values) / len(values))


def residual_error(case):
    """Rms distance, in LSB per axis, of the residual after the first layer from the rest
    of the received signal, and rms of the first layer's samples, per PRB."""
    prbs = [prb for segment in case.segments for prb in segment]
    figures = []
    for prb, design in zip(prbs, case.designs):
        result = model.process_prb(prb, case.shift, case.soft_table)
        errors = []
        samples = []
        for subcarrier in range(12):
            for port in range(PORTS):
                residual = result.residuals[0][subcarrier][port]
                rest = design.rest[subcarrier][port]
                errors += [residual.i / 16 - rest.real, residual.q / 16 - rest.imag]
                sample = prb.samples[subcarrier][port]
                samples += [sample.i - rest.real, sample.q - rest.imag]
        figures.append((rms(errors), rms(samples)))
    return figures


class CountCase(unittest.TestCase):

    def test_counts_as_designed(self):
        case = make_cases.saturation_count()
        symbols = []
        for prbs in case.segments:
            symbols += model.process_segment(prbs, case.shift, case.soft_table)
        self.assertEqual(model.segment_counts(symbols), [5461, 2730])
        ends = [beat for beat in symbols if beat.last]
        self.assertEqual([beat.saturated for beat in ends], [True, False])


    def test_bound_case_reaches_6152(self):
        case = make_cases.saturation_bound()
        symbols = model.process_segment(case.segments[0], case.shift, case.soft_table)
        self.assertEqual(len(symbols), model.MAX_PRBS * 12 * 4)
        self.assertTrue(all(beat.saturated for beat in symbols))
        # eight symbols of a cut segment of the same case, left in the output FIFO by a restart
        counter = model.SaturationCount()
        for beat in symbols[:16]:
            counter.step(beat)
        counter.step(restart=True)
        for beat in symbols[16:16 + model.OUTPUT_FIFO_ENTRIES] + symbols:
            counter.step(beat)
        self.assertEqual(counter.read(), 6152)


class FullScale(unittest.TestCase):
    """What is left of a full-scale QPSK or 16QAM layer after regeneration lies below the
    noise (4 LSB rms per axis) with the exponent that the modulation calls for, and far
    above it without the exponent."""

    noise = math.sqrt(make_cases.FULLSCALE_NOISE_POWER / 2)

    def test_chosen_code_cancels_to_noise(self):
        case = make_cases.fullscale()
        for number, (error, layer) in enumerate(residual_error(case)):
            with self.subTest(prb=number):
                self.assertGreater(layer, 500)
                self.assertLess(error, self.noise)

    def test_code_zero_does_not(self):
        case = make_cases.fullscale(exponent=0)
        for number, (error, layer) in enumerate(residual_error(case)):
            with self.subTest(prb=number):
                self.assertGreater(error, 50 * self.noise)


if __name__ == "__main__":
    unittest.main(verbosity=2)
