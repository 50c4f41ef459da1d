--- a/model/README.rst
+++ b/model/README.rst
@@ -21,14 +21,16 @@
 Stage                         Model
 ============================  ================================================
 Bus beats to bins             ``beats_to_bins``, ``bins_to_beats``
-Configuration                 ``Config`` (start, size, KP, KI, register word)
+Configuration                 ``Config`` (start, size, KP, KI, freeze, word),
+                              ``descriptor_gains`` (KI = 31 when frozen)
 Products, window sums         ``product``, ``window_sums`` (17 and 23 bits)
 Rounding                      ``round_sum``, (S + 16) >>> 5 to 18 bits
 Determinant                   ``determinant``, 38 bits per part
 Normalization                 ``normalize``, zero determinant flagged
 Arctangent                    ``cordic_angle`` (18-bit x and y, 20-bit angle),
                               ``arctangent`` (16-bit phase)
-Loop filter                   ``LoopFilter``, 32-bit wrapping integrator
+Loop filter                   ``LoopFilter``, 32-bit wrapping integrator,
+                              word and integrator held for KI = 31
 Framing                       ``frame_bursts``, drop and ignore counts
 Core                          ``TimingErrorDetector``, one configuration
                               latched per burst at its ``sp_first`` beat
@@ -53,7 +55,7 @@
 --------
 
 The tests use only the standard library and numpy, and run in about
-8 seconds.
+15 seconds.
 
 .. code-block:: sh
 
@@ -69,10 +71,12 @@
 ``TestWindowSums``  Bus bit layout, sums against numpy, rounding at ties,
                     all bins at -128 with a 64-pair window
 ``TestLoopFilter``  KP and KI of 0 and 16, integrator wrap, sign of the
-                    error against a known delay, zero determinant in the loop
+                    error against a known delay, zero determinant in the loop,
+                    frozen spectra holding the word and the integrator
 ``TestFraming``     Back-to-back, cut, restarted and stray beats, enable 0,
-                    configuration latched at the first beat
-``TestClosedLoop``  Lock from an offset, and no lock with the error inverted
+                    configuration and freeze latched at the first beat
+``TestClosedLoop``  Lock from an offset, no lock with the error inverted,
+                    freezes of 8 and 1,000 spectra with a relock after each
 ``TestVectors``     Committed vectors up to date, vector set coverage
 ==================  ==========================================================
 
@@ -82,10 +86,12 @@
 ``make_vectors.py`` writes ``tests/cases/model_spectra.memh`` (16 words of 512
 bits per spectrum, 32 spectra) and ``tests/cases/model_expect.memh`` (the
 configuration word, then the expected ``tp_phase`` of each spectrum with the
-integrator starting at 0). Both files are generated and committed with their
-generator. After any change to the model or the generator they are rewritten
-and committed again, and ``--check`` regenerates them in a scratch folder and
-fails when the committed files differ.
+integrator starting at 0). The configuration word holds start, size, KP
+and KI in its bytes from the lowest, and FREEZE in bit 31. Both files are
+generated and committed with their generator. After any change to the model
+or the generator they are rewritten and committed again, and ``--check``
+regenerates them in a scratch folder and fails when the committed files
+differ.
 
 .. code-block:: sh
 
@@ -159,3 +165,25 @@
 One sample is 7.35 ps at 68 GBd, so the settled RMS residual is about
 0.035 ps. With the error inverted the loop drives the residual to the
 half-sample point, where the detector output changes sign, and holds it there.
+
+A frozen spectrum gives its word but leaves the integrator and the word as
+they were. The freeze test locks as above, then freezes the loop twice while
+the offset steps, and runs it again after each freeze. The next table gives
+the schedule.
+
+=================================  ===========================================
+Spectra                            Offset, loop
+=================================  ===========================================
+0 to 399                           0.3 sample, running
+400 to 407                         0.3, then 0.1 from spectrum 403, frozen
+408 to 857                         0.1 sample, running
+858 to 1,857                       0.1, then -0.2 from spectrum 868, frozen
+1,858 to 2,307                     -0.2 sample, running
+=================================  ===========================================
+
+Every frozen spectrum repeats the word of the last running one exactly, and
+from the fifth frozen spectrum on the residual is the offset less that held
+correction. The long freeze therefore ends about 0.3 sample from lock. In
+the last 150 spectra of each running segment the residual stays within
+0.02 sample, with a mean under 0.01 sample, because the integrator pulls the
+last part of a step in slowly.
--- a/model/ted_model.py
+++ b/model/ted_model.py
@@ -28,6 +28,9 @@
 TP_PHASE_BITS   = 24
 ITERATIONS      = 16
 
