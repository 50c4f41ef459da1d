# ==============================================================================
# ted_model.py
# Bit-exact reference model of the timing error detector
# ==============================================================================

from dataclasses import dataclass, field

# ------------------------------------------------------------------------------
# Formats
# ------------------------------------------------------------------------------

BINS            = 256
HALF            = 128
BEATS           = 16
BINS_PER_BEAT   = 16
BEAT_BITS       = 512

PRODUCT_BITS    = 17
SUM_BITS        = 23
ROUNDED_BITS    = 18
ROUND_SHIFT     = 5
DET_BITS        = 38
NORM_BITS       = 16
CORDIC_BITS     = 18
ANGLE_BITS      = 20
PHASE_BITS      = 16
WORD_BITS       = 32
TP_PHASE_BITS   = 24
ITERATIONS      = 16

# A frozen loop travels in the descriptor as a KI that no commit accepts.
KI_FROZEN       = 31

ARCTANGENT_TABLE = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                    652, 326, 163, 81, 41, 20, 10, 5)

ENTRIES = ("XX", "XY", "YX", "YY")


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_signed(value, bits, name):
    limit = 1 << (bits - 1)
    assert -limit <= value < limit, f"{name} = {value} leaves {bits} bits"
    return value


def check_unsigned(value, bits, name):
    assert 0 <= value < (1 << bits), f"{name} = {value} leaves {bits} bits"
    return value


# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    start: int = 0
    size: int = 64
    kp: int = 2
    ki: int = 6
    freeze: bool = False

    def legal(self):
        return (0 <= self.start < HALF and 1 <= self.size <= 64
                and self.start + self.size <= HALF
                and 0 <= self.kp <= 16 and 0 <= self.ki <= 16)

    def check(self):
        assert self.legal(), f"illegal configuration {self}"
        return self

    def word(self):
        self.check()
        return ((int(self.freeze) << 31) | (self.ki << 24) | (self.kp << 16)
                | (self.size << 8) | self.start)

    @classmethod
    def from_word(cls, word):
        return cls(start=word & 0x7F, size=(word >> 8) & 0x7F,
                   kp=(word >> 16) & 0x1F, ki=(word >> 24) & 0x1F,
                   freeze=bool((word >> 31) & 1)).check()

    def descriptor_gains(self):
        """KP and KI as the descriptor of an accepted spectrum carries them."""
        self.check()
        return self.kp, KI_FROZEN if self.freeze else self.ki


# ------------------------------------------------------------------------------
# Bus beats and bins
# ------------------------------------------------------------------------------

def unpack_bin(field_value):
    return wrap_signed(field_value, 8), wrap_signed(field_value >> 8, 8)


def pack_bin(in_phase, quadrature):
    check_signed(in_phase, 8, "I")
    check_signed(quadrature, 8, "Q")
    return (in_phase & 0xFF) | ((quadrature & 0xFF) << 8)


def beats_to_bins(beats):
    """Return the X and Y spectra as lists of 256 (I, Q) pairs."""
    assert len(beats) == BEATS, f"a spectrum has {BEATS} beats, got {len(beats)}"
    x_bins, y_bins = [], []
    for beat in beats:
        check_unsigned(beat, BEAT_BITS, "beat")
        for lane in range(BINS_PER_BEAT):
            x_bins.append(unpack_bin(beat >> (16 * lane)))
            y_bins.append(unpack_bin(beat >> (256 + 16 * lane)))
    return x_bins, y_bins


def bins_to_beats(x_bins, y_bins):
    assert len(x_bins) == BINS and len(y_bins) == BINS
    beats = []
    for cycle in range(BEATS):
        beat = 0
        for lane in range(BINS_PER_BEAT):
            b = BINS_PER_BEAT * cycle + lane
            beat |= pack_bin(*x_bins[b]) << (16 * lane)
            beat |= pack_bin(*y_bins[b]) << (256 + 16 * lane)
        beats.append(beat)
    return beats


# ------------------------------------------------------------------------------
# Products and window sums
# ------------------------------------------------------------------------------

