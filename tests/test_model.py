"""Checks of the reference model against RFC 8439 figures and the interface rules."""

from pathlib import Path
import sys

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import smse_model as m  # noqa: E402

CASES = ROOT / "tests" / "cases"

KEY_RX = bytes(range(0x20, 0x40))
SALT_RX = bytes.fromhex("a0a1a2a3a4a5a6a7a8a9aaab")
KEY_RX_NEXT = bytes(range(0x60, 0x80))
SALT_RX_NEXT = bytes.fromhex("b0b1b2b3b4b5b6b7b8b9babb")
KEY_TX = bytes(range(0x40, 0x60))
SALT_TX = bytes.fromhex("c0c1c2c3c4c5c6c7c8c9cacb")


def load_case(name):
    """Read 'name = value' lines; 'name += value' continues a hex value."""
    values = {}
    for line in (CASES / name).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        if "+=" in line:
            key, value = line.split("+=", 1)
            values[key.strip()] += value.strip()
        else:
            key, value = line.split("=", 1)
            values[key.strip()] = value.strip()
    return values


def hexbytes(text):
    return bytes.fromhex(text)


# RFC 8439 figures

def test_chacha20_block():
    case = load_case("model_rfc8439_block.txt")
    block = m.chacha20_block(hexbytes(case["key"]), int(case["counter"]), hexbytes(case["nonce"]))
    assert block == hexbytes(case["block"])


def test_chacha20_encrypt():
    case = load_case("model_rfc8439_encrypt.txt")
    ciphertext = m.chacha20_xor(hexbytes(case["key"]), int(case["counter"]), hexbytes(case["nonce"]),
                                case["text"].encode())
    assert ciphertext == hexbytes(case["ciphertext"])


def test_poly1305():
    case = load_case("model_rfc8439_poly1305.txt")
    assert m.poly1305_mac(case["text"].encode(), hexbytes(case["key"])) == hexbytes(case["tag"])


def test_aead():
    case = load_case("model_rfc8439_aead.txt")
    key = hexbytes(case["key"])
    nonce = hexbytes(case["nonce"])
    aad = hexbytes(case["aad"])
    ciphertext, tag = m.aead_encrypt(key, nonce, aad, case["text"].encode())
    assert ciphertext == hexbytes(case["ciphertext"])
    assert tag == hexbytes(case["tag"])

    plaintext, ok = m.aead_decrypt(key, nonce, aad, ciphertext, tag)
    assert ok and plaintext == case["text"].encode()
    _, ok = m.aead_decrypt(key, nonce, aad, ciphertext, bytes(16))
    assert not ok


# formats

def test_record_header_and_nonce():
    header = m.build_record_header(0x12, 1, 992, 0x0102030405060708)
    assert header.hex() == "06120100e0030000" + "0807060504030201"
    parsed = m.parse_record_header(header)
    assert (parsed.session, parsed.generation, parsed.length, parsed.sequence) == (0x12, 1, 992, 0x0102030405060708)

    nonce = m.record_nonce(bytes(range(12)), 0x0102030405060708)
    assert nonce.hex() == "00010203" + bytes(a ^ b for a, b in zip(range(4, 12), range(8, 0, -1))).hex()


def test_packetize_sizes_and_flags():
    record = bytes(200)
    packets = m.packetize(record, 9, 8, to=1, tag=5)
    assert [len(p) - 4 for p in packets] == [64, 64, 64, 8]
    headers = [m.parse_packet_header(p) for p in packets]
    assert [h.som for h in headers] == [True, False, False, False]
    assert [h.eom for h in headers] == [False, False, False, True]
    assert [h.sequence for h in headers] == [0, 1, 2, 3]
    assert all((h.version, h.destination, h.source, h.to, h.tag) == (1, 9, 8, 1, 5) for h in headers)
    assert m.depacketize(packets) == record


# engine helpers

def configured_engine(session=3):
    engine = m.Engine()
    for frame in (m.config_write(session, m.OBJ_KEY, m.selector(m.RECEIVE, 0), KEY_RX),
                  m.config_write(session, m.OBJ_SALT, m.selector(m.RECEIVE, 0), SALT_RX),
                  m.config_write(session, m.OBJ_KEY, m.selector(m.TRANSMIT, 0), KEY_TX),
                  m.config_write(session, m.OBJ_SALT, m.selector(m.TRANSMIT, 0), SALT_TX),
                  m.config_write(session, m.OBJ_STATE, 0, (0b0101).to_bytes(8, "little"))):
        result = engine.management_in(frame)
        assert m.parse_descriptor(result.mg_out[0]).status == m.STATUS_OK
    return engine


