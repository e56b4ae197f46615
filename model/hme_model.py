# =============================================================================
# hme_model.py : Yorktona-HME bit-exact frame-level reference model
# =============================================================================

import math

H_DEFAULT      = 50

S_MIN          = 8065970
S_MAX          = 11650844
S_RESET        = 0xA00000
A_RESET        = 0x800000
ONE            = 1 << 22

ID_VALUE       = 0x484D4531
CTRL_RESET     = 0x3
HYST_RESET     = 0x010000

# Register addresses
REG_ID         = 0x00
REG_CTRL       = 0x01
REG_STATUS     = 0x02
REG_NCO_STEP   = 0x03
REG_NCO_PHASE  = 0x04
REG_ZCD_HYST   = 0x05
REG_ZCD_PERIOD = 0x06
REG_LINE       = 0x07
REG_PARAM      = 0x08
REG_RMS        = 0x10
REG_THD        = 0x18

# Status bits
READY          = 1 << 0
OVERRUN        = 1 << 1
MALFORMED      = 1 << 2
FRAME_DROP     = 1 << 3
SAMPLE_DROP    = 1 << 4
CLAMPED        = 1 << 5


# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def clamp_step(step):
    return min(max(step, S_MIN), S_MAX)


# -----------------------------------------------------------------------------
# Twiddle table
# -----------------------------------------------------------------------------

def twiddle_table():
    cos_table = []
    sin_table = []
    for m in range(128):
        angle = 2.0 * math.pi * m / 128.0
        cos_scaled = 16384.0 * math.cos(angle)
        sin_scaled = 16384.0 * math.sin(angle)

        # A value near a rounding boundary would make the float result doubtful.
        for scaled in (cos_scaled, sin_scaled):
            fraction = (scaled + 0.5) % 1.0
            assert 1e-6 < fraction < 1.0 - 1e-6

        cos_table.append(math.floor(cos_scaled + 0.5))
        sin_table.append(-math.floor(sin_scaled + 0.5))
    return cos_table, sin_table


TWIDDLE_C, TWIDDLE_S = twiddle_table()


# -----------------------------------------------------------------------------
# Arithmetic units
# -----------------------------------------------------------------------------

def farrow(x0, x1, x2, x3, mu):
    d1 = -2 * x0 - 3 * x1 + 6 * x2 - x3
    d2 = 3 * x0 - 6 * x1 + 3 * x2
    d3 = -x0 + 3 * x1 - 3 * x2 + x3
    assert fits(d1, 28) and fits(d2, 28) and fits(d3, 27)

    g2 = d2 + ((d3 * mu) >> 16)
    g1 = d1 + ((g2 * mu) >> 16)
    g0 = (g1 * mu) >> 16
    assert fits(g2, 29) and fits(g1, 30) and fits(g0, 30)

    e = (g0 + 3) // 6
    assert fits(e, 27)
    return sat(x1 + e, 24)


def round_phasor(state):
    return (state + (1 << 20)) >> 21


def rms_of(square_sum):
    return math.isqrt(square_sum >> 7)


