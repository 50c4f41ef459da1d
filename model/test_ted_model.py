# ==============================================================================
# test_ted_model.py
# Unit and closed-loop tests of the reference model
# ==============================================================================

import math
import os
import random
import subprocess
import sys
import unittest
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy

import channel
import make_vectors
import ted_model
from ted_model import Config, LoopFilter, TimingErrorDetector

MODEL = Path(__file__).resolve().parent

# A patched copy of the model runs outside the tree, from the project's root,
# and then finds the committed vectors under the working folder.
CASES = MODEL.parent / "tests" / "cases"
if not CASES.is_dir():
    CASES = Path.cwd() / "tests" / "cases"

# ------------------------------------------------------------------------------
# Accuracy and lock limits
# ------------------------------------------------------------------------------

CORDIC_BOUND_LSB     = 4.07     # arctangent of (x0, y0) against math.atan2
CORDIC_WORST_CASE    = (1277, 16430)
END_TO_END_BOUND_LSB = 5.0      # arctangent of the determinant, truncation included
LOCK_SPECTRA         = 400
SETTLED_FROM         = 250
SETTLED_BOUND        = 0.02     # samples
LOOP_DELAY           = 4        # spectra from a spectrum to its correction
RELOCK_SPECTRA       = 450      # unfrozen spectra after each freeze


def phase_error_lsb(phase, real, imaginary):
    reference = math.atan2(imaginary, real) / (2 * math.pi) * 65536
    return (phase - reference + 32768) % 65536 - 32768


def random_bins(generator):
    return [(generator.randint(-128, 127), generator.randint(-128, 127))
            for _ in range(ted_model.BINS)]


# ------------------------------------------------------------------------------
# Arctangent
# ------------------------------------------------------------------------------

class TestArctangent(unittest.TestCase):

    def phase_of(self, det):
        x0, y0, zero = ted_model.normalize(det)
        self.assertFalse(zero)
        return ted_model.arctangent(x0, y0)

    def test_directed_cases(self):
        self.assertEqual(ted_model.normalize((-1, 0)), (-32768, 0, False))
        self.assertEqual(self.phase_of((-1, 0)), 0x8000)
        self.assertEqual(ted_model.normalize((0, -1)), (0, -32768, False))
        self.assertEqual(self.phase_of((0, -1)), 0xC000)
        self.assertEqual(ted_model.normalize((-2**34, 0)), (-32768, 0, False))
        self.assertEqual(self.phase_of((-2**34, 0)), 0x8000)

        # The iteration ends 12 angle units (0.75 LSB) above 45 degrees, so
        # the rounded phase is one LSB over the ideal 0x2000.
        self.assertEqual(ted_model.normalize((2**33, 2**33)), (16384, 16384, False))
        self.assertEqual(ted_model.cordic_angle(16384, 16384), 0x20000 + 12)
        self.assertEqual(self.phase_of((2**33, 2**33)), 0x2001)

    def test_zero_determinant(self):
        self.assertEqual(ted_model.normalize((0, 0)), (0, 0, True))
        zero = ted_model.bins_to_beats([(0, 0)] * 256, [(0, 0)] * 256)
        result = ted_model.spectrum_phase(zero, Config())
        self.assertTrue(result.zero)
        self.assertEqual(result.phase, 0)

    def test_redundant_sign_bits(self):
        cases = {0: 37, -1: 37, 1: 36, -2: 36, 2**36: 0, -2**37: 0, -2**36: 1, 2**33: 3}
        for value, count in cases.items():
            self.assertEqual(ted_model.redundant_sign_bits(value), count, value)

    def test_cordic_against_atan2(self):
        # The bound comes from a sweep of every normalized (x0, y0), whose
        # largest error is 4.061 LSB at the input below.
        worst = abs(phase_error_lsb(ted_model.arctangent(*CORDIC_WORST_CASE), *CORDIC_WORST_CASE))
        self.assertGreater(worst, 4.0)

        generator = random.Random(1)
        for _ in range(20000):
            x0 = generator.randint(-32768, 32767)
            y0 = generator.randint(-32768, 32767)
            if max(abs(x0), abs(y0)) < 16384:
                continue
            error = phase_error_lsb(ted_model.arctangent(x0, y0), x0, y0)
            worst = max(worst, abs(error))
        self.assertLess(worst, CORDIC_BOUND_LSB)

    def test_determinant_phase_against_atan2(self):
        generator = random.Random(2)
        worst = 0.0
        for _ in range(10000):
            shift = generator.randint(0, 36)
            det = (generator.randint(-2**37, 2**37 - 1) >> shift,
                   generator.randint(-2**37, 2**37 - 1) >> shift)
            if det == (0, 0):
                continue
            worst = max(worst, abs(phase_error_lsb(self.phase_of(det), *det)))
        self.assertLess(worst, END_TO_END_BOUND_LSB)