def record(sequence, session=3, generation=0, plaintext=b"status page", key=KEY_RX, salt=SALT_RX):
    return m.seal_record(key, salt, session, generation, sequence, plaintext)


def send(engine, message, destination=1, source=2, to=0, tag=0):
    result = m.Result()
    for packet in m.packetize(message, destination, source, to, tag):
        result.extend(engine.transport_in(packet))
    return result


def unwrapped_sequences(result):
    return [m.parse_descriptor(frame).sequence for frame in result.mg_out
            if frame[0] == m.OP_UNWRAPPED]


def read(engine, session, obj, selector=0):
    descriptor, data = m.parse_mg_frame(engine.management_in(m.config_read(session, obj, selector)).mg_out[0])
    return descriptor.status, data


def register(engine, index):
    status, data = read(engine, index, m.OBJ_REGISTER)
    assert status == m.STATUS_OK
    return int.from_bytes(data, "little")


# receive path

def test_unwrap_frame_fields():
    engine = configured_engine()
    result = send(engine, record(7, plaintext=bytes(range(40))), destination=0x11, source=0x22, to=1, tag=6)
    descriptor, plaintext = m.parse_mg_frame(result.mg_out[0])
    assert descriptor.opcode == m.OP_UNWRAPPED
    assert (descriptor.session, descriptor.status, descriptor.length, descriptor.sequence) == (3, 0, 40, 7)
    assert (descriptor.generation, descriptor.to, descriptor.tag) == (0, 1, 6)
    assert (descriptor.destination, descriptor.source) == (0x11, 0x22)
    assert plaintext == bytes(range(40))
    assert engine.counters["RECORDS_UNWRAPPED"] == 1


def test_empty_payload_gives_descriptor_alone():
    engine = configured_engine()
    result = send(engine, record(1, plaintext=b""))
    assert len(result.mg_out) == 1 and len(result.mg_out[0]) == 16


@pytest.mark.parametrize("history, sequence, accepted", [
    ([], 0, True),
    ([], 12345, True),
    ([100], 100, False),
    ([100], 101, True),
    ([100], 99, True),
    ([100], 37, True),
    ([100], 36, False),
    ([100, 99], 99, False),
    ([100, 37], 37, False),
    ([100, 300], 237, True),
    ([100, 300], 236, False),
    ([164], 101, True),
    ([164], 100, False),
    ([100, 163], 100, False),
    ([5, 2**64 - 1], 2**64 - 64, True),
])
def test_window_rules(history, sequence, accepted):
    engine = configured_engine()
    for earlier in history:
        assert unwrapped_sequences(send(engine, record(earlier))) == [earlier]
    got = unwrapped_sequences(send(engine, record(sequence)))
    assert got == ([sequence] if accepted else [])
    assert engine.counters["REPLAY_REJECTS"] == (0 if accepted else 1)
    assert "REPLAY_REJECTS" not in engine.flags_set()


def test_window_update_follows_the_rule():
    engine = configured_engine()
    for sequence in (10, 8, 12):
        send(engine, record(sequence))
    assert int.from_bytes(read(engine, 3, m.OBJ_HIGHEST)[1], "little") == 12
    assert int.from_bytes(read(engine, 3, m.OBJ_BITMAP)[1], "little") == 0b10101


def test_forged_record_does_not_shut_out_genuine():
    engine = configured_engine()
    genuine = record(50)
    forged = bytearray(genuine)
    forged[20] ^= 1
    result = send(engine, bytes(forged))
    assert result.mg_out == [] and "TAG" in result.events
    assert engine.counters["TAG_FAILURES"] == 1
    assert unwrapped_sequences(send(engine, genuine)) == [50]
    assert unwrapped_sequences(send(engine, genuine)) == []


def test_wrong_key_fails_tag():
    engine = configured_engine()
    result = send(engine, record(1, key=KEY_TX))
    assert result.mg_out == [] and engine.counters["TAG_FAILURES"] == 1