def thd_of(fundamental, harmonic_sum):
    if fundamental == 0 or harmonic_sum >= (fundamental << 16):
        return 0xFFFFFF
    return math.isqrt((harmonic_sum << 32) // fundamental)


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------

class Record:
    def __init__(self, line, rms, thd):
        self.line = line
        self.rms = list(rms)
        self.thd = list(thd)

    def words(self):
        return [self.line] + self.rms + self.thd


class HmeModel:
    """State after a core reset and its clear sweep."""

    def __init__(self, harmonics=H_DEFAULT):
        self.harmonics = harmonics

        # Registers
        self.ctrl = CTRL_RESET
        self.status = READY
        self.hyst = HYST_RESET
        self.zcd_period = 0

        # ZCD
        self.armed = 0
        self.count = 1023
        self.have_prev = 0
        self.period_sum = 0
        self.periods = 0

        # NCO
        self.step = S_RESET
        self.acc = A_RESET

        # Frames and resampler
        self.partial = []
        self.history = [[0] * 8 for _ in range(4)]
        self.frames = 0
        self.samples = 0

        # Window and DFT
        self.n = 0
        self.window = [[0] * 128 for _ in range(8)]
        self.state_re = [[0] * 64 for _ in range(8)]
        self.state_im = [[0] * 64 for _ in range(8)]

        # Result unit
        self.energy_p = [[0] * 64 for _ in range(4)]
        self.energy_q = [[0] * 64 for _ in range(4)]
        self.clear_pending = False
        self.squares = [0] * 8
        self.line_count = 0
        self.record = Record(0, [0] * 8, [0] * 8)

        # Host side of the result stream, driven by the caller
        self.tx_stalled = False
        self.packet_in_flight = False
        self.sent_records = []
        self.sample_frames = []
        self.fll_updates = []
        self.crossings = []

    # -------------------------------------------------------------------------
    # Frame assembly
    # -------------------------------------------------------------------------

    def afe_word(self, channel, sample):
        sample = signed(sample, 24)
        if channel == 0:
            if self.partial:
                self.status |= FRAME_DROP
            self.partial = [sample]
        elif self.partial and channel == len(self.partial):
            self.partial.append(sample)
            if len(self.partial) == 8:
                frame = self.partial
                self.partial = []
                self.frame(frame)
        else:
            if self.partial:
                self.status |= FRAME_DROP
            self.partial = []

    def afe_reset(self):
        self.partial = []

    def frame(self, values):
        values = [signed(v, 24) for v in values]
        self.frames += 1

        # Resampler history shifts first
        self.history = self.history[1:] + [values]

        # NCO uses the step held before this frame's ZCD result
        due = False
        mu = 0
        t = self.acc - ONE
        assert t >= 0
        if t < ONE:
            due = True
            mu = (t >> 6) & 0xFFFF
            self.acc = t + self.step
        else:
            self.acc = t

        # The FLL result applies from the next frame
        self.zcd(values[0], due)

        if due:
            x0, x1, x2, x3 = self.history
            sample = [farrow(x0[c], x1[c], x2[c], x3[c], mu) for c in range(8)]
            self.sample_frames.append(self.frames - 1)
            self.resampled(sample)

    # -------------------------------------------------------------------------
    # ZCD and FLL
    # -------------------------------------------------------------------------

    def zcd(self, x, due=False):
        self.count = min(self.count + 1, 1023)
        if x < -self.hyst:
            self.armed = 1
            return
        if not (self.armed and x >= self.hyst):
            return

        self.armed = 0
        period = self.count
        self.count = 0
        valid = bool(self.have_prev and 240 <= period <= 362)
        self.crossings.append((self.frames - 1, period, valid, self.periods))
        if valid:
            self.period_sum += period
            self.periods += 1
        else:
            self.period_sum = 0
            self.periods = 0
        self.have_prev = 1

        if self.periods == 4:
            measured = self.period_sum << 13
            self.zcd_period = self.period_sum
            self.period_sum = 0
            self.periods = 0
            if self.ctrl & 1:
                self.fll_updates.append((self.frames - 1, due, measured))
                self.load_step(self.step + ((measured - self.step) >> 1))

    def load_step(self, value):
        clamped = clamp_step(value)
        if clamped != value:
            self.status |= CLAMPED
        self.step = clamped

    # -------------------------------------------------------------------------
    # Sliding DFT and line-cycle results
    # -------------------------------------------------------------------------

    def resampled(self, sample):
        n = self.n
        self.samples += 1
        for c in range(8):
            leaving = self.window[c][n]
            difference = sample[c] - leaving
            assert fits(difference, 25)
            self.window[c][n] = sample[c]
            self.squares[c] += sample[c] * sample[c]
            assert self.squares[c] < (1 << 54)
            re = self.state_re[c]
            im = self.state_im[c]
            m = 0
            for k in range(1, self.harmonics + 1):
                m = (m + n) & 127
                re[k] += difference * TWIDDLE_C[m]
                im[k] += difference * TWIDDLE_S[m]
                assert fits(re[k], 48) and fits(im[k], 48)

        if n == 127:
            self.line_end()
        self.n = (n + 1) & 127

    def line_end(self):
        clear = self.clear_pending
        self.clear_pending = False

        magnitude = [[0] * 64 for _ in range(8)]
        for p in range(4):
            for k in range(1, self.harmonics + 1):
                vr = round_phasor(self.state_re[p][k])
                vi = round_phasor(self.state_im[p][k])
                ir = round_phasor(self.state_re[p + 4][k])
                ii = round_phasor(self.state_im[p + 4][k])
                for value in (vr, vi, ir, ii):
                    assert fits(value, 24)

                active = vr * ir + vi * ii
                reactive = vi * ir - vr * ii
                assert fits(active, 49) and fits(reactive, 49)

                base_p = 0 if clear else self.energy_p[p][k]
                base_q = 0 if clear else self.energy_q[p][k]
                self.energy_p[p][k] = signed(base_p + active, 64)
                self.energy_q[p][k] = signed(base_q + reactive, 64)

                magnitude[p][k] = vr * vr + vi * vi
                magnitude[p + 4][k] = ir * ir + ii * ii

        held = self.squares
        self.squares = [0] * 8
        self.line_count = (self.line_count + 1) & 0xFFFFFFFF

        rms = [rms_of(held[c]) for c in range(8)]
        thd = []
        for c in range(8):
            fundamental = magnitude[c][1]
            harmonic_sum = sum(magnitude[c][2:self.harmonics + 1])
            assert fundamental < (1 << 47) and harmonic_sum < (1 << 53)
            thd.append(thd_of(fundamental, harmonic_sum))
        record = Record(self.line_count, rms, thd)

        # Offer the record to the host interface
        result_enable = (self.ctrl >> 1) & 1
        if result_enable and self.packet_in_flight:
            self.status |= OVERRUN
            return
        self.record = record
        if result_enable:
            self.sent_records.append(record)
            self.packet_in_flight = self.tx_stalled

    # -------------------------------------------------------------------------
    # Host side
    # -------------------------------------------------------------------------

    def stall_results(self, stalled):
        """Host holds host_tx_ready low (True) or takes words again (False)."""
        self.tx_stalled = stalled
        if not stalled:
            self.packet_in_flight = False

    def energy(self, address):
        p = (address >> 6) & 3
        k = address & 63
        if self.clear_pending or k < 1 or k > self.harmonics:
            return 0, 0
        return self.energy_p[p][k], self.energy_q[p][k]

    def energy_clear(self):
        self.clear_pending = True

    def read_register(self, address):
        record = self.record
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return self.ctrl
        if address == REG_STATUS:
            return self.status
        if address == REG_NCO_STEP:
            return self.step
        if address == REG_NCO_PHASE:
            return self.acc
        if address == REG_ZCD_HYST:
            return self.hyst
        if address == REG_ZCD_PERIOD:
            return self.zcd_period
        if address == REG_LINE:
            return record.line
        if address == REG_PARAM:
            return self.harmonics
        if REG_RMS <= address < REG_RMS + 8:
            return record.rms[address - REG_RMS]
        if REG_THD <= address < REG_THD + 8:
            return record.thd[address - REG_THD]
        return 0

    def write_register(self, address, value):
        value &= 0xFFFFFFFF
        if address == REG_CTRL:
            self.ctrl = value & 3
        elif address == REG_STATUS:
            self.status &= ~(value & 0x3E)
        elif address == REG_NCO_STEP:
            self.load_step(value & 0xFFFFFF)
        elif address == REG_NCO_PHASE:
            self.acc = ONE + (value & 0x3FFFFF)
        elif address == REG_ZCD_HYST:
            self.hyst = value & 0x7FFFFF


# -----------------------------------------------------------------------------
# Test signal generator, mirrored by the testbench
# -----------------------------------------------------------------------------

def sine_table():
    return [round(32767.0 * math.sin(2.0 * math.pi * i / 1024.0)) for i in range(1024)]


SINE = sine_table()


class Tone:
    def __init__(self, amplitude=0, harmonic=0, phase=0):
        self.amplitude = amplitude
        self.harmonic = harmonic
        self.phase = phase & 0xFFFFFFFF


class Wave:
    def __init__(self, offset=0, noise_bits=0, tones=()):
        self.offset = offset
        self.noise_bits = noise_bits
        self.tones = list(tones) + [Tone() for _ in range(4 - len(tones))]


class SignalSource:
    """Eight synthesized channels: offset, four tones and LFSR noise, clipped."""

    def __init__(self):
        self.waves = [Wave() for _ in range(8)]
        self.frequency = 0
        self.phase = 0
        self.seed = 1

    def next_frame(self):
        frame = []
        for c in range(8):
            x = self.seed
            x ^= (x << 13) & 0xFFFFFFFF
            x ^= x >> 17
            x ^= (x << 5) & 0xFFFFFFFF
            self.seed = x

            wave = self.waves[c]
            total = wave.offset
            for tone in wave.tones:
                index = ((self.phase * tone.harmonic + tone.phase) & 0xFFFFFFFF) >> 22
                total += (tone.amplitude * SINE[index]) >> 15
            if wave.noise_bits:
                total += (x >> (32 - wave.noise_bits)) - (1 << (wave.noise_bits - 1))
            frame.append(sat(total, 24))
        self.phase = (self.phase + self.frequency) & 0xFFFFFFFF
        return frame


def frequency_word(hertz):
    return round(hertz / 16000.0 * (1 << 32)) & 0xFFFFFFFF
