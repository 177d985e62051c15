"""Record-level reference model of the secured-message session engine.

The model follows the interface document frame by frame. It has no lanes and
keeps no clock of its own: a received record is decided when its last packet
arrives and a wrap request is answered at once, so records of one session are
committed and released in arrival order by construction. Time enters in two
places. The caller passes the idle cycles between packets on tr_in, which
decide the open-message timeout. A configuration write that arrives between the first
and the last packet of a received message of its session must wait for that
record, and the write and the management frames behind it are held until that
message ends.
"""

from dataclasses import dataclass, field
import struct

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

RECORD_TYPE = 0x06
HEADER_BYTES = 16
TAG_BYTES = 16
MAX_PAYLOAD = 992
PACKET_PAYLOAD = 64
WINDOW = 64

# management opcodes
OP_WRAP = 0x01
OP_CONFIG_WRITE = 0x02
OP_CONFIG_READ = 0x03
OP_UNWRAPPED = 0x81
OP_WRITE_DONE = 0x82
OP_READ_DATA = 0x83
OP_REFUSED = 0x84

# configuration objects
OBJ_KEY = 0x01
OBJ_SALT = 0x02
OBJ_STATE = 0x03
OBJ_HIGHEST = 0x04
OBJ_BITMAP = 0x05
OBJ_TRANSMIT = 0x06
OBJ_REGISTER = 0x10

# configuration status codes
STATUS_OK = 0
STATUS_SLOT = 1
STATUS_EXHAUSTED = 2
STATUS_LENGTH = 3
STATUS_UNKNOWN = 4

RECEIVE = 0
TRANSMIT = 1

# global register indices
REG_IRQ_STATUS = 0
REG_IRQ_MASK = 1
REG_TIMEOUT = 2
REG_RECORDS_WRAPPED = 3
REG_RECORDS_UNWRAPPED = 4
REG_TAG_FAILURES = 5
REG_REPLAY_REJECTS = 6
REG_DROPPED_MESSAGES = 7
REG_IDENTITY = 8

# IRQ_STATUS bits
FLAGS = ("FRAMING", "HEADER", "SESSION", "TAG", "TIMEOUT", "LENGTH", "DESCRIPTOR", "WRAP_REFUSED")
FLAG_BIT = {name: bit for bit, name in enumerate(FLAGS)}

COUNTERS = {
    REG_RECORDS_WRAPPED: "RECORDS_WRAPPED",
    REG_RECORDS_UNWRAPPED: "RECORDS_UNWRAPPED",
    REG_TAG_FAILURES: "TAG_FAILURES",
    REG_REPLAY_REJECTS: "REPLAY_REJECTS",
    REG_DROPPED_MESSAGES: "DROPPED_MESSAGES",
}

TIMEOUT_RESET = 4096


# ChaCha20 (RFC 8439 section 2.3)

def _rotate(value, count):
    return ((value << count) | (value >> (32 - count))) & MASK32


def _quarter_round(state, a, b, c, d):
    state[a] = (state[a] + state[b]) & MASK32
    state[d] = _rotate(state[d] ^ state[a], 16)
    state[c] = (state[c] + state[d]) & MASK32
    state[b] = _rotate(state[b] ^ state[c], 12)
    state[a] = (state[a] + state[b]) & MASK32
    state[d] = _rotate(state[d] ^ state[a], 8)
    state[c] = (state[c] + state[d]) & MASK32
    state[b] = _rotate(state[b] ^ state[c], 7)


