"""Phasemeter reference model"""

import math

from datapath import channel_words, fir_output, result_words

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MASK54 = (1 << 54) - 1
MASK64 = (1 << 64) - 1
MASK102 = (1 << 102) - 1

BEAT = 0
PILOT = 1

START = 0x7E
ESCAPE = 0x7D

TOP_ID = 0x4B500001
FIR_MACS = 2
CHANNELS = 2 * FIR_MACS
FRAME_WORDS = 17
FIR_TAPS = 32
FIR_DECIMATION = 8
REFILL_READOUTS = 35


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sine_table():
    words = []
    for address in range(256):
        angle = (address + 0.5) * math.pi / 512
        sine = round(32767 * math.sin(angle))
        cosine = round(32767 * math.cos(angle))
        words.append(((sine & MASK16) << 16) | (cosine & MASK16))
    return words


def gains_word(lpf_shift, err_shift, kp_shift, ki_shift):
    return lpf_shift | (err_shift << 8) | (kp_shift << 16) | (ki_shift << 24)


def tone_increment(frequency_hz, sample_rate_hz=68e6):
    return int(round(frequency_hz / sample_rate_hz * (1 << 54))) & MASK54


# Link packets

def crc16(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def frame_packet(body):
    crc = crc16(body)
    raw = list(body) + [crc >> 8, crc & 0xFF]
    out = [START]
    for byte in raw:
        if byte in (START, ESCAPE):
            out += [ESCAPE, byte ^ 0x20]
        else:
            out.append(byte)
    return out


def write_packet(address, data):
    return frame_packet([0x01, address >> 8, address & 0xFF,
                         (data >> 24) & 0xFF, (data >> 16) & 0xFF,
                         (data >> 8) & 0xFF, data & 0xFF])


def read_packet(address):
    return frame_packet([0x02, address >> 8, address & 0xFF])


def split_packets(stream):
    """Cut a transmitted byte stream into unescaped bodies with CRC status."""
    packets = []
    body = None
    escaped = False
    for byte in stream:
        if byte == START:
            if body is not None:
                packets.append(body)
            body = []
            escaped = False
        elif body is None:
            continue
        elif byte == ESCAPE:
            escaped = True
        else:
            body.append(byte ^ 0x20 if escaped else byte)
            escaped = False
    if body is not None:
        packets.append(body)
    result = []
    for body in packets:
        good = len(body) >= 3 and crc16(body[:-2]) == (body[-2] << 8 | body[-1])
        result.append((body[:-2], good))
    return result


def decode_frame(body):
    words = []
    for index in range(1, len(body), 8):
        chunk = body[index:index + 8]
        if len(chunk) == 8:
            words.append(int.from_bytes(bytes(chunk), "big"))
    header = words[0]
    return {
        "counter": header >> 48,
        "flags": (header >> 40) & 0xFF,
        "dropped": (header >> 32) & 0xFF,
        "channels": (header >> 24) & 0xFF,
        "ratio": (header >> 16) & 0xFF,
        "words": words,
    }


# Response to one configuration packet, from the register rules alone

def response_body(kind, address, data=0, error=0):
    if kind == "write":
        return [0x81, address >> 8, address & 0xFF]
    if kind == "read":
        return [0x82, address >> 8, address & 0xFF,
                (data >> 24) & 0xFF, (data >> 16) & 0xFF, (data >> 8) & 0xFF, data & 0xFF]
    return [0x8F, address >> 8, address & 0xFF, error]


class Quadrant:
    """One partition, cycle by cycle, as seen at its ports."""

    def __init__(self):
        self.table = [0] * 256
        self.code = [0] * 256
        self.reset()

    def reset(self):
        self.run = [0, 0]
        self.centre = [0, 0]
        self.centre_hold = [0, 0]
        self.lpf_shift = [0, 0]
        self.err_shift = [0, 0]
        self.kp_shift = [0, 0]
        self.ki_shift = [0, 0]
        self.code_freq = 0
        self.sticky = 0

        # partition input registers
        self.x3 = 0
        self.slot3 = 0
        self.valid3 = 0

        # ring registers
        self.address1 = 0
        self.quarter1 = 0
        self.word2 = 0
        self.quarter2 = 0
        self.sine3 = 0
        self.cosine3 = 0
        self.products4 = (0, 0)
        self.products5 = (0, 0)
        self.y_now = (0, 0)
        self.y_last = (0, 0)
        self.error7 = 0
        self.prop8 = 0
        self.integral_now = 0
        self.integral_last = 0
        self.frequency9 = 0
        self.phase_now = 0
        self.phase_last = 0
        self.phase_out = 0

        # per-sample tags travelling with the ring, stage 3 to 10
        self.tags = [dict(context=0, run=0, mark=0, ratio=0, cycle=None) for _ in range(8)]
        self.cycle = 0

        self.lock_count = [0, 0]

        # despreader
        self.code_phase = 0
        self.correlators = [0, 0, 0]
        # CIC
        self.integrators = [[0, 0, 0], [0, 0, 0]]
        self.comb = [[0, 0, 0], [0, 0, 0]]
        self.last_ratio = None
        self.i3_after = {}
        self.strobes = []
        self.pending = {}
        self.readouts = []

    def tag(self, stage):
        return self.tags[stage - 3]

    def chip(self, index):
        index &= 4095
        return (self.code[index >> 4] >> (index & 15)) & 1

    def operands(self):
        sine = signed(self.word2 >> 16, 16)
        cosine = signed(self.word2, 16)

        def negate(value):
            return saturate(-value, 16)

        return [(sine, cosine), (cosine, negate(sine)),
                (negate(sine), negate(cosine)), (negate(cosine), sine)][self.quarter2]

    def status(self):
        word = self.sticky
        word |= int(self.lock_count[BEAT] == 255)
        word |= int(self.lock_count[PILOT] == 255) << 1
        word |= (self.run[BEAT] & self.valid3) << 4
        word |= (self.run[PILOT] & self.valid3) << 5
        return word

    def step(self, sample, slot, sample_valid, strobe=0, ratio=7):
        """Advance one clock edge; inputs are the values present before it."""
        tag3 = self.tag(3)
        tag5 = self.tag(5)
        tag6 = self.tag(6)
        tag7 = self.tag(7)
        tag8 = self.tag(8)
        tag9 = self.tag(9)

        # despreader on the stage-5 beat product
        if tag5["context"] == BEAT:
            self.despread(tag5)

        # CIC on the stage-9 frequency word, then the combs of earlier strobes
        self.integrate(tag9)
        self.comb_strobes()

        # stage 10 and 8 share one run decision for the context now at stage 3
        context = tag7["context"]
        running = self.run[context] & self.valid3
        if running:
            phase = (self.phase_last + self.frequency9) & MASK54
            integral = (self.integral_last + (signed(self.error7, 16) << self.ki_shift[context])) & MASK54
        else:
            phase = 0
            integral = 0

        # stage 9
        frequency = (self.centre[tag8["context"]] + self.integral_now + self.prop8) & MASK54

        # stage 8 proportional path
        prop = (signed(self.error7, 16) << self.kp_shift[tag7["context"]]) & MASK54

        # stage 7
        scaled = (-self.y_now[1]) >> self.err_shift[tag6["context"]]
        error = saturate(scaled, 16)
        if tag6["run"] and error != scaled:
            self.sticky |= 1 << (2 + tag6["context"])
        level = saturate(self.y_now[0] >> self.err_shift[tag6["context"]], 16)
        if tag6["run"] and abs(error) < 4096 and level >= 4096:
            self.lock_count[tag6["context"]] = min(255, self.lock_count[tag6["context"]] + 1)
        else:
            self.lock_count[tag6["context"]] = 0

        # stage 6
        shift = self.lpf_shift[tag5["context"]]
        y_i = signed(self.y_last[0] + ((self.products5[0] - self.y_last[0]) >> shift), 32)
        y_q = signed(self.y_last[1] + ((self.products5[1] - self.y_last[1]) >> shift), 32)

        # stages 5 and 4
        products5 = self.products4
        sine, cosine = self.sine3, self.cosine3
        products4 = (self.x3 * cosine, self.x3 * sine)

        # stage 3 operands, stage 2 table word, stage 1 address
        sine3, cosine3 = self.operands()
        word2 = self.table[self.address1]
        quarter2 = self.quarter1
        address1 = (self.phase_now >> 44) & 0xFF
        quarter1 = self.phase_now >> 52

        # phase output register follows the beat accumulator
        if self.tag(10)["context"] == BEAT:
            self.phase_out = self.phase_now >> 22

        # tags advance one stage
        new_tag = dict(context=slot, run=self.run[slot] & sample_valid, mark=strobe, ratio=ratio,
                       cycle=self.cycle)
        self.tags = [new_tag] + self.tags[:-1]
        if strobe:
            self.strobes.append(dict(cycle=self.cycle, ratio=ratio, beat=False))
        self.cycle += 1

        # commit
        self.phase_last, self.phase_now = self.phase_now, phase
        self.frequency9 = frequency
        self.integral_last, self.integral_now = self.integral_now, integral
        self.prop8 = prop
        self.error7 = error & MASK16
        self.y_last, self.y_now = self.y_now, (y_i, y_q)
        self.products5 = products5
        self.products4 = products4
        self.sine3, self.cosine3 = sine3, cosine3
        self.word2, self.quarter2 = word2, quarter2
        self.address1, self.quarter1 = address1, quarter1
        self.x3 = signed(sample, 14)
        self.slot3 = slot
        self.valid3 = sample_valid

        tag7 = self.tag(7)
        return {
            "error": self.error7,
            "beat_valid": int(tag7["context"] == BEAT),
            "beat_run": tag7["run"] if tag7["context"] == BEAT else 0,
            "phase": self.phase_out & MASK32,
        }

    def despread(self, tag):
        if not tag["run"]:
            self.code_phase = 0
            if tag["mark"]:
                self.snapshot_correlators(tag["ratio"], [0, 0, 0])
            self.correlators = [0, 0, 0]
            return
        if tag["mark"]:
            self.snapshot_correlators(tag["ratio"], self.correlators)
            self.correlators = [0, 0, 0]
        product = self.products5[1]
        chip = self.code_phase >> 20
        for index, offset in enumerate((1, 0, -1)):
            sign = 1 if self.chip(chip + offset) else -1
            self.correlators[index] = (self.correlators[index] + sign * product) & MASK48
        self.code_phase = (self.code_phase + self.code_freq) & MASK32

    def snapshot_correlators(self, ratio, values):
        self.pending["correlators"] = [(signed(v, 48) >> ratio) & MASK32 for v in values]
        self.flush()

    def integrate(self, tag):
        context = tag["context"]
        stages = self.integrators[context]
        if not tag["run"]:
            self.integrators[context] = [0, 0, 0]
        else:
            sample = self.frequency9
            self.integrators[context] = [(stages[0] + sample) & MASK102,
                                         (stages[1] + stages[0]) & MASK102,
                                         (stages[2] + stages[1]) & MASK102]
        if tag["cycle"] is not None:
            self.i3_after[tag["cycle"]] = self.integrators[context][2]

    def comb_strobes(self):
        # i3 after a sample holds the frequency words up to two samples earlier of its
        # context, so the readouts of a strobe at input cycle T, which end with the words
        # of cycles T-10 (beat) and T-7 (pilot), use i3 after the samples of T-6 and T-3
        for strobe in list(self.strobes):
            start = strobe["cycle"]
            if not strobe["beat"] and start - 6 in self.i3_after:
                value = self.i3_after[start - 6]
                if strobe["ratio"] != self.last_ratio:
                    self.comb = [[0, 0, 0], [0, 0, 0]]
                self.last_ratio = strobe["ratio"]
                self.comb_readout(BEAT, value, strobe["ratio"])
                strobe["beat"] = True
            if strobe["beat"] and start - 3 in self.i3_after:
                value = self.i3_after[start - 3]
                self.comb_readout(PILOT, value, strobe["ratio"])
                self.strobes.remove(strobe)
        for cycle in [c for c in self.i3_after if c < self.cycle - 16]:
            del self.i3_after[cycle]

    def comb_readout(self, context, i3, ratio):
        delayed = self.comb[context]
        d1 = (i3 - delayed[0]) & MASK102
        d2 = (d1 - delayed[1]) & MASK102
        d3 = (d2 - delayed[2]) & MASK102
        self.comb[context] = [i3, d1, d2]
        self.pending[context] = (d3 >> (3 * ratio - 10)) & MASK64
        self.flush()

    def flush(self):
        if all(key in self.pending for key in (BEAT, PILOT, "correlators")):
            beat = self.pending[BEAT]
            pilot = self.pending[PILOT]
            early, prompt, late = self.pending["correlators"]
            self.readouts.append([beat & MASK32, beat >> 32, pilot & MASK32, pilot >> 32,
                                  early, prompt, late])
            self.pending = {}

    # configuration space

    def cfg_write(self, address, data):
        if address == 0x000:
            self.run = [data & 1, (data >> 1) & 1]
        elif address in (0x001, 0x003):
            # Hold the low half until the high half is written
            self.centre_hold[(address - 1) // 2] = data & MASK32
        elif address in (0x002, 0x004):
            context = (address - 2) // 2
            self.centre[context] = ((data & 0x3FFFFF) << 32) | self.centre_hold[context]
        elif address in (0x005, 0x006):
            context = address - 5
            self.lpf_shift[context] = data & 0xF
            self.err_shift[context] = (data >> 8) & 0xF
            self.kp_shift[context] = (data >> 16) & 0x3F
            self.ki_shift[context] = (data >> 24) & 0x3F
        elif address == 0x007:
            self.code_freq = data
        elif address == 0x008:
            self.sticky = 0
        elif 0x100 <= address <= 0x1FF:
            if self.run[BEAT] or self.run[PILOT]:
                return True, 0
            self.table[address & 0xFF] = data
        elif 0x200 <= address <= 0x2FF:
            self.code[address & 0xFF] = data & MASK16
        else:
            return True, 0
        return False, 0

    def cfg_read(self, address):
        if address == 0x000:
            return False, self.run[BEAT] | (self.run[PILOT] << 1)
        if address in (0x001, 0x003):
            return False, self.centre[(address - 1) // 2] & MASK32
        if address in (0x002, 0x004):
            return False, self.centre[(address - 2) // 2] >> 32
        if address in (0x005, 0x006):
            context = address - 5
            return False, gains_word(self.lpf_shift[context], self.err_shift[context],
                                     self.kp_shift[context], self.ki_shift[context])
        if address == 0x007:
            return False, self.code_freq
        if address == 0x008:
            return False, self.status()
        if 0x100 <= address <= 0x1FF:
            if self.run[BEAT] or self.run[PILOT]:
                return True, 0
            return False, self.table[address & 0xFF]
        if 0x200 <= address <= 0x2FF:
            return False, self.code[address & 0xFF]
        return True, 0


class Phasemeter:
    """Whole core: west pins to lock-error pins, readouts and telemetry words."""

    def __init__(self, strobe_phase=0):
        self.quadrants = [Quadrant() for _ in range(4)]
        self.strobe_phase = strobe_phase
        self.reset()

    def reset(self):
        for quadrant in self.quadrants:
            quadrant.reset()
        self.sum_mask = 0xF
        self.telemetry = 0
        self.ratio = 7
        self.ratio_request = 7
        self.pilot_scale = 0
        self.pilot_ref = 0
        self.coefficients = [[0] * 32, [0] * 32]
        self.bank = 0
        self.bank_request = 0
        self.frame_slip = 0

        self.capture = ([0] * 4, 0)
        self.partition_outputs = [dict(error=0, beat_valid=0, beat_run=0, phase=0)] * 4
        self.distribution = ([0] * 4, 0, 0, 0)
        self.aligned = 0
        self.toggle = 0
        self.collection = ([0] * 4, [0] * 4, 0)
        self.pairs = (0, 0, 0)
        self.output = (0, 0)
        self.alternate_mask = 0xF
        self.alternate_pairs = (0, 0)
        self.alternate_output = 0
        self.cycle_since_aligned = 0

    @staticmethod
    def pair_sum(errors, summed, first):
        return sum(signed(errors[q], 16) for q in (first, first + 1) if summed[q])

    def step(self, samples, frame):
        """One core edge; returns the lock word now on the east pins."""
        dist_samples, dist_slot, dist_valid, dist_strobe = self.distribution
        outputs = self.partition_outputs

        self.partition_outputs = [quadrant.step(dist_samples[q], dist_slot, dist_valid,
                                                dist_strobe, self.ratio)
                                  for q, quadrant in enumerate(self.quadrants)]

        # east-edge output register finishes the sum
        west, east, valid = self.pairs
        self.output = ((saturate(west + east, 16) & MASK16) if valid else 0, valid)
        west, east = self.alternate_pairs
        self.alternate_output = saturate(west + east, 16) & MASK16

        # pair sums of the collected beat errors
        errors, runs, valid = self.collection
        if valid:
            summed = [(self.sum_mask >> q) & 1 & runs[q] for q in range(4)]
            others = [summed[q] & (self.alternate_mask >> q) & 1 for q in range(4)]
            self.pairs = (self.pair_sum(errors, summed, 0), self.pair_sum(errors, summed, 2), int(any(summed)))
            self.alternate_pairs = (self.pair_sum(errors, others, 0), self.pair_sum(errors, others, 2))
        else:
            self.pairs = (0, 0, 0)
            self.alternate_pairs = (0, 0)

        # collection on beat_valid
        if outputs[0]["beat_valid"]:
            self.collection = ([o["error"] for o in outputs], [o["beat_run"] for o in outputs], 1)
        else:
            self.collection = (self.collection[0], self.collection[1], 0)

        # distribution and slot alignment
        captured, captured_frame = self.capture
        strobe = 0
        if not self.aligned and captured_frame:
            self.aligned = 1
            self.toggle = 0
            self.cycle_since_aligned = 0
        elif self.aligned:
            self.toggle ^= 1
            self.cycle_since_aligned += 1
            if captured_frame != (self.toggle == 0):
                self.frame_slip = 1
        if self.aligned and self.toggle == 0:
            period = 2 << self.ratio
            strobe = int((self.cycle_since_aligned - self.strobe_phase) % period == 0
                         and self.cycle_since_aligned >= self.strobe_phase)
        self.distribution = (list(captured), self.toggle if self.aligned else 0, self.aligned, strobe)

        # west-edge capture
        self.capture = (list(samples), frame)
        return self.output


def steady_frame_words(beat, pilot, pilot_ref, pilot_scale, taps, horizontal, vertical,
                       correlations=None):
    """Result words of an interval once every tap holds the same readout of each channel."""
    channels = channel_words(beat, pilot, pilot_ref, pilot_scale, horizontal, vertical)
    filtered = [fir_output(taps, [value] * FIR_TAPS, FIR_TAPS) for value in channels[:CHANNELS]]
    if correlations is None:
        correlations = [(0, 0, 0)] * 4
    early, prompt, late = zip(*correlations)
    words = result_words(filtered, channels[CHANNELS:], early, prompt, late)
    assert len(words) == FRAME_WORDS - 1
    return words
