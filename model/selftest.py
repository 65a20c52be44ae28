"""Known-answer and round-trip checks of the model; exits non-zero on any failure."""

import os
import random
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    __package__ = "model"

from model import aes, fs, generate, gf, hec, phy, receive, rs, scrambler  # noqa: E402

failures = []


def expect(name, condition):
    print("{:5s} {}".format("pass" if condition else "FAIL", name))
    if not condition:
        failures.append(name)


def check_aes():
    # FIPS-197 appendix C.1
    round_keys = aes.expand_key(bytes.fromhex("000102030405060708090a0b0c0d0e0f"))
    block = aes.encrypt_block(round_keys, bytes.fromhex("00112233445566778899aabbccddeeff"))
    expect("AES-128 FIPS-197 C.1", block == bytes.fromhex("69c4e0d86a7b0430d8cdb78070b4c55a"))

    # FIPS-197 appendices A.1 and B
    round_keys = aes.expand_key(bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c"))
    expect("AES-128 key expansion FIPS-197 A.1", round_keys[10] == bytes.fromhex("d014f9a8c9ee2589e13f0cc8b6630ca6"))
    block = aes.encrypt_block(round_keys, bytes.fromhex("3243f6a8885a308d313198a2e0370734"))
    expect("AES-128 FIPS-197 B", block == bytes.fromhex("3925841d02dc09fbdc118597196a0b32"))

    expect("counter block layout",
           aes.counter_block(1, 1, 2) == bytes.fromhex("00000000000020001000000000000002")
           and aes.counter_block((1 << 51) - 1, 0x1FFFF, 0xABCD) == bytes.fromhex("fffffffffffffffff00000000000abcd"))


def check_gf_rs(rng):
    expect("GF(2^8) alpha^255 = 1", gf.power(255) == 1 and len(set(gf.EXP[:255])) == 255)
    expect("GF(2^8) inverse", all(gf.mul(a, gf.inverse(a)) == 1 for a in range(1, 256)))
    expect("RS generator roots alpha^0 to alpha^31",
           len(rs.GENERATOR) == 33 and all(gf.poly_eval(rs.GENERATOR, gf.power(i)) == 0 for i in range(32))
           and gf.poly_eval(rs.GENERATOR, gf.power(32)) != 0)

    data = bytes(rng.randrange(256) for _ in range(rs.K))
    codeword = rs.encode(data)
    expect("RS encoder systematic with zero syndromes", codeword[:rs.K] == data and not any(rs.syndromes(codeword)))

    corrected_all = True
    for count in (1, 2, 8, 15, 16):
        for _ in range(4):
            received = bytearray(codeword)
            for position in rng.sample(range(rs.N), count):
                received[position] ^= rng.randrange(1, 256)
            result, symbols, failed = rs.decode(received)
            corrected_all &= result == codeword and symbols == count and not failed
    expect("RS decoder corrects 1 to 16 symbol errors", corrected_all)

    detected_all = True
    for _ in range(8):
        received = bytearray(codeword)
        for position in rng.sample(range(rs.N), 17):
            received[position] ^= rng.randrange(1, 256)
        result, symbols, failed = rs.decode(received)
        detected_all &= failed and result == bytes(received)
    expect("RS decoder flags 17 symbol errors and passes the codeword on", detected_all)


def check_hec(rng):
    expect("HEC syndromes of one- and two-bit errors are distinct",
           len(hec.SINGLE) == 63 and len(hec.DOUBLE) == 1953 and not set(hec.SINGLE) & set(hec.DOUBLE))
    data = rng.getrandbits(51)
    structure = hec.encode(data)
    expect("HEC codeword", hec.remainder(structure >> 1, 63) == 0 and hec.parity(structure) == 0
           and hec.decode(structure) == (data, hec.OK))

    single = all(hec.decode(structure ^ (1 << i))[0] == data for i in range(64))
    double = all(hec.decode(structure ^ (1 << i) ^ (1 << j)) == (data, hec.CORRECTED)
                 for i in range(64) for j in range(i + 1, 64))
    triple = all(hec.decode(structure ^ generate.flips(rng, 3))[1] == hec.UNCORRECTABLE for _ in range(3000))
    expect("HEC corrects every one-bit error", single)
    expect("HEC corrects every two-bit error", double)
    expect("HEC flags three-bit errors", triple)
    expect("HEC of an idle XGEM header is zero", hec.encode(0) == 0)


def check_scrambler(rng):
    # literal shift register of the specification
    pon_id = rng.getrandbits(51)
    sfc = rng.getrandbits(51)
    state = ((pon_id & 0x7F) << 51) | sfc
    bits = []
    for _ in range(8 * 64):
        k = (state >> 57 ^ state >> 38) & 1
        bits.append(k)
        state = ((state << 1) | k) & ((1 << 58) - 1)
    reference = bytes(int("".join(map(str, bits[8 * i:8 * i + 8])), 2) for i in range(64))
    expect("scrambler keystream", scrambler.keystream(scrambler.initial_state(pon_id, sfc), 64) == reference)


def check_formats():
    item = fs.Xgem(port_id=0xBEEF, payload=bytes(0x2AB), key_index=2, last_fragment=1, options=0x2AAAA)
    header = fs.header_value(item)
    expect("XGEM header fields", header >> 50 == 0x2AB and header >> 48 & 3 == 2 and header >> 32 & 0xFFFF == 0xBEEF
           and header >> 14 & 0x3FFFF == 0x2AAAA and header >> 13 & 1 == 1)
    hlend = fs.hlend_value(0x5A5, 0x3C)
    expect("HLend fields", hlend >> 21 == 0x5A5 and hlend >> 13 & 0xFF == 0x3C and hec.decode(hlend)[1] == hec.OK)
    expect("PSync value", phy.build_psbd(0, 0)[:8] == bytes.fromhex("c5e51840fd59bb49"))


def check_round_trip():
    case = generate.Case("round_trip", seed=11, frame_cw=2, offset=11)
    rng = case.rng
    clear = case.port(0x0001, 1)
    unicast = case.port(0x0002, 1)
    broadcast = case.port(0x8003, 3)
    case.port(0x0004, 2)
    for ctx in (1, 2, 5, 6):
        case.key(ctx)

    def chooser():
        port_id, key_index = rng.choice(((clear, 0), (unicast, 1), (broadcast, 2), (0x0004, 0), (0, 0)))
        return fs.Xgem(port_id, case.payload(0 if port_id == 0 else rng.randint(1, 90)), key_index)

    for index in range(5):
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64)], ploams=[case.payload(48)] if index == 3 else [])
        case.fill(frame, chooser)
        errors = [generate.random_errors(rng, 16) for _ in range(case.frame_cw)]
        case.add(generate.PhyPlan(frame, delivered=index > 0, errors=errors))
    built = case.build()
    output = None
    try:
        output = generate.check(case, built)
        passed = len(built.packets) > 0 and len(built.bwmap) == 4 and len(built.ploam) == 12
    except SystemExit as error:
        print(error)
        passed = False
    expect("round trip through the receive path", passed)

    if output is not None:
        total = receive.Counters()
        for own in output.frame_counters:
            total.add(own)
        expect("counts of each PHY frame add up to the totals",
               total == output.counters and len(output.frame_counters) == 4
               and sum(1 for symbols in output.codeword_symbols.values() if symbols > 0) == output.counters.cw_corrected)