+# A frozen loop travels in the descriptor as a KI that no commit accepts.
+KI_FROZEN       = 31
+
 ARCTANGENT_TABLE = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                     652, 326, 163, 81, 41, 20, 10, 5)
 
@@ -60,6 +63,7 @@
     size: int = 64
     kp: int = 2
     ki: int = 6
+    freeze: bool = False
 
     def legal(self):
         return (0 <= self.start < HALF and 1 <= self.size <= 64
@@ -72,12 +76,19 @@
 
     def word(self):
         self.check()
-        return (self.ki << 24) | (self.kp << 16) | (self.size << 8) | self.start
+        return ((int(self.freeze) << 31) | (self.ki << 24) | (self.kp << 16)
+                | (self.size << 8) | self.start)
 
     @classmethod
     def from_word(cls, word):
         return cls(start=word & 0x7F, size=(word >> 8) & 0x7F,
-                   kp=(word >> 16) & 0x1F, ki=(word >> 24) & 0x1F).check()
+                   kp=(word >> 16) & 0x1F, ki=(word >> 24) & 0x1F,
+                   freeze=bool((word >> 31) & 1)).check()
+
+    def descriptor_gains(self):
+        """KP and KI as the descriptor of an accepted spectrum carries them."""
+        self.check()
+        return self.kp, KI_FROZEN if self.freeze else self.ki
 
 
 # ------------------------------------------------------------------------------
@@ -244,14 +255,20 @@
 class LoopFilter:
     def __init__(self):
         self.integrator = 0
+        self.word = 0
 
     def update(self, phase, kp, ki):
-        """Return (e, word, tp_phase) for one spectrum phase."""
+        """Return (e, word, tp_phase) for one spectrum phase.
+
+        A spectrum whose descriptor holds KI_FROZEN still gives its word, but
+        the integrator and the word keep their values.
+        """
         check_unsigned(phase, PHASE_BITS, "phase")
         error = wrap_signed(-phase, PHASE_BITS)
-        self.integrator = (self.integrator + gain_term(error, ki)) % (1 << WORD_BITS)
-        word = (self.integrator + gain_term(error, kp)) % (1 << WORD_BITS)
-        return error, word, word >> (WORD_BITS - TP_PHASE_BITS)
+        if ki != KI_FROZEN:
+            self.integrator = (self.integrator + gain_term(error, ki)) % (1 << WORD_BITS)
+            self.word = (self.integrator + gain_term(error, kp)) % (1 << WORD_BITS)
+        return error, self.word, self.word >> (WORD_BITS - TP_PHASE_BITS)
 
 
 # ------------------------------------------------------------------------------
@@ -300,7 +317,7 @@
 
     def process(self, beats, config):
         result = spectrum_phase(beats, config)
-        error, word, tp_phase = self.loop.update(result.phase, config.kp, config.ki)
+        error, word, tp_phase = self.loop.update(result.phase, *config.descriptor_gains())
         self.delivered = (self.delivered + 1) % (1 << 32)
         if result.zero:
             self.zero_determinants = (self.zero_determinants + 1) % (1 << 16)
--- a/model/test_ted_model.py
+++ b/model/test_ted_model.py
@@ -23,6 +23,12 @@
 
 MODEL = Path(__file__).resolve().parent
 
+# A patched copy of the model runs outside the tree, from the project's root,
+# and then finds the committed vectors under the working folder.
+CASES = MODEL.parent / "tests" / "cases"
+if not CASES.is_dir():
+    CASES = Path.cwd() / "tests" / "cases"
+
 # ------------------------------------------------------------------------------
 # Accuracy and lock limits
 # ------------------------------------------------------------------------------
@@ -34,6 +40,7 @@
 SETTLED_FROM         = 250
 SETTLED_BOUND        = 0.02     # samples
 LOOP_DELAY           = 4        # spectra from a spectrum to its correction