def test_generations_share_the_window():
    engine = configured_engine()
    engine.management_in(m.config_write(3, m.OBJ_KEY, m.selector(m.RECEIVE, 1), KEY_RX_NEXT))
    engine.management_in(m.config_write(3, m.OBJ_SALT, m.selector(m.RECEIVE, 1), SALT_RX_NEXT))
    engine.management_in(m.config_write(3, m.OBJ_STATE, 0, (0b0111).to_bytes(8, "little")))

    assert unwrapped_sequences(send(engine, record(10))) == [10]
    new = record(11, generation=1, key=KEY_RX_NEXT, salt=SALT_RX_NEXT)
    result = send(engine, new)
    assert unwrapped_sequences(result) == [11] and m.parse_descriptor(result.mg_out[0]).generation == 1
    assert unwrapped_sequences(send(engine, record(9))) == [9]
    assert unwrapped_sequences(send(engine, record(11, generation=1, key=KEY_RX_NEXT, salt=SALT_RX_NEXT))) == []

    engine.management_in(m.config_write(3, m.OBJ_STATE, 0, (0b0110).to_bytes(8, "little")))
    result = send(engine, record(12))
    assert result.mg_out == [] and "SESSION" in result.events


# transport packet rules

def packets_of(message):
    return m.packetize(message, 1, 2)


def test_broken_packets_set_framing():
    good = record(1, plaintext=bytes(100))
    cases = {
        "version": lambda p: [bytes([2]) + p[0][1:]] + p[1:],
        "empty": lambda p: [p[0][:4]],
        "short non-last": lambda p: [p[0][:40]] + p[1:],
        "long": lambda p: [p[0] + bytes(1)],
        "no SOM": lambda p: p[1:],
        "gap": lambda p: [p[0], p[2]],
    }
    for name, corrupt in cases.items():
        engine = configured_engine()
        result = m.Result()
        for packet in corrupt(packets_of(good)):
            result.extend(engine.transport_in(packet))
        assert result.mg_out == [], name
        assert "FRAMING" in engine.flags_set(), name
        assert unwrapped_sequences(send(engine, record(2))) == [2], name


def test_som_while_open_drops_and_reopens():
    engine = configured_engine()
    first = packets_of(record(1, plaintext=bytes(100)))
    engine.transport_in(first[0])
    result = send(engine, record(2))
    assert unwrapped_sequences(result) == [2]
    assert "FRAMING" in result.events
    assert engine.counters["DROPPED_MESSAGES"] == 1


def test_timeout_drops_open_message():
    engine = configured_engine()
    first = packets_of(record(1, plaintext=bytes(100)))
    engine.transport_in(first[0])
    result = engine.transport_timeout()
    assert result.events == ["TIMEOUT"]
    assert engine.counters["DROPPED_MESSAGES"] == 1
    result = engine.transport_in(first[1])
    assert "FRAMING" in result.events
    assert engine.transport_timeout().events == []


@pytest.mark.parametrize("timeout, gap, dropped", [(300, 300, False), (300, 301, True), (0, 1, False),
                                                   (0, 2, True), (1, 1, False), (1, 2, True)])
def test_timeout_bound(timeout, gap, dropped):
    engine = configured_engine()
    engine.management_in(m.register_write(m.REG_TIMEOUT, timeout))
    first, second = packets_of(record(1, plaintext=bytes(80)))
    engine.transport_in(first)
    assert ("TIMEOUT" in engine.transport_idle(gap).events) == dropped
    result = engine.transport_in(second)
    assert unwrapped_sequences(result) == ([] if dropped else [1])
    assert ("FRAMING" in result.events) == dropped
    assert engine.counters["DROPPED_MESSAGES"] == int(dropped)
    assert engine.counters["RECORDS_UNWRAPPED"] == int(not dropped)


def test_timeout_gap_starts_at_each_packet():
    engine = configured_engine()
    engine.management_in(m.register_write(m.REG_TIMEOUT, 300))
    engine.transport_idle(5000)
    result = m.Result()
    for packet in packets_of(record(1, plaintext=bytes(150))):
        result.extend(engine.transport_in(packet))
        result.extend(engine.transport_idle(300))
    assert unwrapped_sequences(result) == [1]
    assert "TIMEOUT" not in result.events


def test_timeout_write_applies_at_once():
    engine = configured_engine()
    first, second = packets_of(record(1, plaintext=bytes(80)))
    engine.transport_in(first)
    assert engine.transport_idle(200).events == []
    result = engine.management_in(m.register_write(m.REG_TIMEOUT, 100))
    assert m.parse_descriptor(result.mg_out[0]).status == m.STATUS_OK
    assert result.events == ["TIMEOUT"]
    assert engine.counters["DROPPED_MESSAGES"] == 1
    assert "FRAMING" in engine.transport_in(second).events


