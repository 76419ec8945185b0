"""Behaviour of the control path: top registers, command execution, framer."""

from dataclasses import dataclass, field

import link

ID_VALUE = 0x4B50_0001

ERROR_UNMAPPED = 1
ERROR_TABLE_BUSY = 2
ERROR_RANGE = 3
ERROR_BANK_IN_USE = 4
# No answer from a quadrant within the answer time limit (release 1.3)
ERROR_NO_ANSWER = 5

TOP = 0
BROADCAST = 0xF

ADDRESS_ID = 0x000
ADDRESS_CONTROL = 0x001
ADDRESS_CIC_RATIO = 0x002
ADDRESS_PILOT_SCALE = 0x003
ADDRESS_PILOT_REF_LO = 0x004
ADDRESS_PILOT_REF_HI = 0x005
ADDRESS_FIR_BANK = 0x006
ADDRESS_STATUS = 0x007

BUFFER_WORDS = 256


def saturating_increment(value, limit=0xFF):
    return min(value + 1, limit)


@dataclass
class Quadrant:
    """Configuration space of one partition, as far as the top can see it."""

    registers: dict = field(default_factory=lambda: {a: 0 for a in range(0x008)})
    held_low: dict = field(default_factory=lambda: {0x001: 0, 0x003: 0})
    sine_table: list = field(default_factory=lambda: [0] * 256)
    code_memory: list = field(default_factory=lambda: [0] * 256)
    status: int = 0

    def running(self):
        return (self.registers[0x000] & 0x3) != 0

    def reset(self):
        self.registers = {a: 0 for a in range(0x008)}
        self.held_low = {0x001: 0, 0x003: 0}
        self.status = 0

    def access(self, write, word, data=0):
        """Returns (error code, read data)."""
        masks = {0x000: 0x3, 0x002: 0x3FFFFF, 0x004: 0x3FFFFF, 0x005: 0x3F3F0F0F, 0x006: 0x3F3F0F0F}
        if word < 0x008:
            if write and word in self.held_low:
                self.held_low[word] = data & 0xFFFFFFFF
            elif write:
                # Apply a centre's held low half with its high half
                if word - 1 in self.held_low:
                    self.registers[word - 1] = self.held_low[word - 1]
                self.registers[word] = data & masks.get(word, 0xFFFFFFFF)
            return 0, (0 if write else self.registers[word])
        if word == 0x008:
            if write:
                self.status &= ~0xC
            return 0, (0 if write else self.status)
        if 0x100 <= word <= 0x1FF:
            if self.running():
                return ERROR_TABLE_BUSY, 0
            if write:
                self.sine_table[word & 0xFF] = data & 0xFFFFFFFF
            return 0, (0 if write else self.sine_table[word & 0xFF])
        if 0x200 <= word <= 0x2FF:
            if write:
                self.code_memory[word & 0xFF] = data & 0xFFFF
            return 0, (0 if write else self.code_memory[word & 0xFF])
        return ERROR_UNMAPPED, 0


@dataclass
class Coefficients:
    """Two banks of 32 taps; writes to the bank in use are refused."""

    banks: list = field(default_factory=lambda: [[0] * 32, [0] * 32])
    active: int = 0

    def access(self, write, word, data=0):
        bank = (word >> 5) & 1
        tap = word & 0x1F
        if write:
            if bank == self.active:
                return ERROR_BANK_IN_USE, 0
            self.banks[bank][tap] = data & 0xFFFFFFFF
            return 0, 0
        return 0, self.banks[bank][tap]


@dataclass
class TopRegisters:
    """Register file. PILOT_SCALE and PILOT_REF change only between pilot
    corrections: a write while one runs is kept and applied at its end."""

    sum_mask: int = 0xF
    telemetry_enable: bool = False
    ratio_request: int = 7
    pilot_scale: int = 0
    pilot_ref: int = 0
    pilot_ref_held_low: int = 0
    kept_scale: int | None = None
    kept_ref: int | None = None
    correcting: bool = False
    bank_request: int = 0
    frame_slip: bool = False
    aligned: bool = False
    rx_errors: int = 0
    dropped_frames: int = 0
    saturation: int = 0

    def read(self, word, bank_active):
        if word == ADDRESS_ID:
            return ID_VALUE
        if word == ADDRESS_CONTROL:
            return (int(self.telemetry_enable) << 8) | self.sum_mask
        if word == ADDRESS_CIC_RATIO:
            return self.ratio_request
        if word == ADDRESS_PILOT_SCALE:
            return self.pilot_scale
        if word == ADDRESS_PILOT_REF_LO:
            return self.pilot_ref & 0xFFFFFFFF
        if word == ADDRESS_PILOT_REF_HI:
            return self.pilot_ref >> 32
        if word == ADDRESS_FIR_BANK:
            return (bank_active << 1) | self.bank_request
        return (self.saturation << 24 | self.dropped_frames << 16 | self.rx_errors << 8
                | int(self.aligned) << 1 | int(self.frame_slip))

    def write(self, word, data):
        """Returns the error code, 0 when the write is taken."""
        if word == ADDRESS_ID:
            return ERROR_UNMAPPED
        if word == ADDRESS_CONTROL:
            self.sum_mask = data & 0xF
            self.telemetry_enable = bool(data & 0x100)
        elif word == ADDRESS_CIC_RATIO:
            if not 7 <= data <= 16:
                return ERROR_RANGE
            self.ratio_request = data
        elif word == ADDRESS_PILOT_SCALE:
            if self.correcting:
                self.kept_scale = data
            else:
                self.pilot_scale = data
        elif word == ADDRESS_PILOT_REF_LO:
            self.pilot_ref_held_low = data
        elif word == ADDRESS_PILOT_REF_HI:
            value = (data << 32) | self.pilot_ref_held_low
            if self.correcting:
                self.kept_ref = value
            else:
                self.pilot_ref = value
        elif word == ADDRESS_FIR_BANK:
            self.bank_request = data & 1
        else:
            self.rx_errors = 0
            self.dropped_frames = 0
            self.frame_slip = False
        return 0

    def start_correction(self):
        """Returns the PILOT_REF and PILOT_SCALE that the whole correction uses."""
        self.correcting = True
        return self.pilot_ref, self.pilot_scale

    def end_correction(self):
        self.correcting = False
        if self.kept_scale is not None:
            self.pilot_scale = self.kept_scale
        if self.kept_ref is not None:
            self.pilot_ref = self.kept_ref
        self.kept_scale = None
        self.kept_ref = None


