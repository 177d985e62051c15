#!/usr/bin/env python3
"""Writes lane_vectors.txt, the records of the lane unit testbench, or the file named.

The AEAD is the construction of "ChaCha20 and Poly1305 for IETF Protocols"
(RFC 8439), section 2.8, with the 16-byte record header as the additional
data. The implementation is checked first against the section 2.8.2 vector
typed into rfc8439_aead.txt beside this script.
"""

import pathlib
import random
import struct
import sys

HERE = pathlib.Path(__file__).resolve().parent
OUTPUT = HERE / "lane_vectors.txt"
RFC_CASE = HERE / "rfc8439_aead.txt"


# ChaCha20 block function, section 2.3
def rotate(value, count):
    return ((value << count) | (value >> (32 - count))) & 0xFFFFFFFF


def quarter_round(state, a, b, c, d):
    state[a] = (state[a] + state[b]) & 0xFFFFFFFF
    state[d] = rotate(state[d] ^ state[a], 16)
    state[c] = (state[c] + state[d]) & 0xFFFFFFFF
    state[b] = rotate(state[b] ^ state[c], 12)
    state[a] = (state[a] + state[b]) & 0xFFFFFFFF
    state[d] = rotate(state[d] ^ state[a], 8)
    state[c] = (state[c] + state[d]) & 0xFFFFFFFF
    state[b] = rotate(state[b] ^ state[c], 7)


def chacha_block(key, counter, nonce):
    words = [0x61707865, 0x3320646E, 0x79622D32, 0x6B206574]
    words += list(struct.unpack("<8I", key))
    words += [counter]
    words += list(struct.unpack("<3I", nonce))
    state = list(words)
    for _ in range(10):
        quarter_round(state, 0, 4, 8, 12)
        quarter_round(state, 1, 5, 9, 13)
        quarter_round(state, 2, 6, 10, 14)
        quarter_round(state, 3, 7, 11, 15)
        quarter_round(state, 0, 5, 10, 15)
        quarter_round(state, 1, 6, 11, 12)
        quarter_round(state, 2, 7, 8, 13)
        quarter_round(state, 3, 4, 9, 14)
    return struct.pack("<16I", *[(x + y) & 0xFFFFFFFF for x, y in zip(state, words)])