# ------------------------------------------------------------------------------
# Bins and window sums
# ------------------------------------------------------------------------------

class TestWindowSums(unittest.TestCase):

    def test_bus_layout(self):
        x_bins = [(0, 0)] * 256
        y_bins = [(0, 0)] * 256
        x_bins[37] = (-2, 5)
        y_bins[200] = (127, -128)
        beats = ted_model.bins_to_beats(x_bins, y_bins)
        self.assertEqual(beats[2], 0x05FE << (16 * 5))
        self.assertEqual(beats[12], 0x807F << (256 + 16 * 8))
        self.assertEqual(ted_model.beats_to_bins(beats), (x_bins, y_bins))

    def test_against_numpy(self):
        generator = random.Random(3)
        for start, size in ((0, 64), (64, 64), (29, 63), (127, 1), (13, 17)):
            x_bins, y_bins = random_bins(generator), random_bins(generator)
            sums = ted_model.window_sums(x_bins, y_bins, Config(start, size))
            spectra = {name: numpy.array([complex(*b) for b in bins])
                       for name, bins in (("X", x_bins), ("Y", y_bins))}
            pairs = numpy.arange(start, start + size)
            for entry in ted_model.ENTRIES:
                reference = numpy.sum(spectra[entry[0]][pairs]
                                      * numpy.conj(spectra[entry[1]][pairs + 128]))
                self.assertEqual(sums[entry], (int(reference.real), int(reference.imag)),
                                 f"{entry} at start {start} size {size}")

    def test_rounding_half_up(self):
        cases = {16: 1, -16: 0, 48: 2, -48: -1, 15: 0, -17: -1, 31: 1, 0: 0, -1: 0}
        for total, rounded in cases.items():
            self.assertEqual(ted_model.round_sum(total), rounded, total)

    def test_full_scale_bins(self):
        full = [(-128, -128)] * 256
        result = ted_model.spectrum_phase(ted_model.bins_to_beats(full, full), Config(64, 64))
        for entry in ted_model.ENTRIES:
            self.assertEqual(result.sums[entry], (2**21, 0))
            self.assertEqual(result.rounded[entry], (2**16, 0))
        self.assertTrue(result.zero)
        self.assertEqual(result.phase, 0)


# ------------------------------------------------------------------------------
# Loop filter
# ------------------------------------------------------------------------------