def test_length_mismatch():
    engine = configured_engine()
    message = record(1, plaintext=bytes(40))
    for changed in (message[:-1], message + bytes(5)):
        result = send(engine, changed)
        assert result.mg_out == [] and "LENGTH" in result.events
    assert engine.counters["DROPPED_MESSAGES"] == 2
    assert engine.sessions[3].highest == 0 and engine.sessions[3].bitmap == 0


def test_header_errors():
    engine = configured_engine()
    bad_type = bytearray(record(1))
    bad_type[0] = 0x07
    assert "HEADER" in send(engine, bytes(bad_type)).events
    too_long = m.build_record_header(3, 0, 993, 1) + bytes(993 + 16)
    assert "HEADER" in send(engine, too_long).events
    assert "SESSION" in send(engine, record(1, session=4)).events
    assert "SESSION" in send(engine, record(1, generation=1)).events
    assert engine.counters["DROPPED_MESSAGES"] == 0
    assert not {"FRAMING", "LENGTH"} & engine.flags_set()


# wrap path

def test_wrap_numbers_and_record():
    engine = configured_engine()
    sequences = []
    for size in (0, 1, 48, 992):
        plaintext = bytes(range(256)) * 4
        result = engine.management_in(m.wrap_request(3, 0, plaintext[:size], destination=5, source=6, to=1, tag=2))
        headers = [m.parse_packet_header(p) for p in result.tr_out]
        assert headers[0].som and headers[-1].eom and [h.sequence for h in headers] == [i % 4 for i in range(len(headers))]
        assert all((h.destination, h.source, h.to, h.tag) == (5, 6, 1, 2) for h in headers)
        header, opened, ok = m.open_record(KEY_TX, SALT_TX, m.receive_record(result.tr_out))
        assert ok and opened == plaintext[:size] and header.session == 3
        sequences.append(header.sequence)
    assert sequences == [0, 1, 2, 3]
    assert engine.counters["RECORDS_WRAPPED"] == 4


def test_wrap_refusals_in_order():
    engine = configured_engine()
    engine.management_in(m.config_write(3, m.OBJ_TRANSMIT, 0, (2**64 - 2).to_bytes(8, "little")))

    def status(frame):
        result = engine.management_in(frame)
        if result.tr_out:
            return 0
        descriptor = m.parse_descriptor(result.mg_out[0])
        assert descriptor.opcode == m.OP_REFUSED and len(result.mg_out[0]) == 16
        return descriptor.status

    assert status(m.wrap_request(3, 0, bytes(993))) == m.STATUS_LENGTH
    assert status(m.wrap_request(3, 1, bytes(993))) == m.STATUS_LENGTH
    assert status(m.wrap_request(3, 1, bytes(8))) == m.STATUS_SLOT
    assert status(m.wrap_request(3, 0, bytes(8))) == 0
    assert status(m.wrap_request(3, 1, bytes(8))) == m.STATUS_SLOT
    assert status(m.wrap_request(3, 0, bytes(8))) == m.STATUS_EXHAUSTED
    assert int.from_bytes(read(engine, 3, m.OBJ_TRANSMIT)[1], "little") == 2**64 - 1
    assert "WRAP_REFUSED" in engine.flags_set()


def test_refusal_frame_fields():
    engine = m.Engine()
    result = engine.management_in(m.wrap_request(9, 1, bytes(20), destination=7, source=8, to=1, tag=3))
    descriptor = m.parse_descriptor(result.mg_out[0])
    assert (descriptor.session, descriptor.flags, descriptor.status, descriptor.length) == (9, 0xB1, 1, 20)
    assert (descriptor.destination, descriptor.source) == (7, 8)


def test_wrap_then_unwrap_between_two_engines():
    sender = configured_engine()
    receiver = m.Engine()
    receiver.management_in(m.config_write(3, m.OBJ_KEY, m.selector(m.RECEIVE, 0), KEY_TX))
    receiver.management_in(m.config_write(3, m.OBJ_SALT, m.selector(m.RECEIVE, 0), SALT_TX))
    receiver.management_in(m.config_write(3, m.OBJ_STATE, 0, b"\x01"))
    for text in (b"one", b"two" * 100):
        result = m.Result()
        for packet in sender.management_in(m.wrap_request(3, 0, text)).tr_out:
            result.extend(receiver.transport_in(packet))
        assert m.parse_mg_frame(result.mg_out[0])[1] == text