def check_trailer_cut():
    # A frame cut at the FS trailer: its bytes before the trailer in ceil(bytes/8) words,
    # then an added word of zeros with the end and error bits, never XORed with keystream
    frame_cw = 3
    limit = fs.DATA_BYTES * frame_cw - fs.TRAILER_BYTES
    round_keys = {2: aes.expand_key(bytes(range(16)))}
    results = []
    for kept, declared in ((316, 320), (340, 950), (280, 286)):
        fs_frame = fs.FsFrame()
        start = limit - fs.HEADER_BYTES - kept
        fs_frame.xgem.append(fs.Xgem(0x0101, bytes(start - fs.HLEND_BYTES - fs.HEADER_BYTES)))
        fs_frame.xgem.append(fs.Xgem(0x0030, bytes(range(256)) * 2, 2, declared=declared))
        fs_frame.xgem[-1].payload = fs_frame.xgem[-1].payload[:kept]
        data = fs.build(fs_frame, limit + fs.TRAILER_BYTES, 7, {0x0030: 1}, round_keys)
        result = fs.delineate(data, [False] * frame_cw, 7, {0x0030: 1}, round_keys)
        cut = result.frames[-1]
        words = fs.packet_words(cut, 0)
        count = (kept + 7) // 8
        last_data = words[count - 1]
        results.append(len(words) == count + 1 and words[-1] & ((1 << 64) - 1) == 0 and words[-1] >> 83 & 3 == 3
                       and last_data >> 83 & 1 == 0 and last_data >> 88 & 7 == kept % 8
                       and cut.data[:kept] == (bytes(range(256)) * 2)[:kept])
    expect("frames cut at the FS trailer in whole words, then the added word of zeros", all(results))