def chacha20_block(key, counter, nonce):
    """One 64-byte key stream block for a 32-byte key, a 32-bit counter and a 12-byte nonce."""
    if len(key) != 32 or len(nonce) != 12:
        raise ValueError("ChaCha20 takes a 32-byte key and a 12-byte nonce")
    constants = (0x61707865, 0x3320646E, 0x79622D32, 0x6B206574)
    initial = list(constants)
    initial += struct.unpack("<8I", key)
    initial.append(counter & MASK32)
    initial += struct.unpack("<3I", nonce)
    state = list(initial)

    for _ in range(10):
        _quarter_round(state, 0, 4, 8, 12)
        _quarter_round(state, 1, 5, 9, 13)
        _quarter_round(state, 2, 6, 10, 14)
        _quarter_round(state, 3, 7, 11, 15)
        _quarter_round(state, 0, 5, 10, 15)
        _quarter_round(state, 1, 6, 11, 12)
        _quarter_round(state, 2, 7, 8, 13)
        _quarter_round(state, 3, 4, 9, 14)

    words = [(state[i] + initial[i]) & MASK32 for i in range(16)]
    return struct.pack("<16I", *words)


def chacha20_xor(key, counter, nonce, data):
    """Encrypt or decrypt data with the key stream starting at block counter."""
    out = bytearray()
    for offset in range(0, len(data), 64):
        stream = chacha20_block(key, counter + offset // 64, nonce)
        chunk = data[offset:offset + 64]
        out += bytes(x ^ y for x, y in zip(chunk, stream))
    return bytes(out)


# Poly1305 (RFC 8439 section 2.5)

def poly1305_mac(message, one_time_key):
    if len(one_time_key) != 32:
        raise ValueError("Poly1305 takes a 32-byte key")
    r = int.from_bytes(one_time_key[:16], "little") & 0x0FFFFFFC0FFFFFFC0FFFFFFC0FFFFFFF
    s = int.from_bytes(one_time_key[16:], "little")
    prime = (1 << 130) - 5
    accumulator = 0
    for offset in range(0, len(message), 16):
        block = message[offset:offset + 16] + b"\x01"
        accumulator = (accumulator + int.from_bytes(block, "little")) * r % prime
    tag = (accumulator + s) & ((1 << 128) - 1)
    return tag.to_bytes(16, "little")


def poly1305_key(key, nonce):
    """One-time Poly1305 key from ChaCha20 block 0 (RFC 8439 section 2.6)."""
    return chacha20_block(key, 0, nonce)[:32]


# AEAD (RFC 8439 section 2.8)

def _pad16(data):
    return bytes(-len(data) % 16)


def _mac_data(aad, ciphertext):
    return (aad + _pad16(aad) + ciphertext + _pad16(ciphertext)
            + struct.pack("<QQ", len(aad), len(ciphertext)))


def aead_encrypt(key, nonce, aad, plaintext):
    """Return (ciphertext, tag)."""
    ciphertext = chacha20_xor(key, 1, nonce, plaintext)
    tag = poly1305_mac(_mac_data(aad, ciphertext), poly1305_key(key, nonce))
    return ciphertext, tag


def aead_decrypt(key, nonce, aad, ciphertext, tag):
    """Return (plaintext, tag_ok). The plaintext is returned even when the tag fails."""
    expected = poly1305_mac(_mac_data(aad, ciphertext), poly1305_key(key, nonce))
    plaintext = chacha20_xor(key, 1, nonce, ciphertext)
    return plaintext, expected == bytes(tag)


# records

@dataclass
class RecordHeader:
    session: int
    generation: int
    length: int
    sequence: int
    record_type: int = RECORD_TYPE
    flags: int = 0


def build_record_header(session, generation, length, sequence, record_type=RECORD_TYPE):
    return struct.pack("<BBBBHHQ", record_type, session, generation & 1, 0, length, 0, sequence & MASK64)


def parse_record_header(header):
    record_type, session, flags, _, length, _, sequence = struct.unpack("<BBBBHHQ", header[:16])
    return RecordHeader(session, flags & 1, length, sequence, record_type, flags)


def record_nonce(salt, sequence):
    """Salt with the sequence number XORed into bytes 4 to 11."""
    if len(salt) != 12:
        raise ValueError("a salt is 12 bytes")
    mixed = int.from_bytes(salt[4:], "little") ^ (sequence & MASK64)
    return bytes(salt[:4]) + mixed.to_bytes(8, "little")


def seal_record(key, salt, session, generation, sequence, plaintext):
    """A whole record: header, ciphertext and tag."""
    header = build_record_header(session, generation, len(plaintext), sequence)
    ciphertext, tag = aead_encrypt(key, record_nonce(salt, sequence), header, plaintext)
    return header + ciphertext + tag


def open_record(key, salt, record):
    """Return (header, plaintext, tag_ok) of a well-formed record."""
    header = parse_record_header(record)
    ciphertext = record[HEADER_BYTES:len(record) - TAG_BYTES]
    tag = record[len(record) - TAG_BYTES:]
    plaintext, tag_ok = aead_decrypt(key, record_nonce(salt, header.sequence), record[:HEADER_BYTES],
                                     ciphertext, tag)
    return header, plaintext, tag_ok


# MCTP packets

@dataclass
class PacketHeader:
    version: int
    destination: int
    source: int
    som: bool
    eom: bool
    sequence: int
    to: int
    tag: int


def build_packet_header(destination, source, som, eom, sequence, to=0, tag=0, version=1):
    flags = (int(som) << 7) | (int(eom) << 6) | ((sequence & 3) << 4) | ((to & 1) << 3) | (tag & 7)
    return bytes((version & 0x0F, destination & 0xFF, source & 0xFF, flags))


def parse_packet_header(packet):
    flags = packet[3]
    return PacketHeader(packet[0] & 0x0F, packet[1], packet[2], bool(flags & 0x80), bool(flags & 0x40),
                        (flags >> 4) & 3, (flags >> 3) & 1, flags & 7)


def packetize(message, destination, source, to=0, tag=0, first_sequence=0):
    """Split a message into packets of at most 64 payload bytes."""
    chunks = [message[i:i + PACKET_PAYLOAD] for i in range(0, len(message), PACKET_PAYLOAD)] or [b""]
    packets = []
    for index, chunk in enumerate(chunks):
        header = build_packet_header(destination, source, index == 0, index == len(chunks) - 1,
                                     first_sequence + index, to, tag)
        packets.append(header + chunk)
    return packets


def depacketize(packets):
    """Join the payloads of one message's packets (no checks)."""
    return b"".join(packet[4:] for packet in packets)


# management frames

@dataclass
class Descriptor:
    opcode: int
    session: int
    flags: int
    status: int
    length: int
    byte6: int
    byte7: int
    sequence: int

    @property
    def generation(self):
        return self.flags & 1

    @property
    def to(self):
        return (self.flags >> 7) & 1

    @property
    def tag(self):
        return (self.flags >> 4) & 7

    # message frames carry EIDs in bytes 6 and 7, configuration frames the object and selector
    @property
    def destination(self):
        return self.byte6

    @property
    def source(self):
        return self.byte7

    @property
    def object(self):
        return self.byte6

    @property
    def selector(self):
        return self.byte7


def message_flags(generation, to=0, tag=0):
    return (generation & 1) | ((tag & 7) << 4) | ((to & 1) << 7)


def build_descriptor(opcode, session=0, flags=0, status=0, length=0, byte6=0, byte7=0, sequence=0):
    return struct.pack("<BBBBHBBQ", opcode, session, flags, status, length, byte6, byte7, sequence & MASK64)


def parse_descriptor(frame):
    return Descriptor(*struct.unpack("<BBBBHBBQ", frame[:16]))


def wrap_request(session, generation, plaintext, destination=0, source=0, to=0, tag=0):
    descriptor = build_descriptor(OP_WRAP, session, message_flags(generation, to, tag), 0, len(plaintext),
                                  destination, source)
    return descriptor + bytes(plaintext)


def config_write(session, obj, selector, data):
    """Configuration write frame. Short values are padded to 16 bytes, keys are 32 bytes."""
    data = bytes(data)
    if obj != OBJ_KEY and len(data) < 16:
        data = data + bytes(16 - len(data))
    return build_descriptor(OP_CONFIG_WRITE, session, 0, 0, len(data), obj, selector) + data


def config_read(session, obj, selector=0):
    return build_descriptor(OP_CONFIG_READ, session, 0, 0, 0, obj, selector)


def register_write(index, value):
    return config_write(index, OBJ_REGISTER, 0, (value & MASK64).to_bytes(8, "little"))


def register_read(index):
    return config_read(index, OBJ_REGISTER)


def selector(direction, generation):
    return (direction & 1) | ((generation & 1) << 1)


def frame_payload(frame):
    return frame[16:]


def beats(length_in_bytes):
    return max(1, -(-length_in_bytes // 16))


# engine

@dataclass
class Session:
    keys: list = field(default_factory=lambda: [[bytes(32), bytes(32)], [bytes(32), bytes(32)]])
    salts: list = field(default_factory=lambda: [[bytes(12), bytes(12)], [bytes(12), bytes(12)]])
    state: int = 0
    highest: int = 0
    bitmap: int = 0
    transmit: int = 0

    def slot_valid(self, direction, generation):
        return bool(self.state >> (2 * direction + generation) & 1)


@dataclass
class OpenMessage:
    destination: int
    source: int
    to: int
    tag: int
    last_sequence: int
    data: bytearray
    header: RecordHeader = None
    discarded: bool = False
    key: bytes = None
    salt: bytes = None


@dataclass
class Result:
    tr_out: list = field(default_factory=list)
    mg_out: list = field(default_factory=list)
    events: list = field(default_factory=list)
    taken: bool = True

    def extend(self, other):
        self.tr_out += other.tr_out
        self.mg_out += other.mg_out
        self.events += other.events
        self.taken = self.taken and other.taken


class Engine:
    """The engine after reset. Every input method returns a Result with the output frames it caused.

    While the engine is in reset, in test mode or held after test mode, it takes no input: the
    input methods return a Result with taken False and change nothing.
    """

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.test_mode = False
        self.in_reset = False
        self.exit_hold = False
        self._clear()

    def _clear(self):
        self.sessions = [Session() for _ in range(256)]
        self.irq_status = 0
        self.irq_mask = 0
        self.timeout = TIMEOUT_RESET
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.open = None
        self.held = []
        self.gap = 0

    # reset and test mode

    @property
    def running(self):
        return not (self.in_reset or self.test_mode or self.exit_hold)

    def assert_reset(self):
        """rst_core_n falls. The model clears at once what the engine clears by the end of its
        reset sweep: every register, every session's keys, salts and context. A reset while
        test_mode is low also ends the hold after test mode."""
        self.in_reset = True
        self._clear()
        if not self.test_mode:
            self.exit_hold = False

    def release_reset(self):
        self.in_reset = False

    def reset(self):
        self.assert_reset()
        self.release_reset()

    def set_test_mode(self, level):
        """test_mode rises or falls. The streams are not modelled in test mode. A record or
        configuration write in flight at the rise is lost. After the fall the engine is held
        until rst_core_n is asserted, unless a reset is already asserted at the fall."""
        level = bool(level)
        if level and not self.test_mode:
            self.open = None
            self.held = []
        elif self.test_mode and not level:
            self.exit_hold = not self.in_reset
        self.test_mode = level

    # status

    @property
    def mg_irq(self):
        return self.running and bool(self.irq_status & self.irq_mask)

    @property
    def identity(self):
        return 0x534D5345_0001_0000 | (self.lanes & 0xFF)

    def flags_set(self):
        return {name for name, bit in FLAG_BIT.items() if self.irq_status >> bit & 1}

    def _flag(self, result, name):
        self.irq_status |= 1 << FLAG_BIT[name]
        result.events.append(name)

    def _count(self, name):
        self.counters[name] = (self.counters[name] + 1) & MASK32

    # transport input

    def transport_in(self, packet):
        """One packet from tr_in: a 4-byte transport header and its payload. A pause inside a
        packet is not timed, so the gap starts again after every packet."""
        if not self.running:
            return Result(taken=False)
        result = self._transport_packet(packet)
        self.gap = 0
        return result

    def _transport_packet(self, packet):
        result = Result()
        packet = bytes(packet)
        header = parse_packet_header(packet + bytes(4))
        payload = packet[4:]

        broken = (len(packet) < 4 or header.version != 1 or len(payload) == 0
                  or len(payload) > PACKET_PAYLOAD or (not header.eom and len(payload) != PACKET_PAYLOAD))
        if broken:
            self._drop_open()
            self._flag(result, "FRAMING")
            return self._release_held(result)

        if header.som:
            if self.open is not None:
                self._drop_open()
                self._flag(result, "FRAMING")
                self._release_held(result)
            self.open = OpenMessage(header.destination, header.source, header.to, header.tag,
                                    header.sequence, bytearray())
        elif self.open is None:
            self._flag(result, "FRAMING")
            return result
        elif header.sequence != (self.open.last_sequence + 1) % 4:
            self._drop_open()
            self._flag(result, "FRAMING")
            return self._release_held(result)
        else:
            self.open.last_sequence = header.sequence

        message = self.open
        had_header = len(message.data) >= HEADER_BYTES
        message.data += payload
        if not had_header and len(message.data) >= HEADER_BYTES:
            self._check_header(result, message)

        if header.eom:
            self.open = None
            self._finish(result, message)
            self._release_held(result)
        return result

    def transport_idle(self, cycles=1):
        """Cycles on tr_in after a packet's last beat in which tr_in_tready is high and no beat is
        taken. Cycles with tr_in_tready low are not passed in. An open message is dropped once
        more than TIMEOUT of them have passed since its last packet."""
        if not self.running:
            return Result(taken=False)
        self.gap += cycles
        result = Result()
        self._check_gap(result)
        return self._release_held(result)

    def transport_timeout(self):
        """Enough idle cycles on tr_in for the open message to time out."""
        return self.transport_idle(max(self.timeout_limit + 1 - self.gap, 0))

    @property
    def timeout_limit(self):
        """TIMEOUT, where 0 acts as 1."""
        return max(self.timeout, 1)

    def _check_gap(self, result):
        if self.open is not None and self.gap > self.timeout_limit:
            self._drop_open()
            self._flag(result, "TIMEOUT")

    def _drop_open(self):
        message = self.open
        if message is None:
            return
        self.open = None
        if not message.discarded:
            self._count("DROPPED_MESSAGES")

    def _check_header(self, result, message):
        header = parse_record_header(bytes(message.data[:HEADER_BYTES]))
        message.header = header
        if header.record_type != RECORD_TYPE or header.length > MAX_PAYLOAD:
            message.discarded = True
            self._flag(result, "HEADER")
            return
        session = self.sessions[header.session]
        if not session.slot_valid(RECEIVE, header.generation):
            message.discarded = True
            self._flag(result, "SESSION")
            return
        message.key = session.keys[RECEIVE][header.generation]
        message.salt = session.salts[RECEIVE][header.generation]

    def _finish(self, result, message):
        if message.discarded:
            return
        if message.header is None or len(message.data) != HEADER_BYTES + TAG_BYTES + message.header.length:
            self._flag(result, "LENGTH")
            self._count("DROPPED_MESSAGES")
            return

        header = message.header
        record = bytes(message.data)
        _, plaintext, tag_ok = open_record(message.key, message.salt, record)
        if not tag_ok:
            self._count("TAG_FAILURES")
            self._flag(result, "TAG")
            return

        session = self.sessions[header.session]
        if not self._window_accept(session, header.sequence):
            self._count("REPLAY_REJECTS")
            result.events.append("REPLAY_REJECT")
            return

        self._count("RECORDS_UNWRAPPED")
        flags = message_flags(header.generation, message.to, message.tag)
        descriptor = build_descriptor(OP_UNWRAPPED, header.session, flags, 0, header.length,
                                      message.destination, message.source, header.sequence)
        result.mg_out.append(descriptor + plaintext)

    @staticmethod
    def _window_accept(session, sequence):
        highest = session.highest
        if sequence > highest:
            shift = sequence - highest
            session.bitmap = ((session.bitmap << shift) & MASK64) if shift < WINDOW else 0
            session.bitmap |= 1
            session.highest = sequence
            return True
        distance = highest - sequence
        if distance < WINDOW and not session.bitmap >> distance & 1:
            session.bitmap |= 1 << distance
            return True
        return False

    # management input

    def management_in(self, frame):
        """One frame from mg_in: a descriptor and its payload, as the bytes of its beats."""
        if not self.running:
            return Result(taken=False)
        result = Result()
        frame = bytes(frame)
        if self.held:
            self.held.append(frame)
            return result
        self._management_frame(result, frame)
        return result

    def _management_frame(self, result, frame):
        if len(frame) < 16:
            self._flag(result, "DESCRIPTOR")
            return True
        descriptor = parse_descriptor(frame)
        payload = frame[16:16 + descriptor.length]
        payload += bytes(descriptor.length - len(payload))
        expected_beats = 1 + -(-descriptor.length // 16)
        if descriptor.opcode not in (OP_WRAP, OP_CONFIG_WRITE, OP_CONFIG_READ) or beats(len(frame)) != expected_beats:
            self._flag(result, "DESCRIPTOR")
            return True

        if descriptor.opcode == OP_WRAP:
            self._wrap(result, descriptor, payload)
        elif descriptor.opcode == OP_CONFIG_READ:
            self._config_read(result, descriptor)
        elif self._write_must_wait(descriptor):
            self.held.append(frame)
            return False
        else:
            self._config_write(result, descriptor, payload)
        return True

    def _write_must_wait(self, descriptor):
        """A write waits while a received record of its session is in flight."""
        message = self.open
        if message is None or message.header is None or message.discarded:
            return False
        if descriptor.object == OBJ_REGISTER or message.header.session != descriptor.session:
            return False
        if descriptor.object in (OBJ_KEY, OBJ_SALT):
            return descriptor.selector & 1 == RECEIVE
        return descriptor.object in (OBJ_STATE, OBJ_HIGHEST, OBJ_BITMAP)

    def _release_held(self, result):
        while self.held:
            frame = self.held[0]
            if not self._management_frame(result, frame):
                break
            self.held.pop(0)
        return result

    def _wrap(self, result, descriptor, plaintext):
        session = self.sessions[descriptor.session]
        generation = descriptor.generation
        if descriptor.length > MAX_PAYLOAD:
            status = STATUS_LENGTH
        elif not session.slot_valid(TRANSMIT, generation):
            status = STATUS_SLOT
        elif session.transmit == MASK64:
            status = STATUS_EXHAUSTED
        else:
            status = STATUS_OK

        if status != STATUS_OK:
            self._flag(result, "WRAP_REFUSED")
            result.mg_out.append(build_descriptor(OP_REFUSED, descriptor.session, descriptor.flags, status,
                                                  descriptor.length, descriptor.destination, descriptor.source))
            return

        sequence = session.transmit
        session.transmit += 1
        record = seal_record(session.keys[TRANSMIT][generation], session.salts[TRANSMIT][generation],
                             descriptor.session, generation, sequence, plaintext)
        result.tr_out += packetize(record, descriptor.destination, descriptor.source, descriptor.to,
                                   descriptor.tag)
        self._count("RECORDS_WRAPPED")

    def _config_read(self, result, descriptor):
        status, value = self._read_object(descriptor)
        response = build_descriptor(OP_READ_DATA, descriptor.session, 0, status, 16, descriptor.object,
                                    descriptor.selector)
        result.mg_out.append(response + value)

    def _read_object(self, descriptor):
        session = self.sessions[descriptor.session]
        obj = descriptor.object
        direction = descriptor.selector & 1
        generation = descriptor.selector >> 1 & 1
        if obj == OBJ_KEY:
            return STATUS_OK, bytes(16)
        if obj == OBJ_SALT:
            return STATUS_OK, session.salts[direction][generation] + bytes(4)
        words = {OBJ_STATE: session.state, OBJ_HIGHEST: session.highest, OBJ_BITMAP: session.bitmap,
                 OBJ_TRANSMIT: session.transmit}
        if obj in words:
            return STATUS_OK, words[obj].to_bytes(16, "little")
        if obj == OBJ_REGISTER:
            value = self.read_register(descriptor.session)
            if value is None:
                return STATUS_UNKNOWN, bytes(16)
            return STATUS_OK, value.to_bytes(16, "little")
        return STATUS_UNKNOWN, bytes(16)

    def read_register(self, index):
        if index == REG_IRQ_STATUS:
            return self.irq_status
        if index == REG_IRQ_MASK:
            return self.irq_mask
        if index == REG_TIMEOUT:
            return self.timeout
        if index in COUNTERS:
            return self.counters[COUNTERS[index]]
        if index == REG_IDENTITY:
            return self.identity
        return None

    def _config_write(self, result, descriptor, data):
        status = self._write_object(descriptor, data)
        result.mg_out.append(build_descriptor(OP_WRITE_DONE, descriptor.session, 0, status, 0,
                                              descriptor.object, descriptor.selector))
        # A TIMEOUT write applies at once, also to the gap that has already passed. The frames
        # held behind a write need no release here: a write taken at once finds none held, and
        # one taken from the held list leaves the rest to that loop.
        if status == STATUS_OK and descriptor.object == OBJ_REGISTER and descriptor.session == REG_TIMEOUT:
            self._check_gap(result)

    def _write_object(self, descriptor, data):
        session = self.sessions[descriptor.session]
        obj = descriptor.object
        direction = descriptor.selector & 1
        generation = descriptor.selector >> 1 & 1
        value = int.from_bytes(data[:8], "little")

        if obj not in (OBJ_KEY, OBJ_SALT, OBJ_STATE, OBJ_HIGHEST, OBJ_BITMAP, OBJ_TRANSMIT, OBJ_REGISTER):
            return STATUS_UNKNOWN
        if obj == OBJ_REGISTER and descriptor.session not in (REG_IRQ_STATUS, REG_IRQ_MASK, REG_TIMEOUT):
            return STATUS_UNKNOWN
        if len(data) != (32 if obj == OBJ_KEY else 16):
            return STATUS_LENGTH

        if obj == OBJ_KEY:
            session.keys[direction][generation] = bytes(data)
        elif obj == OBJ_SALT:
            session.salts[direction][generation] = bytes(data[:12])
        elif obj == OBJ_STATE:
            session.state = value
        elif obj == OBJ_HIGHEST:
            session.highest = value
        elif obj == OBJ_BITMAP:
            session.bitmap = value
        elif obj == OBJ_TRANSMIT:
            session.transmit = value
        elif descriptor.session == REG_IRQ_STATUS:
            self.irq_status &= ~value & 0xFF
        elif descriptor.session == REG_IRQ_MASK:
            self.irq_mask = value & 0xFF
        else:
            self.timeout = value & 0xFFFF
        return STATUS_OK


def parse_mg_frame(frame):
    """Split an mg_out frame into its descriptor and payload."""
    descriptor = parse_descriptor(frame)
    return descriptor, frame[16:]


def receive_record(packets):
    """Join the packets of one tr_out message into its record."""
    return depacketize(packets)
