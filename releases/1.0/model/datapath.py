"""Top-level signal path model."""

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

CHANNELS = 12
RESULT_WORDS = CHANNELS + 4
TAPS = 32
RING = 40
DECIMATION = 8
REFILL_READOUTS = 35
LOCK_LATENCY = 10
SUM_LATENCY = 3


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return max(-32768, min(32767, value))


# Slot alignment

class SampleAlignment:
    """Slot toggle and frame check, one call per captured sample."""

    def __init__(self):
        self.aligned = False
        self.toggle = 0
        self.frame_slip = False

    def step(self, frame, clear=False):
        """Return (slot, sample_valid) of this sample, then update the state."""
        frame = int(bool(frame))
        slot = self.toggle if self.aligned else 0
        valid = self.aligned or bool(frame)
        if self.aligned:
            if frame == self.toggle:
                self.frame_slip = True
            elif clear:
                self.frame_slip = False
            self.toggle ^= 1
        else:
            if clear:
                self.frame_slip = False
            if frame:
                self.aligned = True
                self.toggle = 1
        return slot, valid


def align_slots(frames, clears=None):
    """Slot, sample_valid and frame_slip after each captured sample."""
    alignment = SampleAlignment()
    clears = clears or [False] * len(frames)
    result = []
    for frame, clear in zip(frames, clears):
        slot, valid = alignment.step(frame, clear)
        result.append((slot, valid, alignment.frame_slip))
    return result


# Readout timer

class ReadoutTimer:
    """Strobe, boundary and refill count, one call per captured sample."""

    def __init__(self, ratio=7):
        self.count = 0
        self.index = 0
        self.ratio = ratio
        self.refill_count = 0

    def step(self, capture_valid, aligned, ratio_request):
        """Return (strobe, ratio_code, boundary, ratio_change) for this sample.

        aligned is the state before the sample (False for the frame sample
        that aligns the toggle)."""
        strobe = capture_valid and aligned and self.count == 1 << (self.ratio + 1)
        boundary = strobe and self.index == DECIMATION - 1
        change = boundary and ratio_request != self.ratio
        code = ratio_request if boundary else self.ratio
        if capture_valid:
            self.count = 1 if (strobe or not aligned) else self.count + 1
        if strobe:
            self.index = (self.index + 1) % DECIMATION
        if boundary:
            self.ratio = ratio_request
        if change:
            self.refill_count = 1
        elif strobe and self.refill_count != REFILL_READOUTS:
            self.refill_count += 1
        return strobe, code, boundary, change

    @property
    def refill(self):
        return self.refill_count != REFILL_READOUTS


def strobe_schedule(first_index, ratio_requests):
    """Sample indices of strobes after alignment, with their codes.

    first_index is the sample index of the aligning frame sample and
    ratio_requests a function of the sample index. Yields
    (index, ratio_code, boundary, change, refill)."""
    timer = ReadoutTimer()
    timer.step(True, False, ratio_requests(first_index))
    index = first_index + 1
    while True:
        strobe, code, boundary, change = timer.step(True, True, ratio_requests(index))
        if strobe:
            yield index, code, boundary, change, timer.refill
        index += 1


# Lock-error sum

def lock_word(errors, runs, sum_mask, beat=True):
    """Lock word of one beat sample: (lock_error, lock_valid)."""
    total = 0
    summed = False
    for quadrant in range(4):
        if beat and runs[quadrant] and (sum_mask >> quadrant) & 1:
            total += signed(errors[quadrant], 16)
            summed = True
    if not summed:
        return 0, False
    return saturate16(total) & MASK16, True


class LockSum:
    """Collection, pair-sum and output registers, cycle by cycle.

    step() takes the partition outputs and sum_mask of one cycle and returns
    the east pins in that cycle. Partition outputs reach the pins
    SUM_LATENCY cycles later, and sum_mask is sampled with the collection."""

    def __init__(self):
        self.error = [0, 0, 0, 0]
        self.summed = False
        self.pairs = (0, 0, False)
        self.output = (0, False)

    def step(self, errors, beat_valid, beat_run, sum_mask):
        pins = self.output
        west, east, valid = self.pairs
        self.output = (saturate16(west + east) & MASK16, valid)
        self.pairs = (signed(self.error[0], 16) + signed(self.error[1], 16),
                      signed(self.error[2], 16) + signed(self.error[3], 16),
                      self.summed)
        summed = [bool(beat_valid[q]) and bool(beat_run[q]) and bool((sum_mask >> q) & 1)
                  for q in range(4)]
        self.error = [(errors[q] & MASK16) if summed[q] else 0 for q in range(4)]
        self.summed = any(summed)
        return pins


def lock_stream(cycles):
    """East pins for a list of (errors, beat_valid, beat_run, sum_mask) cycles."""
    lock = LockSum()
    return [lock.step(*cycle) for cycle in cycles]


# Wavefront

def wavefront_difference(phases):
    """Horizontal and vertical difference of one beat sample (33-bit signed)."""
    p0, p1, p2, p3 = (phase & MASK32 for phase in phases)
    horizontal = signed(p1 - p0, 32) + signed(p3 - p2, 32)
    vertical = signed(p0 - p2, 32) + signed(p1 - p3, 32)
    return horizontal, vertical