def chacha_encrypt(key, counter, nonce, data):
    out = bytearray()
    for start in range(0, len(data), 64):
        stream = chacha_block(key, counter + start // 64, nonce)
        chunk = data[start:start + 64]
        out += bytes(x ^ y for x, y in zip(chunk, stream))
    return bytes(out)


# Poly1305, section 2.5
def poly1305(key, message):
    r = int.from_bytes(key[:16], "little") & 0x0FFFFFFC0FFFFFFC0FFFFFFC0FFFFFFF
    s = int.from_bytes(key[16:32], "little")
    prime = (1 << 130) - 5
    accumulator = 0
    for start in range(0, len(message), 16):
        block = message[start:start + 16] + b"\x01"
        accumulator = ((accumulator + int.from_bytes(block, "little")) * r) % prime
    return ((accumulator + s) & ((1 << 128) - 1)).to_bytes(16, "little")


def pad16(data):
    return data + bytes(-len(data) % 16)


# AEAD, section 2.8
def aead_encrypt(key, nonce, aad, plaintext):
    one_time_key = chacha_block(key, 0, nonce)[:32]
    ciphertext = chacha_encrypt(key, 1, nonce, plaintext)
    mac_data = pad16(aad) + pad16(ciphertext)
    mac_data += struct.pack("<QQ", len(aad), len(ciphertext))
    return ciphertext, poly1305(one_time_key, mac_data)


def read_rfc_case():
    fields = {}
    for line in RFC_CASE.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        name, value = line.split()
        fields[name] = bytes.fromhex(value)
    return fields


def check_rfc_vector():
    case = read_rfc_case()
    ciphertext, tag = aead_encrypt(case["key"], case["nonce"], case["aad"], case["plaintext"])
    if ciphertext != case["ciphertext"] or tag != case["tag"]:
        sys.exit("AEAD model does not match RFC 8439 section 2.8.2")
    return case


# record header, the additional data
def header(session, generation, length, sequence):
    return struct.pack("<BBBBHHQ", 0x06, session, generation, 0, length, 0, sequence)


def words(data):
    return [data[start:start + 16].ljust(16, b"\x00") for start in range(0, len(data), 16)]


def word_text(word):
    return "%032x" % int.from_bytes(word, "little")


def make_record(rng, encrypt, entry, length, key=None, salt=None, sequence=None,
                plaintext=None, forge=False, release=1):
    key = key if key is not None else rng.randbytes(32)
    salt = salt if salt is not None else rng.randbytes(12)
    sequence = sequence if sequence is not None else rng.getrandbits(64)
    plaintext = plaintext if plaintext is not None else rng.randbytes(length)
    session = rng.randrange(256)
    generation = rng.randrange(2)
    meta = rng.getrandbits(20)
    nonce = salt[:4] + bytes(x ^ y for x, y in zip(salt[4:], sequence.to_bytes(8, "little")))
    record_header = header(session, generation, length, sequence)
    ciphertext, tag = aead_encrypt(key, nonce, record_header, plaintext)
    if encrypt:
        input_words = [record_header] + words(plaintext)
        output_words = [record_header] + words(ciphertext) + [tag]
        tag_ok = 1
    else:
        sent_tag = bytes([tag[0] ^ 0x01]) + tag[1:] if forge else tag
        input_words = [record_header] + words(ciphertext) + [sent_tag]
        output_words = [record_header] + words(plaintext)
        tag_ok = 0 if forge else 1
    lines = ["record %d %d %d %d %016x %d %05x %d %d %s %s" % (
        encrypt, (encrypt << 4) | entry, session, generation, sequence, length, meta,
        tag_ok, release, key[::-1].hex(), salt[::-1].hex())]
    lines += ["in %s" % word_text(word) for word in input_words]
    lines += ["out %s" % word_text(word) for word in output_words]
    return lines


def main():
    case = check_rfc_vector()
    rng = random.Random(8439)
    lines = [
        "# Generated by tests/cases/lane_vectors_gen.py; do not edit.",
        "# record: encrypt id session gen seq length meta tag_ok release key salt",
        "# Keys, salts and words are numbers with byte 0 lowest.",
        "# Then the input words (header, payload, tag for a decrypt) and the ring words expected.",
    ]
    records = []
    entry = 0
    for length in (0, 1, 15, 16, 63, 64, 65, 992):
        for encrypt in (1, 0):
            records.append(make_record(rng, encrypt, entry % 16, length))
            entry += 1

    # The section 2.8.2 key, nonce (as salt with sequence 0) and plaintext: the ciphertext
    # must equal the RFC's, and only the tag differs, since the header replaces its AAD.
    rfc_plaintext = case["plaintext"]
    rfc_record = make_record(rng, 1, entry % 16, len(rfc_plaintext), key=case["key"],
                             salt=case["nonce"], sequence=0, plaintext=rfc_plaintext)
    rfc_words = [word_text(word) for word in words(case["ciphertext"])]
    if [line.split()[1] for line in rfc_record[-1 - len(rfc_words):-1]] != rfc_words:
        sys.exit("record under the RFC 8439 section 2.8.2 key does not give its ciphertext")
    records.append(rfc_record)
    entry += 1

    # forged tag, and a good tag whose verdict is discard
    records.append(make_record(rng, 0, entry % 16, 40, forge=True, release=0))
    entry += 1
    records.append(make_record(rng, 0, entry % 16, 17, release=0))
    entry += 1

    for record in records:
        lines += record
    lines.append("end")
    output = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else OUTPUT
    output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
