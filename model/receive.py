"""The whole receive path: PMA words to packet words, BWmap beats and PLOAM words."""

from dataclasses import dataclass, field

from . import aes, fs, phy, rs


@dataclass
class Counters:
    cw_corrected: int = 0
    cw_uncorrectable: int = 0
    symbols_corrected: int = 0
    psbd_hec_errors: int = 0
    xgem_hec_errors: int = 0
    frames_rejected: int = 0
    bwmap_dropped: int = 0
    ploam_dropped: int = 0
    sync_losses: int = 0
    bip_errors: int = 0

    def add(self, other):
        for name in self.__dataclass_fields__:
            setattr(self, name, getattr(self, name) + getattr(other, name))


COUNTERS = 13


def counter_cycle(values, increments, clear_mask=0):
    """One core cycle of the thirteen counters (0x040 to 0x070 in address order). A counter
    whose COUNTER_CLEAR bit is one starts again from the increment of that cycle, so an event
    in the cycle of the clear is counted after it. Bits above 12 are ignored."""
    return [((0 if clear_mask >> n & 1 else value) + increment) & 0xFFFFFFFF
            for n, (value, increment) in enumerate(zip(values, increments))]


@dataclass
class Output:
    packets: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    bwmap: list = field(default_factory=list)
    ploam: list = field(default_factory=list)
    counters: Counters = field(default_factory=Counters)
    sync_starts: list = field(default_factory=list)
    frame_counters: list = field(default_factory=list)
    codeword_symbols: dict = field(default_factory=dict)


def codeword_index(frame_start_bit, codeword, codeword_ends):
    last_bit = frame_start_bit + 8 * (phy.PSBD_BYTES + (codeword + 1) * phy.CODEWORD_BYTES) - 1
    word = last_bit // 16
    if word not in codeword_ends:
        raise ValueError("framer found a codeword that the stream does not hold (PMA word {})".format(word))
    return codeword_ends[word]


def receive(words, frame_cw, attributes, keys, codeword_end_words):
    """keys maps a key context to its 16-byte key; attributes maps Port-ID to its 2-bit attribute."""
    round_keys = {ctx: aes.expand_key(key) for ctx, key in keys.items()}
    codeword_ends = {word: index for index, word in enumerate(codeword_end_words)}
    output = Output()
    counters = output.counters

    framing = phy.receive(words, frame_cw)
    counters.sync_losses = framing.sync_losses

    for frame in framing.frames:
        output.sync_starts.append(frame.start_bit)
        own = Counters(psbd_hec_errors=frame.psbd_hec_errors)
        base = codeword_index(frame.start_bit, 0, codeword_ends)
        for codeword in range(frame_cw):
            if codeword_index(frame.start_bit, codeword, codeword_ends) != base + codeword:
                raise ValueError("codeword numbering is not contiguous within a PHY frame")

        # RS decoding
        data = bytearray()
        failed = []
        for codeword, received in enumerate(frame.codewords):
            corrected, symbols, uncorrectable = rs.decode(received)
            data += corrected[:rs.K]
            failed.append(uncorrectable)
            output.codeword_symbols[base + codeword] = -1 if uncorrectable else symbols
            if uncorrectable:
                own.cw_uncorrectable += 1
            elif symbols:
                own.cw_corrected += 1
                own.symbols_corrected += symbols

        # delineation, filter, decryption
        result = fs.delineate(bytes(data), failed, frame.sfc, attributes, round_keys)
        own.xgem_hec_errors += result.xgem_hec_errors
        own.frames_rejected += result.rejected
        own.bwmap_dropped += result.bwmap_dropped
        own.ploam_dropped += result.ploam_dropped
        own.bip_errors += int(result.bip_error)
        output.frame_counters.append(own)
        counters.add(own)

        for delivered in result.frames:
            output.frames.append(delivered)
            output.packets += fs.packet_words(delivered, base)
        output.bwmap += [(allocation | (sof << 64)) for allocation, sof in result.allocations]
        for message in result.ploams:
            output.ploam += [int.from_bytes(message[4 * i:4 * i + 4], "big") for i in range(12)]

    # the framer also counts the PSBd of the frame at which sync is lost, which is not received
    counters.psbd_hec_errors = framing.psbd_hec_errors
    return output

