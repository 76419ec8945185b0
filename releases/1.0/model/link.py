"""Link packet format: CRC, escaping, command encoder, response and frame decoder."""

from dataclasses import dataclass, field

START = 0x7E
ESCAPE = 0x7D

TYPE_WRITE = 0x01
TYPE_READ = 0x02
TYPE_WRITE_DONE = 0x81
TYPE_READ_DATA = 0x82
TYPE_REFUSED = 0x8F
TYPE_FRAME = 0xA0

# Body length after the type byte, without the CRC
_FIXED_LENGTHS = {
    TYPE_WRITE: 6,
    TYPE_READ: 2,
    TYPE_WRITE_DONE: 2,
    TYPE_READ_DATA: 6,
    TYPE_REFUSED: 3,
}

FRAME_WORDS = 17


def crc16(data):
    """CRC-16/CCITT-FALSE of a byte sequence."""
    crc = 0xFFFF
    for value in bytes(data):
        crc ^= value << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def escape(body):
    out = bytearray()
    for value in bytes(body):
        if value in (START, ESCAPE):
            out += bytes((ESCAPE, value ^ 0x20))
        else:
            out.append(value)
    return bytes(out)


def packet(body):
    """Wrap an unescaped body (type byte first) into a packet with its CRC."""
    body = bytes(body)
    crc = crc16(body)
    return bytes((START,)) + escape(body + bytes((crc >> 8, crc & 0xFF)))


def write_command(address, data):
    return packet(bytes((TYPE_WRITE,)) + address.to_bytes(2, "big") + (data & 0xFFFFFFFF).to_bytes(4, "big"))


def read_command(address):
    return packet(bytes((TYPE_READ,)) + address.to_bytes(2, "big"))


def write_done(address):
    return packet(bytes((TYPE_WRITE_DONE,)) + address.to_bytes(2, "big"))


def read_data(address, data):
    return packet(bytes((TYPE_READ_DATA,)) + address.to_bytes(2, "big") + (data & 0xFFFFFFFF).to_bytes(4, "big"))


def refused(address, code):
    return packet(bytes((TYPE_REFUSED,)) + address.to_bytes(2, "big") + bytes((code,)))


def frame(words):
    body = bytes((TYPE_FRAME,)) + b"".join((w & (2**64 - 1)).to_bytes(8, "big") for w in words)
    return packet(body)


def address(target, word):
    """Link address from a target (0 top, 1..4 quadrant 0..3, 0xF all quadrants) and word address."""
    return ((target & 0xF) << 12) | (word & 0x3FF)


@dataclass
class Command:
    write: bool
    address: int
    data: int = 0


@dataclass
class Response:
    kind: int
    address: int
    data: int = 0
    code: int = 0


@dataclass
class FrameHeader:
    counter: int
    flags: int
    dropped: int
    channels: int
    ratio_code: int

    @classmethod
    def unpack(cls, word):
        return cls(
            counter=(word >> 48) & 0xFFFF,
            flags=(word >> 40) & 0xFF,
            dropped=(word >> 32) & 0xFF,
            channels=(word >> 24) & 0xFF,
            ratio_code=(word >> 16) & 0xFF,
        )

    def pack(self):
        return ((self.counter & 0xFFFF) << 48 | (self.flags & 0xFF) << 40 | (self.dropped & 0xFF) << 32
                | (self.channels & 0xFF) << 24 | (self.ratio_code & 0xFF) << 16)


@dataclass
class Frame:
    words: list

    @property
    def header(self):
        return FrameHeader.unpack(self.words[0])

    @property
    def outputs(self):
        """FIR outputs, then the unfiltered readouts of the remaining channels."""
        return self.words[1:13]

    @property
    def correlations(self):
        return self.words[13:17]


def decode_body(body):
    """Turn an unescaped body without its CRC into a Command, Response or Frame."""
    kind = body[0]
    if kind == TYPE_WRITE:
        return Command(True, int.from_bytes(body[1:3], "big"), int.from_bytes(body[3:7], "big"))
    if kind == TYPE_READ:
        return Command(False, int.from_bytes(body[1:3], "big"))
    if kind == TYPE_WRITE_DONE:
        return Response(kind, int.from_bytes(body[1:3], "big"))
    if kind == TYPE_READ_DATA:
        return Response(kind, int.from_bytes(body[1:3], "big"), data=int.from_bytes(body[3:7], "big"))
    if kind == TYPE_REFUSED:
        return Response(kind, int.from_bytes(body[1:3], "big"), code=body[3])
    if kind == TYPE_FRAME:
        words = [int.from_bytes(body[i:i + 8], "big") for i in range(1, len(body), 8)]
        return Frame(words)
    raise ValueError(f"unknown packet type {kind:#04x}")


def _expected_length(body):
    """Body length including CRC once enough bytes are known, else None."""
    kind = body[0]
    if kind in _FIXED_LENGTHS:
        return 1 + _FIXED_LENGTHS[kind] + 2
    if kind == TYPE_FRAME:
        return 1 + 8 * FRAME_WORDS + 2
    return 0


@dataclass
class StreamDecoder:
    """Finds packets in a byte stream with the receiver's discard rules.

    A packet that is cut short by a start byte, has a bad CRC or an unknown type
    is counted and discarded; bytes outside a packet are counted as stray.
    """

    items: list = field(default_factory=list)
    truncated: int = 0
    bad_crc: int = 0
    unknown: int = 0
    stray: int = 0
    _body: bytearray = field(default_factory=bytearray)
    _open: bool = False
    _escape: bool = False

    def feed(self, data):
        for value in bytes(data):
            self._byte(value)
        found, self.items = self.items, []
        return found

    def _byte(self, value):
        if value == START:
            if self._open and self._body:
                self.truncated += 1
            self._body = bytearray()
            self._open = True
            self._escape = False
            return
        if not self._open:
            self.stray += 1
            return
        if value == ESCAPE and not self._escape:
            self._escape = True
            return
        if self._escape:
            value ^= 0x20
            self._escape = False
        self._body.append(value)
        length = _expected_length(self._body)
        if length == 0:
            self.unknown += 1
            self._open = False
        elif length is not None and len(self._body) == length:
            self._open = False
            if crc16(self._body) != 0:
                self.bad_crc += 1
            else:
                self.items.append(decode_body(bytes(self._body[:-2])))


def decode_stream(data):
    """Decode a whole byte stream; returns the items and the decoder with its counts."""
    decoder = StreamDecoder()
    items = decoder.feed(data)
    return items, decoder