def product(a, b):
    """a times the conjugate of b, both (I, Q) bins."""
    real = a[0] * b[0] + a[1] * b[1]
    imaginary = a[1] * b[0] - a[0] * b[1]
    return (check_signed(real, PRODUCT_BITS, "product re"),
            check_signed(imaginary, PRODUCT_BITS, "product im"))


def window_sums(x_bins, y_bins, config):
    config.check()
    polarization = {"X": x_bins, "Y": y_bins}
    sums = {}
    for entry in ENTRIES:
        first, second = polarization[entry[0]], polarization[entry[1]]
        real = imaginary = 0
        for k in range(config.start, config.start + config.size):
            term = product(first[k], second[k + HALF])
            real += term[0]
            imaginary += term[1]
        sums[entry] = (check_signed(real, SUM_BITS, f"sum {entry} re"),
                       check_signed(imaginary, SUM_BITS, f"sum {entry} im"))
    return sums


def round_sum(value):
    """Round half up by the fixed shift, to 18 bits."""
    return check_signed((value + (1 << (ROUND_SHIFT - 1))) >> ROUND_SHIFT,
                        ROUNDED_BITS, "rounded sum")


# ------------------------------------------------------------------------------
# Determinant and normalization
# ------------------------------------------------------------------------------

def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def determinant(rounded):
    first = complex_multiply(rounded["XX"], rounded["YY"])
    second = complex_multiply(rounded["XY"], rounded["YX"])
    return (check_signed(first[0] - second[0], DET_BITS, "determinant re"),
            check_signed(first[1] - second[1], DET_BITS, "determinant im"))


def redundant_sign_bits(value):
    check_signed(value, DET_BITS, "determinant part")
    top = (value >> (DET_BITS - 1)) & 1
    count = 0
    for bit in range(DET_BITS - 2, -1, -1):
        if (value >> bit) & 1 != top:
            break
        count += 1
    return count


def normalize(det):
    """Return (x0, y0, zero) with the shared shift and 16-bit truncation."""
    if det == (0, 0):
        return 0, 0, True
    shift = min(redundant_sign_bits(det[0]), redundant_sign_bits(det[1]))
    drop = DET_BITS - NORM_BITS
    x0 = check_signed(det[0] << shift, DET_BITS, "shifted re") >> drop
    y0 = check_signed(det[1] << shift, DET_BITS, "shifted im") >> drop
    return (check_signed(x0, NORM_BITS, "x0"),
            check_signed(y0, NORM_BITS, "y0"), False)


# ------------------------------------------------------------------------------
# Arctangent
# ------------------------------------------------------------------------------

def cordic_angle(x0, y0):
    """Vectoring CORDIC with quadrant fold, 20-bit angle (one turn = 2^20)."""
    check_signed(x0, NORM_BITS, "x0")
    check_signed(y0, NORM_BITS, "y0")
    turn = 1 << ANGLE_BITS

    # fold
    if x0 < 0:
        x, y, z = -x0, -y0, turn >> 1
    else:
        x, y, z = x0, y0, 0

    # micro-rotations
    for i in range(ITERATIONS):
        check_signed(x, CORDIC_BITS, "cordic x")
        check_signed(y, CORDIC_BITS, "cordic y")
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ARCTANGENT_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ARCTANGENT_TABLE[i]
        z %= turn

    check_signed(x, CORDIC_BITS, "cordic x")
    check_signed(y, CORDIC_BITS, "cordic y")
    return z


def angle_to_phase(angle):
    guard = ANGLE_BITS - PHASE_BITS
    return ((angle + (1 << (guard - 1))) >> guard) % (1 << PHASE_BITS)


def arctangent(x0, y0):
    """Phase of (x0, y0) as an unsigned 16-bit fraction of a turn."""
    return angle_to_phase(cordic_angle(x0, y0))


# ------------------------------------------------------------------------------
# Loop filter
# ------------------------------------------------------------------------------

def gain_term(error, gain):
    assert 0 <= gain <= 16, f"gain {gain} out of range"
    return (error << (16 - gain)) % (1 << WORD_BITS)