+RELOCK_SPECTRA       = 450      # unfrozen spectra after each freeze
 
 
 def phase_error_lsb(phase, real, imaginary):
@@ -185,6 +192,43 @@
                       for block in range(8)]
             self.assertAlmostEqual(numpy.mean(errors) / 65536, delay, delta=0.02)
 
+    def test_freeze_holds_word(self):
+        loop = LoopFilter()
+        held = loop.update(0x1234, kp=0, ki=0)
+        integrator = loop.integrator
+        for phase in (0x8000, 0x7FFF, 0x0001, 0x0000):
+            error, word, tp_phase = loop.update(phase, kp=0, ki=ted_model.KI_FROZEN)
+            self.assertEqual(error, ted_model.wrap_signed(-phase, 16))
+            self.assertEqual((word, tp_phase), held[1:])
+        self.assertEqual(loop.integrator, integrator)
+
+        # the first spectrum after the freeze starts from the held integrator
+        reference = LoopFilter()
+        reference.update(0x1234, kp=0, ki=0)
+        self.assertEqual(loop.update(0x4321, kp=3, ki=7), reference.update(0x4321, kp=3, ki=7))
+
+    def test_freeze_from_reset(self):
+        self.assertEqual(LoopFilter().update(0x4000, kp=2, ki=ted_model.KI_FROZEN), (-0x4000, 0, 0))
+
+    def test_freeze_descriptor(self):
+        self.assertEqual(Config(kp=5, ki=9).descriptor_gains(), (5, 9))
+        self.assertEqual(Config(kp=5, ki=9, freeze=True).descriptor_gains(), (5, ted_model.KI_FROZEN))
+        self.assertFalse(Config(ki=17, freeze=True).legal())
+        frozen = Config(29, 63, kp=3, ki=1, freeze=True)
+        self.assertEqual(frozen.word(), 0x81033F1D)
+        self.assertEqual(Config.from_word(frozen.word()), frozen)
+        self.assertEqual(Config(29, 63, kp=3, ki=1).word(), 0x01033F1D)
+
+    def test_frozen_zero_determinant(self):
+        detector = TimingErrorDetector()
+        zero = ted_model.bins_to_beats([(0, 0)] * 256, [(0, 0)] * 256)
+        detector.loop.integrator = 0x12345678
+        detector.loop.word = 0x9ABCDEF0
+        output = detector.process(zero, Config(kp=0, ki=0, freeze=True))
+        self.assertEqual((output.error, output.tp_phase), (0, 0x9ABCDE))
+        self.assertEqual(detector.loop.integrator, 0x12345678)
+        self.assertEqual((detector.delivered, detector.zero_determinants), (1, 1))
+
     def test_zero_determinant_updates_loop(self):
         detector = TimingErrorDetector()
         zero = ted_model.bins_to_beats([(0, 0)] * 256, [(0, 0)] * 256)
@@ -247,6 +291,19 @@
         outputs, _ = TimingErrorDetector().run_stream(stream, 1, configs)
         self.assertEqual([o.spectrum.sums["XX"][0] for o in outputs], [2**21, 2**20])
 
+    def test_freeze_latched_at_first(self):
+        generator = random.Random(4)
+        stream = []
+        for _ in range(3):
+            beats = ted_model.bins_to_beats(random_bins(generator), random_bins(generator))
+            stream += [(1, index == 0, beats[index]) for index in range(16)]
+        configs = [Config(0, 64, kp=0, ki=0)] * 21 + [Config(0, 64, kp=0, ki=0, freeze=True)] * 27
+        outputs, _ = TimingErrorDetector().run_stream(stream, 1, configs)
+        words = [o.word for o in outputs]
+        self.assertNotEqual(words[1], words[0])
+        self.assertEqual(words[2], words[1])
+        self.assertEqual([o.config.freeze for o in outputs], [False, False, True])
+
 
 # ------------------------------------------------------------------------------
 # Closed loop
@@ -259,21 +316,33 @@
         return super().update((-phase) % 65536, kp, ki)
 
 