class TestLoopFilter(unittest.TestCase):

    def test_gain_zero_and_sixteen(self):
        loop = LoopFilter()
        self.assertEqual(loop.update(3, kp=0, ki=16), (-3, 0xFFFCFFFD, 0xFFFCFF))
        self.assertEqual(loop.integrator, 0xFFFFFFFD)
        self.assertEqual(loop.update(0xFFFF, kp=16, ki=0), (1, 0x0000FFFE, 0x0000FF))
        self.assertEqual(loop.integrator, 0x0000FFFD)

    def test_integrator_wrap(self):
        loop = LoopFilter()
        words = [loop.update(0x8001, kp=16, ki=0)[1] for _ in range(3)]
        self.assertEqual(words, [0x7FFF7FFF, 0xFFFE7FFF, 0x7FFD7FFF])
        self.assertEqual(loop.integrator, 0x7FFD0000)

    def test_error_sign_follows_delay(self):
        source = channel.Channel(seed=5, dgd_symbols=0.3, dgd_axis=0.5, rotation=(0.7, 0.4))
        config = Config(32, 64)
        for delay in (0.1, -0.1, 0.35):
            detector = TimingErrorDetector()
            errors = [detector.process(source.beats(block, delay), config).error
                      for block in range(8)]
            self.assertAlmostEqual(numpy.mean(errors) / 65536, delay, delta=0.02)

    def test_freeze_holds_word(self):
        loop = LoopFilter()
        held = loop.update(0x1234, kp=0, ki=0)
        integrator = loop.integrator
        for phase in (0x8000, 0x7FFF, 0x0001, 0x0000):
            error, word, tp_phase = loop.update(phase, kp=0, ki=ted_model.KI_FROZEN)
            self.assertEqual(error, ted_model.wrap_signed(-phase, 16))
            self.assertEqual((word, tp_phase), held[1:])
        self.assertEqual(loop.integrator, integrator)

        # the first spectrum after the freeze starts from the held integrator
        reference = LoopFilter()
        reference.update(0x1234, kp=0, ki=0)
        self.assertEqual(loop.update(0x4321, kp=3, ki=7), reference.update(0x4321, kp=3, ki=7))

    def test_freeze_from_reset(self):
        self.assertEqual(LoopFilter().update(0x4000, kp=2, ki=ted_model.KI_FROZEN), (-0x4000, 0, 0))

    def test_freeze_descriptor(self):
        self.assertEqual(Config(kp=5, ki=9).descriptor_gains(), (5, 9))
        self.assertEqual(Config(kp=5, ki=9, freeze=True).descriptor_gains(), (5, ted_model.KI_FROZEN))
        self.assertFalse(Config(ki=17, freeze=True).legal())
        frozen = Config(29, 63, kp=3, ki=1, freeze=True)
        self.assertEqual(frozen.word(), 0x81033F1D)
        self.assertEqual(Config.from_word(frozen.word()), frozen)
        self.assertEqual(Config(29, 63, kp=3, ki=1).word(), 0x01033F1D)

    def test_frozen_zero_determinant(self):
        detector = TimingErrorDetector()
        zero = ted_model.bins_to_beats([(0, 0)] * 256, [(0, 0)] * 256)
        detector.loop.integrator = 0x12345678
        detector.loop.word = 0x9ABCDEF0
        output = detector.process(zero, Config(kp=0, ki=0, freeze=True))
        self.assertEqual((output.error, output.tp_phase), (0, 0x9ABCDE))
        self.assertEqual(detector.loop.integrator, 0x12345678)
        self.assertEqual((detector.delivered, detector.zero_determinants), (1, 1))

    def test_zero_determinant_updates_loop(self):
        detector = TimingErrorDetector()
        zero = ted_model.bins_to_beats([(0, 0)] * 256, [(0, 0)] * 256)
        detector.loop.integrator = 0x12345678
        output = detector.process(zero, Config(kp=0, ki=0))
        self.assertEqual((output.error, output.tp_phase), (0, 0x123456))
        self.assertEqual((detector.delivered, detector.zero_determinants), (1, 1))


# ------------------------------------------------------------------------------
# Framing
# ------------------------------------------------------------------------------

def burst(tag, length=16):
    return [(1, beat == 0, (tag << 8) | beat) for beat in range(length)]


IDLE = [(0, 0, 0)]