class LoopFilter:
    def __init__(self):
        self.integrator = 0
        self.word = 0

    def update(self, phase, kp, ki):
        """Return (e, word, tp_phase) for one spectrum phase.

        A spectrum whose descriptor holds KI_FROZEN still gives its word, but
        the integrator and the word keep their values.
        """
        check_unsigned(phase, PHASE_BITS, "phase")
        error = wrap_signed(-phase, PHASE_BITS)
        if ki != KI_FROZEN:
            self.integrator = (self.integrator + gain_term(error, ki)) % (1 << WORD_BITS)
            self.word = (self.integrator + gain_term(error, kp)) % (1 << WORD_BITS)
        return error, self.word, self.word >> (WORD_BITS - TP_PHASE_BITS)


# ------------------------------------------------------------------------------
# Spectrum datapath
# ------------------------------------------------------------------------------

@dataclass
class SpectrumResult:
    sums: dict
    rounded: dict
    det: tuple
    x0: int
    y0: int
    zero: bool
    phase: int


def spectrum_phase(beats, config):
    x_bins, y_bins = beats_to_bins(beats)
    sums = window_sums(x_bins, y_bins, config)
    rounded = {entry: (round_sum(value[0]), round_sum(value[1]))
               for entry, value in sums.items()}
    det = determinant(rounded)
    x0, y0, zero = normalize(det)
    phase = 0 if zero else arctangent(x0, y0)
    return SpectrumResult(sums, rounded, det, x0, y0, zero, phase)


@dataclass
class Output:
    tp_phase: int
    error: int
    word: int
    spectrum: SpectrumResult
    config: Config


class TimingErrorDetector:
    """Per-spectrum state of the core: integrator and counters."""

    def __init__(self):
        self.loop = LoopFilter()
        self.delivered = 0
        self.zero_determinants = 0
        self.dropped = 0

    def process(self, beats, config):
        result = spectrum_phase(beats, config)
        error, word, tp_phase = self.loop.update(result.phase, *config.descriptor_gains())
        self.delivered = (self.delivered + 1) % (1 << 32)
        if result.zero:
            self.zero_determinants = (self.zero_determinants + 1) % (1 << 16)
        return Output(tp_phase, error, word, result, config)

    def run_stream(self, cycles, enable, config):
        """Frame a cycle stream and process every accepted spectrum in order."""
        framing = frame_bursts(cycles, enable)
        self.dropped = (self.dropped + framing.dropped) % (1 << 16)
        outputs = []
        for burst in framing.bursts:
            outputs.append(self.process(burst.beats, value_at(config, burst.first_cycle)))
        return outputs, framing


# ------------------------------------------------------------------------------
# Framing
# ------------------------------------------------------------------------------

@dataclass
class Burst:
    first_cycle: int
    beats: list


@dataclass
class Framing:
    bursts: list = field(default_factory=list)
    cut: int = 0
    restarted: int = 0
    stray: int = 0
    disabled: int = 0

    @property
    def dropped(self):
        return self.cut + self.restarted


def value_at(value, cycle):
    """A per-cycle sequence is indexed, anything else is constant."""
    if isinstance(value, (list, tuple)):
        return value[cycle]
    return value


def frame_bursts(cycles, enable):
    """Accept 16-beat bursts from (sp_valid, sp_first, data) cycles."""
    framing = Framing()
    beats = None
    first_cycle = 0

    for cycle, (valid, first, data) in enumerate(cycles):
        enabled = bool(value_at(enable, cycle))

        # burst in progress
        if beats is not None:
            if not valid:
                framing.cut += 1
                beats = None
                continue
            if not first:
                beats.append(data)
                if len(beats) == BEATS:
                    framing.bursts.append(Burst(first_cycle, beats))
                    beats = None
                continue
            framing.restarted += 1
            beats = None

        # idle
        if not valid:
            continue
        if not first:
            framing.stray += 1
        elif not enabled:
            framing.disabled += 1
        else:
            beats = [data]
            first_cycle = cycle

    # A burst still open when the stream ends is neither delivered nor counted.
    return framing