def check_counter_clear():
    values = [5, 7, 100, 3, 1, 2, 3, 4, 5, 6, 7, 8, 0xFFFFFFFF]
    zero = [0] * receive.COUNTERS
    cleared = receive.counter_cycle(values, zero, 0x1555)
    expect("COUNTER_CLEAR bit n clears the counter at 0x040 + 4n only",
           cleared == [0 if n % 2 == 0 else value for n, value in enumerate(values)])
    expect("COUNTER_CLEAR ignores bits 31 to 13 and a write of zero",
           receive.counter_cycle(values, zero, 0xFFFFE000) == values and receive.counter_cycle(values, zero, 0) == values)
    event = [1, 0, 9] + [0] * (receive.COUNTERS - 3)
    expect("an event in the cycle of the clear is counted after it",
           receive.counter_cycle(values, event, 0x0005)[:3] == [1, 7, 9]
           and receive.counter_cycle(receive.counter_cycle(values, event), zero, 0x0005)[:3] == [0, 7, 0])
    expect("counters wrap at 32 bits", receive.counter_cycle(values, [1] * receive.COUNTERS)[12] == 0)


def check_resync():
    case = generate.CASES["split_sync"]()
    built = case.build()
    words, _ = case.seen(built)
    framing = phy.receive(words, case.frame_cw)
    first, count = case.slip
    starts = [frame.start_bit // 16 for frame in framing.frames]
    received = [built.frame_starts.index(start + count if start >= first else start) for start in starts]
    expect("sync lost at the second disagreeing SFC, then pre-sync and sync",
           received[:21] == [1, 2, 3, 4, 5, 8, 9, 10, 11, 12, 15, 16, 17, 20, 21, 24, 25, 26, 28, 31, 32])

    # PON-ID stored from a miscorrected structure at 37, changed by the OLT at 43
    wrong, _ = hec.decode(hec.encode(case.pon_id) ^ case.plans[37].pon_flips)
    new = case.line_pon_id(len(case.plans) - 1)
    stored = {index: frame.pon_id for index, frame in zip(received, framing.frames)}
    expect("sync lost at the second disagreeing PON-ID, then the line's PON-ID taken again",
           received[21:] == [33, 34, 37, 38, 41, 42, 43, 46, 47]
           and stored[37] == stored[38] == wrong != case.pon_id
           and stored[41] == stored[43] == case.pon_id
           and stored[46] == stored[47] == new != case.pon_id
           and framing.sync_losses == 8 and framing.psbd_hec_errors == 0)


def main():
    rng = random.Random(2024)
    check_aes()
    check_gf_rs(rng)
    check_hec(rng)
    check_scrambler(rng)
    check_formats()
    check_counter_clear()
    check_trailer_cut()
    check_round_trip()
    check_resync()
    if failures:
        print("{} check(s) failed".format(len(failures)))
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