# configuration

def test_config_status_codes():
    engine = m.Engine()

    def write_status(frame):
        return m.parse_descriptor(engine.management_in(frame).mg_out[0]).status

    assert write_status(m.config_write(0, 0x07, 0, bytes(16))) == m.STATUS_UNKNOWN
    assert write_status(m.register_write(m.REG_RECORDS_WRAPPED, 5)) == m.STATUS_UNKNOWN
    assert write_status(m.register_write(m.REG_IDENTITY, 5)) == m.STATUS_UNKNOWN
    assert write_status(m.register_write(9, 5)) == m.STATUS_UNKNOWN
    assert write_status(m.config_write(0, m.OBJ_KEY, 0, bytes(16))) == m.STATUS_LENGTH
    assert write_status(m.config_write(0, m.OBJ_SALT, 0, bytes(32))) == m.STATUS_LENGTH
    assert write_status(m.config_write(0, m.OBJ_STATE, 0, bytes(16))) == m.STATUS_OK
    assert read(engine, 9, m.OBJ_REGISTER) == (m.STATUS_UNKNOWN, bytes(16))
    assert read(engine, 0, 0x07)[0] == m.STATUS_UNKNOWN


def test_config_objects_read_back():
    engine = m.Engine(lanes=4)
    engine.management_in(m.config_write(7, m.OBJ_KEY, m.selector(m.TRANSMIT, 1), KEY_TX))
    engine.management_in(m.config_write(7, m.OBJ_SALT, m.selector(m.TRANSMIT, 1), SALT_TX))
    engine.management_in(m.config_write(7, m.OBJ_STATE, 0, (0xABCDEF0).to_bytes(8, "little")))
    assert read(engine, 7, m.OBJ_KEY, m.selector(m.TRANSMIT, 1)) == (m.STATUS_OK, bytes(16))
    assert read(engine, 7, m.OBJ_SALT, m.selector(m.TRANSMIT, 1))[1] == SALT_TX + bytes(4)
    assert read(engine, 7, m.OBJ_SALT, m.selector(m.RECEIVE, 1))[1] == bytes(16)
    assert int.from_bytes(read(engine, 7, m.OBJ_STATE)[1], "little") == 0xABCDEF0
    assert register(engine, m.REG_IDENTITY) == 0x534D5345_0001_0004
    assert register(engine, m.REG_TIMEOUT) == 4096
    engine.management_in(m.register_write(m.REG_TIMEOUT, 0x12345))
    assert register(engine, m.REG_TIMEOUT) == 0x2345


def test_irq_status_w1c_and_mask():
    engine = configured_engine()
    engine.management_in(bytes([0x55]) + bytes(15))
    send(engine, record(1, generation=1))
    assert register(engine, m.REG_IRQ_STATUS) == (1 << 6) | (1 << 2)
    assert not engine.mg_irq
    engine.management_in(m.register_write(m.REG_IRQ_MASK, 1 << 2))
    assert engine.mg_irq
    engine.management_in(m.register_write(m.REG_IRQ_STATUS, 1 << 2))
    assert register(engine, m.REG_IRQ_STATUS) == 1 << 6
    assert not engine.mg_irq


def test_descriptor_errors():
    engine = m.Engine()
    assert engine.management_in(bytes([0x81]) + bytes(15)).events == ["DESCRIPTOR"]
    wrong_beats = m.wrap_request(0, 0, bytes(20))[:-8]
    assert engine.management_in(wrong_beats).events == ["DESCRIPTOR"]
    extra_beat = m.config_read(0, m.OBJ_STATE) + bytes(16)
    assert engine.management_in(extra_beat).events == ["DESCRIPTOR"]
    assert engine.counters["RECORDS_WRAPPED"] == 0