class TestFraming(unittest.TestCase):

    def tags(self, framing):
        return [b.beats[0] >> 8 for b in framing.bursts]

    def test_back_to_back(self):
        framing = ted_model.frame_bursts(burst(1) + burst(2) + IDLE * 3 + burst(3), 1)
        self.assertEqual(self.tags(framing), [1, 2, 3])
        self.assertEqual(framing.bursts[1].beats, [(2 << 8) | beat for beat in range(16)])
        self.assertEqual((framing.dropped, framing.stray), (0, 0))

    def test_cut_burst(self):
        framing = ted_model.frame_bursts(burst(1, 15) + IDLE + burst(2), 1)
        self.assertEqual(self.tags(framing), [2])
        self.assertEqual((framing.cut, framing.dropped), (1, 1))

    def test_restart(self):
        framing = ted_model.frame_bursts(burst(1, 8) + burst(2) + burst(3, 1) + burst(4), 1)
        self.assertEqual(self.tags(framing), [2, 4])
        self.assertEqual((framing.restarted, framing.dropped), (2, 2))

    def test_stray_beats(self):
        stray = [(1, 0, 0xAA)] * 5
        framing = ted_model.frame_bursts(stray + burst(1) + stray + burst(2), 1)
        self.assertEqual(self.tags(framing), [1, 2])
        self.assertEqual((framing.stray, framing.dropped), (10, 0))

    def test_enable_zero(self):
        cycles = burst(1) + burst(2) + burst(3)
        enable = [0] * 16 + [1] + [0] * 31
        framing = ted_model.frame_bursts(cycles, enable)
        self.assertEqual(self.tags(framing), [2])
        self.assertEqual((framing.disabled, framing.stray, framing.dropped), (2, 30, 0))

    def test_configuration_latched_at_first(self):
        full = [(-128, -128)] * 256
        beats = ted_model.bins_to_beats(full, full)
        stream = [(1, index == 0, beats[index]) for index in range(16)] * 2
        configs = [Config(0, 64)] * 5 + [Config(0, 32)] * 27
        outputs, _ = TimingErrorDetector().run_stream(stream, 1, configs)
        self.assertEqual([o.spectrum.sums["XX"][0] for o in outputs], [2**21, 2**20])

    def test_freeze_latched_at_first(self):
        generator = random.Random(4)
        stream = []
        for _ in range(3):
            beats = ted_model.bins_to_beats(random_bins(generator), random_bins(generator))
            stream += [(1, index == 0, beats[index]) for index in range(16)]
        configs = [Config(0, 64, kp=0, ki=0)] * 21 + [Config(0, 64, kp=0, ki=0, freeze=True)] * 27
        outputs, _ = TimingErrorDetector().run_stream(stream, 1, configs)
        words = [o.word for o in outputs]
        self.assertNotEqual(words[1], words[0])
        self.assertEqual(words[2], words[1])
        self.assertEqual([o.config.freeze for o in outputs], [False, False, True])


# ------------------------------------------------------------------------------
# Closed loop
# ------------------------------------------------------------------------------

class FlippedLoop(LoopFilter):
    """Negative control with the error entering the loop inverted."""

    def update(self, phase, kp, ki):
        return super().update((-phase) % 65536, kp, ki)


def closed_loop_schedule(loop, segments):
    """Residual per spectrum, wrapped to [-0.5, 0.5) samples, and the outputs.

    Each segment is (spectra, timing offset, freeze).
    """
    source = channel.Channel(seed=11, modulation="qpsk", dgd_symbols=0.3, dgd_axis=0.5,
                             rotation=(0.7, 0.4), snr_db=20)
    detector = TimingErrorDetector()
    detector.loop = loop
    corrections = [0.0] * LOOP_DELAY
    residuals = []
    outputs = []
    block = 0
    for spectra, offset, freeze in segments:
        config = Config(32, 64, kp=2, ki=6, freeze=freeze)
        for _ in range(spectra):
            delay = offset - corrections[-LOOP_DELAY]
            output = detector.process(source.beats(block, delay), config)
            corrections.append(ted_model.wrap_signed(output.tp_phase, 24) / 2**24)
            residuals.append((delay + 0.5) % 1.0 - 0.5)
            outputs.append(output)
            block += 1
    return numpy.array(residuals), outputs