-def closed_loop(loop, offset=0.3):
-    """Residual timing error per spectrum, wrapped to [-0.5, 0.5) samples."""
+def closed_loop_schedule(loop, segments):
+    """Residual per spectrum, wrapped to [-0.5, 0.5) samples, and the outputs.
+
+    Each segment is (spectra, timing offset, freeze).
+    """
     source = channel.Channel(seed=11, modulation="qpsk", dgd_symbols=0.3, dgd_axis=0.5,
                              rotation=(0.7, 0.4), snr_db=20)
     detector = TimingErrorDetector()
     detector.loop = loop
-    config = Config(32, 64, kp=2, ki=6)
     corrections = [0.0] * LOOP_DELAY
     residuals = []
-    for block in range(LOCK_SPECTRA):
-        delay = offset - corrections[-LOOP_DELAY]
-        output = detector.process(source.beats(block, delay), config)
-        corrections.append(ted_model.wrap_signed(output.tp_phase, 24) / 2**24)
-        residuals.append((delay + 0.5) % 1.0 - 0.5)
-    return numpy.array(residuals)
+    outputs = []
+    block = 0
+    for spectra, offset, freeze in segments:
+        config = Config(32, 64, kp=2, ki=6, freeze=freeze)
+        for _ in range(spectra):
+            delay = offset - corrections[-LOOP_DELAY]
+            output = detector.process(source.beats(block, delay), config)
+            corrections.append(ted_model.wrap_signed(output.tp_phase, 24) / 2**24)
+            residuals.append((delay + 0.5) % 1.0 - 0.5)
+            outputs.append(output)
+            block += 1
+    return numpy.array(residuals), outputs
+
+
+def closed_loop(loop, offset=0.3):
+    return closed_loop_schedule(loop, [(LOCK_SPECTRA, offset, False)])[0]
 
 
 class TestClosedLoop(unittest.TestCase):
@@ -288,6 +357,42 @@
         residuals = closed_loop(FlippedLoop())
         self.assertGreater(numpy.abs(residuals[SETTLED_FROM:]).min(), 0.2)
 
+    def test_freeze_holds_and_relocks(self):
+        # The offset steps a few spectra into each freeze, so the held loop
+        # must not follow it, and the loop relocks once it runs again.
+        segments = [(LOCK_SPECTRA, 0.3, False),
+                    (3, 0.3, True), (5, 0.1, True),
+                    (RELOCK_SPECTRA, 0.1, False),
+                    (10, 0.1, True), (990, -0.2, True),
+                    (RELOCK_SPECTRA, -0.2, False)]
+        loop = LoopFilter()
+        residuals, outputs = closed_loop_schedule(loop, segments)
+
+        # The integrator pulls the residual in slowly after a step, so a relock
+        # is held to half the settled bound in mean.
+        first = 0
+        frozen_from = 0
+        for spectra, offset, freeze in segments:
+            last = first + spectra
+            if freeze:
+                if first == 0 or not outputs[first - 1].config.freeze:
+                    frozen_from = first
+                held = outputs[frozen_from - 1]
+                for output in outputs[first:last]:
+                    self.assertEqual((output.tp_phase, output.word), (held.tp_phase, held.word))
+                correction = ted_model.wrap_signed(held.tp_phase, 24) / 2**24
+                expected = (offset - correction + 0.5) % 1.0 - 0.5
+                for residual in residuals[max(first, frozen_from + LOOP_DELAY):last]:
+                    self.assertAlmostEqual(residual, expected, places=12)
+            else:
+                settled = residuals[last - (LOCK_SPECTRA - SETTLED_FROM):last]
+                self.assertLess(numpy.abs(settled).max(), SETTLED_BOUND)
+                self.assertLess(abs(settled.mean()), SETTLED_BOUND / 2)
+            first = last
+
+        # the held loop ends the long freeze 0.3 sample off
+        self.assertGreater(abs(residuals[LOCK_SPECTRA + 8 + RELOCK_SPECTRA + 999]), 0.25)
+
 
 # ------------------------------------------------------------------------------
 # Vectors
@@ -296,7 +401,8 @@
 class TestVectors(unittest.TestCase):
 
     def test_files_up_to_date(self):
-        result = subprocess.run([sys.executable, str(MODEL / "make_vectors.py"), "--check"],
+        result = subprocess.run([sys.executable, str(MODEL / "make_vectors.py"), "--check",
+                                 "--out", str(CASES)],
                                 capture_output=True, text=True, timeout=120)
         self.assertEqual(result.returncode, 0, result.stderr)
 
