"""FS frame building and delineation: HLend, BWmap, PLOAM partition, XGEM frames, BIP-32."""

from dataclasses import dataclass, field

from . import aes, hec

DATA_BYTES = 216
HLEND_BYTES = 4
ALLOCATION_BYTES = 8
PLOAM_BYTES = 48
HEADER_BYTES = 8
TRAILER_BYTES = 4


def pad4(length):
    return (length + 3) & ~3


def context(attribute, key_index):
    return ((attribute >> 1) & 1) << 2 | key_index


@dataclass
class Xgem:
    port_id: int
    payload: bytes = b""
    key_index: int = 0
    last_fragment: int = 1
    options: int = 0
    header_flips: int = 0
    position: int = -1
    declared: int = -1

    @property
    def pli(self):
        """The header's PLI, which runs past the payload for a frame that the trailer cuts."""
        return self.declared if self.declared >= 0 else len(self.payload)

    @property
    def size(self):
        return HEADER_BYTES + pad4(len(self.payload))


@dataclass
class FsFrame:
    bwmap: list = field(default_factory=list)
    ploams: list = field(default_factory=list)
    xgem: list = field(default_factory=list)
    hlend_flips: int = 0
    bip_flips: int = 0

    def xgem_start(self):
        return HLEND_BYTES + ALLOCATION_BYTES * len(self.bwmap) + PLOAM_BYTES * len(self.ploams)


def header_value(frame):
    data = (frame.pli << 37) | (frame.key_index << 35) | (frame.port_id << 19) \
        | (frame.options << 1) | frame.last_fragment
    return hec.encode(data)


def hlend_value(bwmap_length, ploam_count):
    return hec.encode((bwmap_length << 8) | ploam_count) & 0xFFFFFFFF


def bip(data):
    value = 0
    for i in range(0, len(data), 4):
        value ^= int.from_bytes(data[i:i + 4], "big")
    return value