@dataclass
class Framer:
    """Frame buffer with the drop rule: a frame is stored whole or not at all."""

    fir_macs: int = 4
    counter: int = 0
    dropped: int = 0
    words: list = field(default_factory=list)

    frame_words: int = link.FRAME_WORDS

    @property
    def free_words(self):
        return BUFFER_WORDS - len(self.words)

    def interval(self, flags, ratio_code, results, enabled=True):
        """One telemetry interval; returns True if the frame was stored, False if dropped,
        None if telemetry is off."""
        if not enabled:
            return None
        assert len(results) == self.frame_words - 1
        header = link.FrameHeader(self.counter, flags, self.dropped, 2 * self.fir_macs, ratio_code)
        self.counter = (self.counter + 1) & 0xFFFF
        if self.free_words < self.frame_words:
            self.dropped = saturating_increment(self.dropped)
            return False
        self.words += [header.pack()] + [r & (2**64 - 1) for r in results]
        self.dropped = 0
        return True

    def frames_waiting(self):
        return len(self.words) // self.frame_words

    def pop_frame(self):
        """Words of the oldest stored frame. Its words are free once read, and a frame
        cut by a link reset is lost."""
        frame, self.words = self.words[:self.frame_words], self.words[self.frame_words:]
        return frame


@dataclass
class Control:
    """Command execution from link bytes to response packets."""

    fir_macs: int = 4
    registers: TopRegisters = field(default_factory=TopRegisters)
    quadrants: list = field(default_factory=lambda: [Quadrant() for _ in range(4)])
    coefficients: Coefficients = field(default_factory=Coefficients)
    framer: Framer = None
    _decoder: link.StreamDecoder = field(default_factory=link.StreamDecoder)
    # Quadrants whose answer does not reach the top within the answer time
    # limit. Such a quadrant still receives the request.
    silent: set = field(default_factory=set)

    def __post_init__(self):
        if self.framer is None:
            self.framer = Framer(self.fir_macs)

    def execute(self, command):
        """Execute one Command and return its Response."""
        address = command.address
        target = address >> 12
        word = address & 0x3FF
        code, data = ERROR_UNMAPPED, 0
        if (address >> 10) & 0x3:
            code = ERROR_UNMAPPED
        elif target == TOP and word <= ADDRESS_STATUS:
            if command.write:
                code = self.registers.write(word, command.data)
            else:
                code, data = 0, self.registers.read(word, self.coefficients.active)
        elif target == TOP and 0x100 <= word <= 0x13F:
            code, data = self.coefficients.access(command.write, word & 0x3F, command.data)
        elif 1 <= target <= 4:
            code, data = self.quadrants[target - 1].access(command.write, word, command.data)
            if target - 1 in self.silent:
                code, data = ERROR_NO_ANSWER, 0
        elif target == BROADCAST and command.write:
            codes = [q.access(True, word, command.data)[0] for q in self.quadrants]
            code = ERROR_NO_ANSWER if self.silent else max(codes)
        if code:
            return link.Response(link.TYPE_REFUSED, address, code=code)
        if command.write:
            return link.Response(link.TYPE_WRITE_DONE, address)
        return link.Response(link.TYPE_READ_DATA, address, data=data)

    def receive(self, data):
        """Feed link bytes; returns the responses, and counts receive errors."""
        decoder = self._decoder
        errors_before = decoder.truncated + decoder.bad_crc + decoder.unknown
        commands = [c for c in decoder.feed(data) if isinstance(c, link.Command)]
        errors = decoder.truncated + decoder.bad_crc + decoder.unknown - errors_before
        for _ in range(errors):
            self.registers.rx_errors = saturating_increment(self.registers.rx_errors)
        return [self.execute(c) for c in commands]

    def interval(self, flags, ratio_code, results):
        stored = self.framer.interval(flags, ratio_code, results, self.registers.telemetry_enable)
        if stored is False:
            self.registers.dropped_frames = saturating_increment(self.registers.dropped_frames)
        return stored

    def reset_core(self):
        """A core reset clears registers, held halves, kept writes and the frame
        buffer; SRAM contents survive."""
        self.registers = TopRegisters()
        self.framer = Framer(self.fir_macs)
        for quadrant in self.quadrants:
            quadrant.reset()
        self.coefficients.active = 0
        self._decoder = link.StreamDecoder()

    def reset_link(self):
        """A link reset drops a packet in progress without counting it. Held
        halves and kept writes are in the core domain and stay."""
        self._decoder = link.StreamDecoder()


def response_packet(response):
    """Encoded bytes of a Response."""
    if response.kind == link.TYPE_WRITE_DONE:
        return link.write_done(response.address)
    if response.kind == link.TYPE_READ_DATA:
        return link.read_data(response.address, response.data)
    return link.refused(response.address, response.code)