def test_write_waits_for_record_in_flight():
    engine = configured_engine()
    packets = packets_of(record(1, plaintext=bytes(100)))
    engine.transport_in(packets[0])

    retire = m.config_write(3, m.OBJ_STATE, 0, (0b0100).to_bytes(8, "little"))
    assert engine.management_in(retire).mg_out == []
    assert engine.management_in(m.config_read(3, m.OBJ_STATE)).mg_out == []
    other = engine.management_in(m.config_write(4, m.OBJ_STATE, 0, bytes(8)))
    assert other.mg_out == []

    result = m.Result()
    for packet in packets[1:]:
        result.extend(engine.transport_in(packet))
    kinds = [frame[0] for frame in result.mg_out]
    assert kinds == [m.OP_UNWRAPPED, m.OP_WRITE_DONE, m.OP_READ_DATA, m.OP_WRITE_DONE]
    assert int.from_bytes(m.parse_mg_frame(result.mg_out[2])[1], "little") == 0b0100
    assert "SESSION" in send(engine, record(2)).events


def test_write_to_other_session_does_not_wait():
    engine = configured_engine()
    engine.transport_in(packets_of(record(1, plaintext=bytes(100)))[0])
    assert engine.management_in(m.config_write(4, m.OBJ_STATE, 0, bytes(8))).mg_out != []
    assert engine.management_in(m.config_write(3, m.OBJ_TRANSMIT, 0, bytes(8))).mg_out != []


def test_counters_wrap_at_32_bits():
    engine = configured_engine()
    engine.counters["TAG_FAILURES"] = 2**32 - 1
    send(engine, record(1, key=KEY_TX))
    assert register(engine, m.REG_TAG_FAILURES) == 0


# reset and test mode

def assert_held(engine):
    assert not engine.running and not engine.mg_irq
    for result in (send(engine, record(5)),
                   engine.management_in(m.wrap_request(3, 0, bytes(4))),
                   engine.management_in(m.register_read(m.REG_IDENTITY)),
                   engine.management_in(m.config_write(3, m.OBJ_STATE, 0, bytes(8)))):
        assert not result.taken and (result.tr_out, result.mg_out, result.events) == ([], [], [])


def assert_keys_gone(engine):
    assert engine.running
    assert engine.counters == {name: 0 for name in m.COUNTERS.values()} and engine.irq_status == 0

    # no valid slot: the old key record ends at its header and the wrap is refused
    result = send(engine, record(9))
    assert result.taken and result.mg_out == [] and result.events == ["SESSION"]
    refusal = engine.management_in(m.wrap_request(3, 0, bytes(4))).mg_out[0]
    assert m.parse_descriptor(refusal).status == m.STATUS_SLOT
    assert read(engine, 3, m.OBJ_STATE)[1] == bytes(16)
    assert read(engine, 3, m.OBJ_SALT, m.selector(m.RECEIVE, 0))[1] == bytes(16)

    # slots marked valid without a key load: the old key fails its tag, the zero key passes
    engine.management_in(m.config_write(3, m.OBJ_STATE, 0, (0b0101).to_bytes(8, "little")))
    assert send(engine, record(10)).events == ["TAG"]
    assert unwrapped_sequences(send(engine, record(11, key=bytes(32), salt=bytes(12)))) == [11]
    header, _, ok = m.open_record(bytes(32), bytes(12),
                                  m.receive_record(engine.management_in(m.wrap_request(3, 0, b"x")).tr_out))
    assert ok and header.sequence == 0


def test_test_mode_exit_holds_until_reset():
    engine = configured_engine()
    engine.management_in(m.register_write(m.REG_IRQ_MASK, 0xFF))
    engine.management_in(m.wrap_request(3, 1, bytes(4)))
    assert engine.mg_irq
    engine.set_test_mode(True)
    assert not engine.running and not engine.mg_irq
    engine.set_test_mode(False)
    assert_held(engine)
    engine.reset()
    assert_keys_gone(engine)


def test_reset_held_through_test_mode_exit():
    engine = configured_engine()
    engine.set_test_mode(True)
    engine.assert_reset()
    engine.set_test_mode(False)
    assert not engine.running
    engine.release_reset()
    assert_keys_gone(engine)


def test_reset_pulse_in_test_mode_keeps_hold():
    engine = configured_engine()
    engine.set_test_mode(True)
    engine.reset()
    engine.set_test_mode(False)
    assert_held(engine)
    engine.reset()
    assert_keys_gone(engine)


def test_record_in_flight_at_test_entry_is_lost():
    engine = configured_engine()
    packets = packets_of(record(1, plaintext=bytes(100)))
    engine.transport_in(packets[0])
    engine.set_test_mode(True)
    engine.set_test_mode(False)
    engine.reset()
    result = m.Result()
    for packet in packets[1:]:
        result.extend(engine.transport_in(packet))
    assert result.mg_out == [] and "FRAMING" in result.events