class WavefrontAccumulator:
    """Accumulates beat samples; a strobe word starts a new interval."""

    def __init__(self):
        self.horizontal = 0
        self.vertical = 0
        self.snapshot = (0, 0)

    def beat(self, phases, strobe=False):
        """Add one beat sample. Returns the finished interval's (H, V) on a strobe."""
        horizontal, vertical = wavefront_difference(phases)
        if strobe:
            self.snapshot = (self.horizontal, self.vertical)
            self.horizontal = horizontal & MASK64
            self.vertical = vertical & MASK64
            return self.snapshot
        self.horizontal = (self.horizontal + horizontal) & MASK64
        self.vertical = (self.vertical + vertical) & MASK64
        return None


# Pilot correction

def pilot_correction(beat, pilot, pilot_ref, pilot_scale):
    """Corrected beat readout of one quadrant (64-bit)."""
    deviation = signed(pilot - pilot_ref, 64)
    product = deviation * signed(pilot_scale, 32)
    return (beat - (product >> 31)) & MASK64


# FIR

def channel_words(beat, pilot, pilot_ref, pilot_scale, horizontal, vertical):
    """Words of one readout for all CHANNELS channels, filtered or not."""
    corrected = [pilot_correction(beat[q], pilot[q], pilot_ref, pilot_scale) for q in range(4)]
    total = sum(corrected) & MASK64
    return corrected + [horizontal & MASK64, vertical & MASK64] + \
        [word & MASK64 for word in pilot] + [total, beat[0] & MASK64]


def fir_output(coefficients, history, fill):
    """One output: history[0] is the newest word, taps at and past fill add 0."""
    total = 0
    for tap in range(min(fill, TAPS)):
        total += signed(coefficients[tap], 32) * signed(history[tap], 64)
    return (total >> 31) & MASK64


class Fir:
    """Coefficient banks, channel histories and fill count."""

    def __init__(self, macs=4):
        self.macs = macs
        self.channels = 2 * macs
        self.banks = [[0] * TAPS, [0] * TAPS]
        self.bank_active = 0
        self.bank_request = 0
        self.history = [[] for _ in range(self.channels)]
        self.fill = 0

    def write_coefficient(self, address, value):
        """Configuration write of COEFFICIENTS word address (bank = bit 5).

        Returns False when refused because the bank is in use."""
        bank, tap = (address >> 5) & 1, address & 31
        if bank == self.bank_active:
            return False
        self.banks[bank][tap] = value & MASK32
        return True

    def read_coefficient(self, address):
        return self.banks[(address >> 5) & 1][address & 31]

    def boundary(self, ratio_change=False):
        """Telemetry boundary strobe: bank switch and fill restart."""
        self.bank_active = self.bank_request
        if ratio_change:
            self.fill = 0

    def push(self, words):
        """Add one readout, one word per channel."""
        for channel in range(self.channels):
            self.history[channel].insert(0, words[channel] & MASK64)
            del self.history[channel][RING:]
        self.fill = min(self.fill + 1, TAPS)

    def filter(self):
        """Outputs of all channels for the newest readout."""
        coefficients = self.banks[self.bank_active]
        return [fir_output(coefficients, self.history[channel], self.fill)
                for channel in range(self.channels)]


# Results of a telemetry interval

def result_flags(lock_bits, overflow, frame_slip, refill):
    """result_flags: lock bits of quadrants 3..0, then overflow, frame_slip, refill."""
    return ((lock_bits & 0xF) << 4) | (int(bool(overflow)) << 2) | \
        (int(bool(frame_slip)) << 1) | int(bool(refill))


def status_flags(q_status):
    """Lock bits and overflow from the four 6-bit partition status words."""
    lock_bits = 0
    overflow = False
    for quadrant, status in enumerate(q_status):
        lock_bits |= (status & 1) << quadrant
        overflow = overflow or bool(status & 0b1100)
    return lock_bits, overflow


def correlation_word(early, prompt, late):
    return ((prompt & MASK32) << 32) | ((early - late) & MASK32)


def result_words(fir_outputs, raw_words, early, prompt, late):
    """Result words in order: FIR outputs, unfiltered channel words, then one
    correlation word per quadrant."""
    words = list(fir_outputs) + list(raw_words) + \
        [correlation_word(early[q], prompt[q], late[q]) for q in range(4)]
    assert len(words) == RESULT_WORDS
    return words


class Telemetry:
    """Results per telemetry interval from the readouts of each strobe.

    Call readout() once per readout strobe, in order. It returns a dict
    with words, flags and ratio at each telemetry boundary, else None."""

    def __init__(self, macs=4):
        self.fir = Fir(macs)
        self.pilot_ref = 0
        self.pilot_scale = 0
        self.refill_count = 0

    def readout(self, beat, pilot, early, prompt, late, wavefront, boundary=False,
                ratio_change=False, ratio_code=7, q_status=(0, 0, 0, 0),
                frame_slip=False):
        if boundary:
            self.fir.boundary(ratio_change)
        if ratio_change:
            self.refill_count = 1
        elif self.refill_count != REFILL_READOUTS:
            self.refill_count += 1
        words = channel_words(beat, pilot, self.pilot_ref, self.pilot_scale,
                              wavefront[0], wavefront[1])
        self.fir.push(words)
        if not boundary:
            return None
        lock_bits, overflow = status_flags(q_status)
        refill = self.refill_count != REFILL_READOUTS
        return {
            "words": result_words(self.fir.filter(), words[self.fir.channels:],
                                  early, prompt, late),
            "flags": result_flags(lock_bits, overflow, frame_slip, refill),
            "ratio": ratio_code,
        }