def build(frame, size, sfc, attributes, round_keys):
    """Return the FS frame bytes. Encrypted payload uses round_keys[context]."""
    out = bytearray()
    out += (hlend_value(len(frame.bwmap), len(frame.ploams)) ^ frame.hlend_flips).to_bytes(4, "big")
    for allocation in frame.bwmap:
        out += allocation.to_bytes(8, "big")
    for message in frame.ploams:
        if len(message) != PLOAM_BYTES:
            raise ValueError("PLOAM message must be 48 bytes")
        out += message

    limit = size - TRAILER_BYTES
    for item in frame.xgem:
        if len(out) + item.size > limit:
            raise ValueError("XGEM frames overflow the FS frame")
        item.position = len(out)
        out += (header_value(item) ^ item.header_flips).to_bytes(8, "big")
        payload = item.payload
        ctx = context(attributes.get(item.port_id, 0), item.key_index)
        if item.key_index in (1, 2) and ctx in round_keys:
            payload = aes.ctr_xor(round_keys[ctx], sfc, (item.position + HEADER_BYTES) // 4, payload)
        out += payload + bytes(pad4(len(payload)) - len(payload))

    # idle frames, then padding when fewer than 8 bytes remain
    while limit - len(out) >= HEADER_BYTES:
        out += hec.encode(0).to_bytes(8, "big")
    out += bytes(limit - len(out))

    out += (bip(out) ^ frame.bip_flips).to_bytes(4, "big")
    return bytes(out)


@dataclass
class Delivered:
    port_id: int
    last_fragment: int
    error: int
    data: bytes
    first_byte_codewords: list
    last_byte_codewords: list
    first_byte_offsets: list
    # a frame cut at the trailer inside a packet word: the bytes of that word before the cut
    cut_bytes: int = 0
    cut: int = 0
    failed: int = 0


@dataclass
class Delineation:
    frames: list = field(default_factory=list)
    allocations: list = field(default_factory=list)
    ploams: list = field(default_factory=list)
    xgem_hec_errors: int = 0
    rejected: int = 0
    bwmap_dropped: int = 0
    ploam_dropped: int = 0
    bip_error: bool = False


def delineate(data, failed, sfc, attributes, round_keys):
    """Delineate one FS frame.

    data is the FS frame as decoded, failed[i] tells whether data codeword i
    was uncorrectable. Codeword indices in the result are local to the frame.
    """
    result = Delineation()
    size = len(data)
    limit = size - TRAILER_BYTES

    def codeword(position):
        return position // DATA_BYTES

    def any_failed(first, last):
        return any(failed[codeword(first):codeword(last) + 1])

    result.bip_error = bip(data[:limit]) != int.from_bytes(data[limit:], "big")

    hlend, status = hec.decode(int.from_bytes(data[:4], "big"))
    if status == hec.UNCORRECTABLE:
        result.xgem_hec_errors += 1
        return result
    bwmap_length = hlend >> 8 & 0x7FF
    ploam_count = hlend & 0xFF

    # a BWmap is dropped whole when any codeword holding it failed
    position = HLEND_BYTES
    allocations = []
    for index in range(bwmap_length):
        end = position + ALLOCATION_BYTES
        if end > limit:
            return result
        allocations.append((int.from_bytes(data[position:end], "big"), int(index == 0)))
        position = end
    if allocations and any_failed(HLEND_BYTES, position - 1):
        result.bwmap_dropped += 1
    else:
        result.allocations += allocations

    for _ in range(ploam_count):
        end = position + PLOAM_BYTES
        if end > limit:
            return result
        if any_failed(position, end - 1):
            result.ploam_dropped += 1
        else:
            result.ploams.append(bytes(data[position:end]))
        position = end

    while limit - position >= HEADER_BYTES:
        header, status = hec.decode(int.from_bytes(data[position:position + 8], "big"))
        if status == hec.UNCORRECTABLE:
            result.xgem_hec_errors += 1
            break
        pli = header >> 37
        key_index = header >> 35 & 3
        port_id = header >> 19 & 0xFFFF
        last_fragment = header & 1
        payload_start = position + HEADER_BYTES
        end = payload_start + pad4(pli)

        # A frame that runs into the trailer is delivered up to it, in whole packet words,
        # then ended by a word of zeros with the error bit.
        cut = end > limit
        if cut:
            pli = limit - payload_start
            end = limit

        if pli == 0:
            position = end
            continue

        attribute = attributes.get(port_id, 0)
        if key_index == 3 or not attribute & 1:
            result.rejected += 1
            position = end
            continue

        payload = bytes(data[payload_start:payload_start + pli])
        if key_index:
            payload = aes.ctr_xor(round_keys[context(attribute, key_index)], sfc, payload_start // 4, payload)

        # touched codewords: from the one holding the header's first byte to the last payload byte
        failed_here = int(any_failed(position, payload_start + pli - 1))
        error = int(cut) | failed_here
        cut_bytes = pli % 8 if cut else 0
        if cut:
            payload = cut_payload(payload)
            pli = len(payload)
        firsts = [codeword(payload_start + 8 * i) for i in range((pli + 7) // 8)]
        lasts = [codeword(min(payload_start + 8 * i + 7, payload_start + pli - 1)) for i in range((pli + 7) // 8)]
        offsets = [(payload_start + 8 * i) % DATA_BYTES for i in range((pli + 7) // 8)]
        result.frames.append(Delivered(port_id, last_fragment, error, payload, firsts, lasts, offsets, cut_bytes,
                                       int(cut), failed_here))
        position = end

    return result


def cut_payload(payload):
    """The bytes before the trailer in whole packet words, the last one filled with zeros,
    then the added word of zeros."""
    return payload + bytes(-len(payload) % 8) + bytes(8)


def packet_words(frame, codeword_base):
    """The 112-bit expected packet words of one delivered frame."""
    words = []
    count = (len(frame.data) + 7) // 8
    for i in range(count):
        chunk = frame.data[8 * i:8 * i + 8]
        last = i == count - 1
        value = int.from_bytes(chunk + bytes(8 - len(chunk)), "big")
        value |= frame.port_id << 64
        if last:
            value |= (len(chunk) & 7) << 80
            value |= 1 << 83
            value |= frame.error << 84
            # an added word of zeros, and whether the frame's data is exact despite its error bit
            value |= frame.cut << 91
            value |= int(frame.cut and not frame.failed) << 92
        value |= frame.last_fragment << 85
        if frame.cut_bytes and i == count - 2:
            value |= frame.cut_bytes << 88
        value |= int(frame.last_byte_codewords[i] != frame.first_byte_codewords[i]) << 86
        value |= int(frame.first_byte_offsets[i] < 8) << 87
        value |= (codeword_base + frame.first_byte_codewords[i]) << 96
        words.append(value)
    return words