def closed_loop(loop, offset=0.3):
    return closed_loop_schedule(loop, [(LOCK_SPECTRA, offset, False)])[0]


class TestClosedLoop(unittest.TestCase):

    def test_lock_from_offset(self):
        residuals = closed_loop(LoopFilter())
        settled = residuals[SETTLED_FROM:]
        self.assertLess(numpy.abs(settled).max(), SETTLED_BOUND)
        self.assertLess(abs(settled.mean()), SETTLED_BOUND / 4)

    def test_flipped_error_does_not_lock(self):
        residuals = closed_loop(FlippedLoop())
        self.assertGreater(numpy.abs(residuals[SETTLED_FROM:]).min(), 0.2)

    def test_freeze_holds_and_relocks(self):
        # The offset steps a few spectra into each freeze, so the held loop
        # must not follow it, and the loop relocks once it runs again.
        segments = [(LOCK_SPECTRA, 0.3, False),
                    (3, 0.3, True), (5, 0.1, True),
                    (RELOCK_SPECTRA, 0.1, False),
                    (10, 0.1, True), (990, -0.2, True),
                    (RELOCK_SPECTRA, -0.2, False)]
        loop = LoopFilter()
        residuals, outputs = closed_loop_schedule(loop, segments)

        # The integrator pulls the residual in slowly after a step, so a relock
        # is held to half the settled bound in mean.
        first = 0
        frozen_from = 0
        for spectra, offset, freeze in segments:
            last = first + spectra
            if freeze:
                if first == 0 or not outputs[first - 1].config.freeze:
                    frozen_from = first
                held = outputs[frozen_from - 1]
                for output in outputs[first:last]:
                    self.assertEqual((output.tp_phase, output.word), (held.tp_phase, held.word))
                correction = ted_model.wrap_signed(held.tp_phase, 24) / 2**24
                expected = (offset - correction + 0.5) % 1.0 - 0.5
                for residual in residuals[max(first, frozen_from + LOOP_DELAY):last]:
                    self.assertAlmostEqual(residual, expected, places=12)
            else:
                settled = residuals[last - (LOCK_SPECTRA - SETTLED_FROM):last]
                self.assertLess(numpy.abs(settled).max(), SETTLED_BOUND)
                self.assertLess(abs(settled.mean()), SETTLED_BOUND / 2)
            first = last

        # the held loop ends the long freeze 0.3 sample off
        self.assertGreater(abs(residuals[LOCK_SPECTRA + 8 + RELOCK_SPECTRA + 999]), 0.25)


# ------------------------------------------------------------------------------
# Vectors
# ------------------------------------------------------------------------------

class TestVectors(unittest.TestCase):

    def test_files_up_to_date(self):
        result = subprocess.run([sys.executable, str(MODEL / "make_vectors.py"), "--check",
                                 "--out", str(CASES)],
                                capture_output=True, text=True, timeout=120)
        self.assertEqual(result.returncode, 0, result.stderr)

    def test_cases_covered(self):
        detector = TimingErrorDetector()
        phases, integrators = [], []
        for beats in make_vectors.vector_spectra():
            output = detector.process(beats, make_vectors.CONFIG)
            phases.append(output.spectrum.phase)
            integrators.append(detector.loop.integrator)
        self.assertEqual(detector.zero_determinants, 2)
        self.assertIn(0x8000, phases)
        self.assertIn(0xC000, phases)
        self.assertEqual({phase >> 14 for phase in phases[:28]}, {0, 1, 2, 3})
        signed = [ted_model.wrap_signed(value, 32) for value in integrators]
        self.assertTrue(any(abs(after - before) > 2**31 for before, after in zip(signed, signed[1:])))


if __name__ == "__main__":
    unittest.main()
