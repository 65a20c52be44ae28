"""PHY frame building and the framer's receive side (hunt, pre-sync, sync)."""

from dataclasses import dataclass

from . import hec, rs, scrambler

PSYNC = 0xC5E51840FD59BB49
PSBD_BYTES = 24
CODEWORD_BYTES = rs.N
MASK51 = (1 << 51) - 1

HUNT = 0
PRESYNC = 1
SYNC = 2


def to_bits(data):
    if not data:
        return ""
    return format(int.from_bytes(data, "big"), "0{}b".format(8 * len(data)))


def from_bits(bits):
    return int(bits, 2).to_bytes(len(bits) // 8, "big")


def frame_bits(frame_cw):
    return 8 * (PSBD_BYTES + frame_cw * CODEWORD_BYTES)


def build_psbd(sfc, pon_id, psync=PSYNC, sfc_flips=0, pon_flips=0):
    sfc_structure = hec.encode(sfc & MASK51) ^ sfc_flips
    pon_structure = hec.encode(pon_id & MASK51) ^ pon_flips
    return psync.to_bytes(8, "big") + sfc_structure.to_bytes(8, "big") + pon_structure.to_bytes(8, "big")


def build_phy_frame(codewords, sfc, pon_id, psync=PSYNC, sfc_flips=0, pon_flips=0):
    """Codewords are the encoded 248-byte blocks with line errors already added."""
    payload = scrambler.scramble(b"".join(codewords), pon_id, sfc)
    return build_psbd(sfc, pon_id, psync, sfc_flips, pon_flips) + payload


def words_to_bits(words):
    return "".join(format(word, "016b") for word in words)


def bits_to_words(bits):
    if len(bits) % 16:
        raise ValueError("bit stream is not a whole number of PMA words")
    return [int(bits[i:i + 16], 2) for i in range(0, len(bits), 16)]


@dataclass
class ReceivedFrame:
    start_bit: int
    sfc: int
    pon_id: int
    codewords: list
    psbd_hec_errors: int = 0


@dataclass
class FramerResult:
    frames: list
    psbd_hec_errors: int = 0
    sync_losses: int = 0


def receive(words, frame_cw):
    """Run the framer over the PMA words and return the frames received in sync."""
    bits = words_to_bits(words)
    length = frame_bits(frame_cw)
    psync_bits = format(PSYNC, "064b")
    result = FramerResult(frames=[])

    def structure(start):
        return hec.decode(int(bits[start:start + 64], 2))

    state = HUNT
    search = 0
    expected = 0
    stored_sfc = 0
    stored_pon = 0
    misses = 0
    mismatches = 0
    pon_mismatches = 0

    while True:
        if state == HUNT:
            found = bits.find(psync_bits, search)
            if found < 0 or found + length > len(bits):
                break
            sfc, sfc_status = structure(found + 64)
            pon, pon_status = structure(found + 128)
            stored_sfc = sfc
            stored_pon = pon
            result.psbd_hec_errors += int(sfc_status == hec.UNCORRECTABLE) + int(pon_status == hec.UNCORRECTABLE)
            state = PRESYNC
            expected = found + length
            continue

        if expected + length > len(bits):
            break
        psync_match = bits[expected:expected + 64] == psync_bits
        sfc, sfc_status = structure(expected + 64)
        pon, pon_status = structure(expected + 128)

        psbd_errors = 0
        if state == PRESYNC:
            if not psync_match:
                state = HUNT
                search = expected - length + 1
                continue
            result.psbd_hec_errors += int(sfc_status == hec.UNCORRECTABLE) + int(pon_status == hec.UNCORRECTABLE)
            if sfc_status == hec.UNCORRECTABLE or pon_status == hec.UNCORRECTABLE:
                expected += length
                continue

            # sync takes the received fields of this frame
            state = SYNC
            stored_sfc = sfc
            stored_pon = pon
            misses = 0
            mismatches = 0
            pon_mismatches = 0
        else:
            stored_sfc = (stored_sfc + 1) & MASK51
            psbd_errors = int(sfc_status == hec.UNCORRECTABLE) + int(pon_status == hec.UNCORRECTABLE)
            result.psbd_hec_errors += psbd_errors

            # PSync, then the SFC against the local counter, then the PON-ID against the stored one
            misses = 0 if psync_match else misses + 1
            lost = misses == 2
            if not lost and sfc_status != hec.UNCORRECTABLE:
                mismatches = mismatches + 1 if sfc != stored_sfc else 0
                lost = mismatches == 2
            if not lost and pon_status != hec.UNCORRECTABLE:
                pon_mismatches = pon_mismatches + 1 if pon != stored_pon else 0
                lost = pon_mismatches == 2
            if lost:
                state = HUNT
                result.sync_losses += 1
                search = expected + 1
                continue

        # frame in sync: the descrambler preload comes from the local counter and stored PON-ID
        payload = from_bits(bits[expected + 8 * PSBD_BYTES:expected + length])
        clear = scrambler.scramble(payload, stored_pon, stored_sfc)
        codewords = [clear[i * CODEWORD_BYTES:(i + 1) * CODEWORD_BYTES] for i in range(frame_cw)]
        result.frames.append(ReceivedFrame(expected, stored_sfc, stored_pon, codewords, psbd_errors))
        expected += length

    return result
