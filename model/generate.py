"""Writes the test cases of tests/cases/ from fixed seeds and checks them with the model."""

import os
import random
import sys
from dataclasses import dataclass, field

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    __package__ = "model"

from model import aes, fs, gf, hec, phy, receive, rs  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

ID_VALUE = 0x44535443
ADDR_ID = 0x000
ADDR_FRAME_CW = 0x008
ADDR_PORT_ID_INDEX = 0x100
ADDR_PORT_ID_ATTR = 0x104
ADDR_KEY_WORD0 = 0x200
ADDR_KEY_CONTEXT = 0x210


@dataclass
class PhyPlan:
    fs: fs.FsFrame
    delivered: bool = True
    errors: list = None
    psync: int = phy.PSYNC
    sfc_flips: int = 0
    pon_flips: int = 0


@dataclass
class Built:
    words: list
    codeword_ends: list
    frame_starts: list
    expected_frames: list = field(default_factory=list)
    packets: list = field(default_factory=list)
    bwmap: list = field(default_factory=list)
    ploam: list = field(default_factory=list)
    sources: list = field(default_factory=list)
    bwmaps: dict = field(default_factory=dict)
    ploams: dict = field(default_factory=dict)
    frames_dropped: int = 0
    frames_truncated: int = 0
    bwmaps_dropped: int = 0
    ploams_dropped: int = 0


def random_errors(rng, count, positions=None):
    """count symbol errors at distinct positions (of positions, default all 248)."""
    pool = list(range(rs.N)) if positions is None else list(positions)
    return {position: rng.randrange(1, 256) for position in rng.sample(pool, count)}


def failing_errors(rng, allowed, protected):
    """17 symbol errors at allowed byte positions. They are drawn again until the Chien
    search finds no root at a protected byte, because the decoder applies its corrections
    there even when the codeword fails, and the model keeps a failed codeword as received."""
    while True:
        errors = random_errors(rng, rs.T + 1, allowed)
        pattern = bytearray(rs.N)
        for position, value in errors.items():
            pattern[position] = value
        locator, _ = rs.berlekamp_massey(rs.syndromes(pattern))
        if len(locator) - 1 > rs.T:
            continue
        found = {rs.N - 1 - root for root in range(rs.N) if gf.poly_eval(locator, gf.power(-root)) == 0}
        if not found & set(protected):
            return errors


def flips(rng, count, width=64):
    value = 0
    for bit in rng.sample(range(width), count):
        value |= 1 << bit
    return value


class Case:
    def __init__(self, name, seed, frame_cw, idle_words=20, offset=5, tail_words=6):
        self.name = name
        self.rng = random.Random(seed)
        self.frame_cw = frame_cw
        self.idle_words = idle_words
        self.offset = offset
        self.tail_words = tail_words
        self.pon_id = self.rng.getrandbits(51)
        self.sfc0 = self.rng.getrandbits(40)
        self.attributes = {}
        self.keys = {}
        self.plans = []
        self.extra_info = []
        self.packet_word_per_codeword = False
        self.limits = None

    # set-up
    def port(self, port_id, attribute):
        self.attributes[port_id] = attribute
        return port_id

    def key(self, ctx):
        self.keys[ctx] = bytes(self.rng.getrandbits(8) for _ in range(16))

    def apb(self):
        operations = [(0, ADDR_ID, ID_VALUE), (1, ADDR_FRAME_CW, self.frame_cw), (0, ADDR_FRAME_CW, self.frame_cw)]
        for port_id, attribute in sorted(self.attributes.items()):
            operations.append((1, ADDR_PORT_ID_INDEX, port_id))
            operations.append((1, ADDR_PORT_ID_ATTR, attribute))
        for port_id, attribute in sorted(self.attributes.items())[:2]:
            operations.append((1, ADDR_PORT_ID_INDEX, port_id))
            operations.append((0, ADDR_PORT_ID_ATTR, attribute))
        for ctx, key in sorted(self.keys.items()):
            for i in range(4):
                operations.append((1, ADDR_KEY_WORD0 + 4 * i, int.from_bytes(key[4 * i:4 * i + 4], "big")))
            operations.append((1, ADDR_KEY_CONTEXT, ctx))
        return operations

    # traffic
    @property
    def fs_size(self):
        return fs.DATA_BYTES * self.frame_cw

    def position(self, frame):
        return frame.xgem_start() + sum(item.size for item in frame.xgem)

    def room(self, frame):
        return self.fs_size - fs.TRAILER_BYTES - self.position(frame)

    def payload(self, length):
        return bytes(self.rng.getrandbits(8) for _ in range(length))

    def fill(self, frame, chooser):
        """Append frames from chooser; the last one is sized to leave no idle space."""
        while True:
            item = chooser()
            room = self.room(frame)
            if item.size <= room:
                frame.xgem.append(item)
                continue
            if room >= fs.HEADER_BYTES + 4:
                while not item.payload:
                    item = chooser()
                item.payload = self.payload(room - fs.HEADER_BYTES)
                frame.xgem.append(item)
            return

    def pad_to(self, frame, target, port_id):
        """Append one frame so that the next header starts at target."""
        gap = target - self.position(frame)
        if gap < 0 or gap == 4:
            raise ValueError("cannot place a header at FS byte {}".format(target))
        if gap == fs.HEADER_BYTES:
            frame.xgem.append(fs.Xgem(port_id=0))
        elif gap:
            length = max(1, gap - fs.HEADER_BYTES - self.rng.randint(0, 3))
            frame.xgem.append(fs.Xgem(port_id, self.payload(length)))

    def add(self, plan):
        if plan.errors is None:
            plan.errors = [{} for _ in range(self.frame_cw)]
        self.plans.append(plan)
        return plan

    # stream
    def line_sfc(self, index):
        return (self.sfc0 + index) & phy.MASK51

    def line_pon_id(self, index):
        return self.pon_id

    def build(self):
        rng = self.rng
        round_keys = {ctx: aes.expand_key(key) for ctx, key in self.keys.items()}
        bits = [format(rng.getrandbits(16 * self.idle_words + self.offset), "0{}b".format(16 * self.idle_words + self.offset))]
        length = 16 * self.idle_words + self.offset
        codeword_ends = []
        frame_starts = []
        built = Built(words=[], codeword_ends=codeword_ends, frame_starts=frame_starts)

        for index, plan in enumerate(self.plans):
            sfc = self.line_sfc(index)
            data = fs.build(plan.fs, self.fs_size, sfc, self.attributes, round_keys)
            codewords = []
            received = bytearray()
            for c in range(self.frame_cw):
                block = data[c * fs.DATA_BYTES:(c + 1) * fs.DATA_BYTES]
                codeword = bytearray(rs.encode(block))
                for position, value in plan.errors[c].items():
                    codeword[position] ^= value
                codewords.append(bytes(codeword))
                received += codeword[:fs.DATA_BYTES] if len(plan.errors[c]) > rs.T else block
            line = phy.build_phy_frame(codewords, sfc, self.line_pon_id(index), plan.psync, plan.sfc_flips, plan.pon_flips)

            frame_starts.append(length // 16)
            for c in range(self.frame_cw):
                codeword_ends.append((length + 8 * (phy.PSBD_BYTES + (c + 1) * phy.CODEWORD_BYTES) - 1) // 16)
            bits.append(phy.to_bits(line))
            length += 8 * len(line)

            if plan.delivered:
                self.expect(built, plan, index, sfc, bytes(received))

        tail = (-length) % 16 + 16 * self.tail_words
        bits.append(format(rng.getrandbits(tail), "0{}b".format(tail)))
        built.words = phy.bits_to_words("".join(bits))
        return built

    def expect(self, built, plan, index, sfc, received):
        """Expected outputs of one PHY frame, from what was built."""
        failed = [len(errors) > rs.T for errors in plan.errors]
        base = index * self.frame_cw

        def touched(first, last):
            return any(failed[first // fs.DATA_BYTES:last // fs.DATA_BYTES + 1])

        position = fs.HLEND_BYTES
        built.bwmaps[index] = []
        built.ploams[index] = []
        beats = [allocation | (int(number == 0) << 64) for number, allocation in enumerate(plan.fs.bwmap)]
        position += fs.ALLOCATION_BYTES * len(beats)
        if beats and not touched(fs.HLEND_BYTES, position - 1):
            built.bwmap += beats
            built.bwmaps[index] = beats
        for message in plan.fs.ploams:
            if not touched(position, position + 47):
                words = [int.from_bytes(message[4 * i:4 * i + 4], "big") for i in range(12)]
                built.ploam += words
                built.ploams[index].append(words)
            position += fs.PLOAM_BYTES

        for item in plan.fs.xgem:
            if bin(item.header_flips).count("1") >= 3:
                break
            attribute = self.attributes.get(item.port_id, 0)
            if not item.payload or item.key_index == 3 or not attribute & 1:
                continue
            start = item.position + fs.HEADER_BYTES
            data = item.payload
            failed_here = touched(item.position, start + len(data) - 1)
            cut = item.pli > len(item.payload)
            error = int(failed_here or cut)
            if failed_here:
                errors = bytes(a ^ b for a, b in zip(received[start:start + len(data)], self._clear_line(plan, item, sfc)))
                data = bytes(a ^ b for a, b in zip(data, errors))
            cut_bytes = len(data) % 8 if cut else 0
            if cut:
                data = fs.cut_payload(data)
            firsts = [(start + 8 * i) // fs.DATA_BYTES for i in range((len(data) + 7) // 8)]
            lasts = [min(start + 8 * i + 7, start + len(data) - 1) // fs.DATA_BYTES for i in range((len(data) + 7) // 8)]
            offsets = [(start + 8 * i) % fs.DATA_BYTES for i in range((len(data) + 7) // 8)]
            delivered = fs.Delivered(item.port_id, item.last_fragment, error, data, firsts, lasts, offsets, cut_bytes,
                                     int(cut), int(failed_here))
            built.expected_frames.append(delivered)
            built.packets += fs.packet_words(delivered, base)
            built.sources.append((index, item, fs.packet_words(delivered, base)))

    def _clear_line(self, plan, item, sfc):
        """The payload bytes of item as sent on the line, before line errors."""
        attribute = self.attributes.get(item.port_id, 0)
        ctx = fs.context(attribute, item.key_index)
        if item.key_index in (1, 2) and ctx in self.keys:
            return aes.ctr_xor(aes.expand_key(self.keys[ctx]), sfc, (item.position + fs.HEADER_BYTES) // 4, item.payload)
        return item.payload


def check(case, built):
    if isinstance(case, DisturbedCase):
        return case.verify(built)
    output = receive.receive(built.words, case.frame_cw, case.attributes, case.keys, built.codeword_ends)
    problems = []
    delivered_starts = [built.frame_starts[i] for i, plan in enumerate(case.plans) if plan.delivered]
    if [start // 16 for start in output.sync_starts] != delivered_starts:
        problems.append("frames received in sync differ from the plan")
    if output.packets != built.packets:
        first = next((i for i, (a, b) in enumerate(zip(output.packets, built.packets)) if a != b), None)
        problems.append("packet words differ ({} received, {} built, first difference at {})".format(
            len(output.packets), len(built.packets), first))
    if output.bwmap != built.bwmap:
        problems.append("BWmap beats differ")
    if output.ploam != built.ploam:
        problems.append("PLOAM words differ")
    if case.packet_word_per_codeword:
        starts = {word >> 96 for word in built.packets}
        for index, plan in enumerate(case.plans):
            codewords = range(index * case.frame_cw, (index + 1) * case.frame_cw)
            if plan.delivered and not all(codeword in starts for codeword in codewords):
                problems.append("a codeword of PHY frame {} holds no first byte of a packet word".format(index))
    if problems:
        raise SystemExit("case {}: {}".format(case.name, "; ".join(problems)))
    return output


def counter_values(counters, built):
    """Expected counters 0x040 to 0x070, in address order."""
    return [
        counters.cw_corrected,
        counters.cw_uncorrectable,
        counters.symbols_corrected,
        counters.psbd_hec_errors,
        counters.xgem_hec_errors,
        built.frames_dropped,
        built.frames_truncated,
        counters.frames_rejected,
        counters.bwmap_dropped + built.bwmaps_dropped,
        counters.ploam_dropped + built.ploams_dropped,
        counters.sync_losses,
        counters.bip_errors,
        0,
    ]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("{:0{}x}\n".format(value, digits))


def write_case(case, built, output):
    folder = os.path.join(CASES_DIR, case.name)
    os.makedirs(folder, exist_ok=True)
    apb = case.apb()
    sync_start = next(built.frame_starts[i] for i, plan in enumerate(case.plans) if plan.delivered)
    info = [
        len(built.words),
        len(built.packets),
        len(built.bwmap),
        len(apb),
        case.frame_cw,
        len(built.expected_frames),
        len(built.codeword_ends),
        len(built.ploam),
        sync_start,
    ] + counter_values(output.counters, built) + [value(built) if callable(value) else value for value, _ in case.extra_info]

    write_hex(os.path.join(folder, "info.hex"), info, 8)
    write_hex(os.path.join(folder, "rx.hex"), built.words, 4)
    write_hex(os.path.join(folder, "apb.hex"), [(w << 44) | (a << 32) | d for w, a, d in apb], 12)
    write_hex(os.path.join(folder, "pkt.hex"), built.packets, 28)
    write_hex(os.path.join(folder, "bwm.hex"), built.bwmap, 17)
    write_hex(os.path.join(folder, "ploam.hex"), built.ploam, 8)
    write_hex(os.path.join(folder, "cw.hex"), built.codeword_ends, 8)
    return info


# cases

def case_workload():
    case = Case("workload", seed=101, frame_cw=6)
    rng = case.rng
    unicast = [case.port(0x0123, 1), case.port(0x8A5C, 1)]
    broadcast = [case.port(0xFFFE, 3), case.port(0x4001, 3)]
    rejected = [case.port(0x0124, 0), case.port(0x2222, 2)]
    for ctx in (1, 2, 5, 6):
        case.key(ctx)

    state = {"broadcast": False}

    def chooser():
        draw = rng.random()
        if draw < 0.06:
            return fs.Xgem(port_id=0)
        if rng.random() < 0.6:
            state["broadcast"] = not state["broadcast"]
        if draw < 0.10:
            port_id = rng.choice(rejected)
        else:
            port_id = rng.choice(broadcast if state["broadcast"] else unicast)
        size_draw = rng.random()
        if size_draw < 0.05:
            length = rng.randint(1, 7)
        elif size_draw < 0.83:
            length = rng.randint(8, 64)
        elif size_draw < 0.98:
            length = rng.randint(65, 256)
        else:
            length = rng.randint(257, 700)
        key_index = rng.choice((1, 2)) if rng.random() < 0.65 else 0
        return fs.Xgem(port_id, case.payload(length), key_index, int(rng.random() < 0.9), rng.getrandbits(18))

    for index in range(33):
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64) for _ in range(rng.randint(1, 4))])
        if index % 4 == 2:
            frame.ploams.append(case.payload(48))
        case.fill(frame, chooser)
        errors = [random_errors(rng, 16) for _ in range(case.frame_cw)]
        case.add(PhyPlan(frame, delivered=index > 0, errors=errors))
    return case


def case_decoder_rate():
    case = Case("decoder_rate", seed=202, frame_cw=12)
    case.packet_word_per_codeword = True
    rng = case.rng
    ports = [case.port(0x0200, 1), case.port(0x0201, 1), case.port(0xC000, 3)]

    def chooser():
        if rng.random() < 0.10:
            return fs.Xgem(port_id=0)
        length = rng.randint(8, 64) if rng.random() < 0.7 else rng.randint(65, 400)
        return fs.Xgem(rng.choice(ports), case.payload(length), 0, 1, 0)

    # from the second codeword on, a header fills the last 8 bytes of the codeword before,
    # so the codeword's first data byte starts a frame's payload
    for index in range(8):
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64) for _ in range(rng.randint(1, 2))])
        if index == 2:
            frame.ploams.append(case.payload(48))
        for codeword in range(1, case.frame_cw):
            target = codeword * fs.DATA_BYTES - fs.HEADER_BYTES
            while True:
                item = chooser()
                gap = target - case.position(frame) - item.size
                if gap not in (0, 8) and gap < 12:
                    break
                frame.xgem.append(item)
                if gap == 0:
                    break
            case.pad_to(frame, target, rng.choice(ports))
            frame.xgem.append(fs.Xgem(0x0200, case.payload(rng.randint(8, 64)), 0, 1, 0))
        case.fill(frame, chooser)
        errors = [random_errors(rng, 16) for _ in range(case.frame_cw)]
        case.add(PhyPlan(frame, delivered=index > 0, errors=errors))
    return case


def mixed_chooser(case, clear, unicast, broadcast, rejected, lengths=(8, 64)):
    rng = case.rng

    def chooser():
        draw = rng.random()
        if draw < 0.05:
            return fs.Xgem(port_id=0)
        if draw < 0.10:
            return fs.Xgem(rng.choice(rejected), case.payload(rng.randint(*lengths)), rng.choice((0, 1)))
        kind = rng.random()
        if kind < 0.4:
            port_id, key_index = rng.choice(clear), 0
        elif kind < 0.7:
            port_id, key_index = rng.choice(unicast), rng.choice((1, 2))
        else:
            port_id, key_index = rng.choice(broadcast), rng.choice((1, 2))
        length = rng.randint(*lengths) if rng.random() < 0.85 else rng.randint(lengths[1] + 1, 256)
        return fs.Xgem(port_id, case.payload(length), key_index, int(rng.random() < 0.9), rng.getrandbits(18))

    return chooser


def case_errors():
    case = Case("errors", seed=303, frame_cw=4)
    rng = case.rng
    clear = [case.port(0x0310, 1)]
    unicast = [case.port(0x0311, 1)]
    broadcast = [case.port(0xF310, 3)]
    rejected = [case.port(0x0312, 0)]
    for ctx in (1, 2, 5, 6):
        case.key(ctx)
    chooser = mixed_chooser(case, clear, unicast, broadcast, rejected)

    def normal(bwmap=2):
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64) for _ in range(bwmap)])
        return frame

    def light_errors():
        return [random_errors(rng, rng.randint(0, 16)) for _ in range(case.frame_cw)]

    # pre-sync and one clean frame
    for index in range(2):
        frame = normal()
        case.fill(frame, chooser)
        case.add(PhyPlan(frame, delivered=index > 0, errors=light_errors()))

    # uncorrectable first codeword holding an allocation, a PLOAM and a whole XGEM frame
    frame = fs.FsFrame(bwmap=[rng.getrandbits(64)], ploams=[case.payload(48)])
    victim = fs.Xgem(clear[0], case.payload(40))
    frame.xgem.append(victim)
    case.fill(frame, chooser)
    victim_start = frame.xgem_start() + fs.HEADER_BYTES
    allowed = list(range(4, frame.xgem_start())) + list(range(victim_start, victim_start + 40)) + list(range(216, 248))
    errors = light_errors()
    errors[0] = random_errors(rng, 17, allowed)
    case.add(PhyPlan(frame, errors=errors))

    # three bit errors in the SFC structure while in sync
    frame = normal()
    case.fill(frame, chooser)
    case.add(PhyPlan(frame, errors=light_errors(), sfc_flips=flips(rng, 3)))

    # corrected HEC errors: one bit in HLend, one and two bits in XGEM headers, and a key index 3 frame
    frame = normal()
    frame.hlend_flips = flips(rng, 1, 32)
    frame.xgem.append(fs.Xgem(clear[0], case.payload(24), header_flips=flips(rng, 1)))
    frame.xgem.append(fs.Xgem(unicast[0], case.payload(36), 1, header_flips=flips(rng, 2)))
    frame.xgem.append(fs.Xgem(clear[0], case.payload(20), 3))
    frame.xgem.append(fs.Xgem(broadcast[0], case.payload(52), 2, header_flips=flips(rng, 2)))
    case.fill(frame, chooser)
    case.add(PhyPlan(frame, errors=light_errors()))

    # three bit errors in one XGEM header: the rest of the FS frame is lost
    frame = normal()
    for _ in range(6):
        item = chooser()
        while not item.payload:
            item = chooser()
        frame.xgem.append(item)
    frame.xgem.append(fs.Xgem(clear[0], case.payload(32), header_flips=flips(rng, 3)))
    case.fill(frame, chooser)
    case.add(PhyPlan(frame, errors=light_errors()))

    # BIP error, then three bit errors in the PON-ID structure
    frame = normal()
    frame.bip_flips = 1 << rng.randrange(32)
    case.fill(frame, chooser)
    case.add(PhyPlan(frame, errors=light_errors()))

    frame = normal()
    case.fill(frame, chooser)
    case.add(PhyPlan(frame, errors=light_errors(), pon_flips=flips(rng, 3)))

    # two bit errors in the SFC structure, then a clean frame
    frame = normal()
    case.fill(frame, chooser)
    case.add(PhyPlan(frame, errors=light_errors(), sfc_flips=flips(rng, 2)))

    frame = normal()
    frame.ploams.append(case.payload(48))
    case.fill(frame, chooser)
    case.add(PhyPlan(frame, errors=light_errors()))

    # Frames 10 to 18 come from their own generator, so the frames before stay as they
    # were. In each, codeword 1, 2, 3, 0 in turn fails with a register length above t and
    # errors only on payload and parity bytes.
    original = case.rng
    case.rng = rng = random.Random(1313)
    short = mixed_chooser(case, clear, unicast, broadcast, rejected, lengths=(4, 40))
    for index in range(1, 10):
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64) for _ in range(rng.randint(1, 2))],
                           ploams=[case.payload(48)] if index in (2, 6) else [])
        case.fill(frame, short)
        errors = light_errors()
        codeword = index % case.frame_cw
        low = codeword * fs.DATA_BYTES
        headers, payload = xgem_positions(frame)
        allowed = [p - low for p in payload if low <= p < low + fs.DATA_BYTES] + list(range(fs.DATA_BYTES, rs.N))
        errors[codeword] = long_locator_errors(rng, allowed, [p - low for p in headers if low <= p < low + fs.DATA_BYTES])
        case.add(PhyPlan(frame, errors=errors))
    case.rng = original
    return case


def make_split_sync(seed, pon_id_seed=None):
    """Split headers and PSync errors in frames 0 to 9, then the superframe counter
    scenarios, drawn from seed, and the PON-ID scenarios, drawn from pon_id_seed."""
    case = DisturbedCase("split_sync", seed=404, frame_cw=4)
    rng = case.rng
    clear = [case.port(0x0400, 1)]
    unicast = [case.port(0x0401, 1)]
    broadcast = [case.port(0x8400, 3)]
    rejected = [case.port(0x0402, 2)]
    for ctx in (1, 2, 5, 6):
        case.key(ctx)
    chooser = mixed_chooser(case, clear, unicast, broadcast, rejected)

    def probe(kind):
        length = rng.randint(4, 60)
        if kind == "idle":
            return fs.Xgem(port_id=0)
        if kind == "rejected":
            return fs.Xgem(rejected[0], case.payload(length))
        if kind == "unicast":
            return fs.Xgem(unicast[0], case.payload(length), rng.choice((1, 2)))
        if kind == "broadcast":
            return fs.Xgem(broadcast[0], case.payload(length), rng.choice((1, 2)))
        return fs.Xgem(clear[0], case.payload(length))

    def headers_at(offsets, kinds, bwmap=1, ploams=0, first=1):
        """One header per codeword boundary from boundary first, at the given offsets from it."""
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64) for _ in range(bwmap)],
                           ploams=[case.payload(48) for _ in range(ploams)])
        for boundary, offset, kind in zip(range(first, case.frame_cw), offsets, kinds):
            case.pad_to(frame, fs.DATA_BYTES * boundary + offset, clear[0])
            frame.xgem.append(probe(kind))
        case.fill(frame, chooser)
        return frame

    # the BWmap of frame 4 crosses the first boundary and its fourth PLOAM the second
    frames = [
        headers_at((-4, -4, -4), ("clear", "unicast", "broadcast")),
        headers_at((-12, -8, -4), ("clear", "unicast", "broadcast")),
        headers_at((0, 4, -4), ("broadcast", "clear", "unicast")),
        headers_at((-4, -4, -4), ("idle", "rejected", "broadcast")),
        headers_at((-4,), ("unicast",), bwmap=30, ploams=4, first=3),
        headers_at((-8, -4, 0), ("unicast", "broadcast", "clear")),
        headers_at((-4, 4, -12), ("unicast", "broadcast", "clear")),
        headers_at((-4, -4, -4), ("broadcast", "unicast", "clear")),
        headers_at((4, -4, -8), ("broadcast", "unicast", "clear")),
        headers_at((-4, 0, -4), ("broadcast", "unicast", "clear")),
    ]

    # PSync errors: one bit in frame 2 and two in frame 9 are within the tolerance, three
    # bits in frames 5 and 6 are misses, so 5 is still in sync, 6 loses it, 7 is pre-sync
    # again.
    # The three-bit patterns put one or three errors in every aligned group of 2, 4 and
    # 8 bits of the first PSync word (bits 63 to 48) between them.
    psync_flips = {
        2: 1 << 57,
        5: (1 << 51) | (1 << 55) | (1 << 63),
        6: (1 << 48) | (1 << 49) | (1 << 58),
        9: (1 << 40) | (1 << 21),
    }
    for index, frame in enumerate(frames):
        plan = PhyPlan(frame, delivered=index not in (0, 6, 7), errors=[random_errors(rng, 16) for _ in range(case.frame_cw)])
        plan.psync = phy.PSYNC ^ psync_flips.get(index, 0)
        case.add(plan)
    case.extra_info.append((lambda built: built.frame_starts[6], "PMA word index of the PHY frame at which sync is lost"))
    case.extra_info.append((lambda built: built.frame_starts[8], "PMA word index of the PHY frame that is in sync again"))
    superframe_counter_scenarios(case, seed, clear, unicast, broadcast, rejected)
    if pon_id_seed is not None:
        pon_id_scenarios(case, pon_id_seed, clear, unicast, broadcast, rejected)
    return case


def case_split_sync():
    # The PON-ID scenarios get a search of their own, so the frames before them keep the
    # seed that was found without them.
    seed = searched(make_split_sync, 1411)
    pon_id_seed = searched(lambda draw: make_split_sync(seed, draw), 2525)
    return make_split_sync(seed, pon_id_seed)


CYCLES_FRAMING = 32
BURST_FRAMES = 10


def case_framing():
    case = Case("framing", seed=808, frame_cw=2)
    rng = case.rng
    clear = [case.port(0x0810, 1)]
    unicast = [case.port(0x0811, 1)]
    broadcast = [case.port(0x8810, 3)]
    rejected = [case.port(0x0812, 0)]
    for ctx in (1, 2, 5, 6):
        case.key(ctx)
    chooser = mixed_chooser(case, clear, unicast, broadcast, rejected)

    def two_bits(index, step):
        """Two errors among the 63 BCH bits [63:1] of a structure, at index and index + step."""
        return (1 << (1 + index % 63)) | (1 << (1 + (index + step) % 63))

    # Three-bit PSync errors: the first two put one or three errors in every aligned
    # group of 2, 4 and 8 bits of the first PSync word, the rest are random.
    triples = [
        (1 << 51) | (1 << 55) | (1 << 63),
        (1 << 48) | (1 << 49) | (1 << 58),
    ]

    # Every cycle acquires sync with two-bit errors in the SFC and PON-ID structures of
    # the pre-sync and the first sync frame, then loses it with two three-bit PSync
    # errors. Over the cycles every BCH bit of an SFC structure is in error twice.
    for cycle in range(CYCLES_FRAMING):
        for role in range(4):
            frame = fs.FsFrame(bwmap=[rng.getrandbits(64)])
            case.fill(frame, chooser)
            errors = [random_errors(rng, rng.randint(0, 16)) for _ in range(case.frame_cw)]
            plan = PhyPlan(frame, delivered=role in (1, 2), errors=errors)
            if role < 2:
                plan.sfc_flips = two_bits(2 * cycle + role, 21)
                plan.pon_flips = two_bits(2 * cycle + role + 5, 10)
            else:
                draw = 2 * cycle + role - 2
                plan.psync = phy.PSYNC ^ (triples[draw] if draw < len(triples) else flips(rng, 3))
            case.add(plan)

    # A last acquisition, then PHY frames of encrypted long frames. At the decoder
    # rate AES holds the Chien stage, so codewords wait in every buffer slot.
    def encrypted():
        return fs.Xgem(rng.choice(unicast + broadcast), case.payload(rng.randint(150, 400)), rng.choice((1, 2)))

    for role in range(BURST_FRAMES + 3):
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64)])
        case.fill(frame, encrypted if 2 <= role < BURST_FRAMES + 2 else chooser)
        errors = [random_errors(rng, rng.randint(0, 16)) for _ in range(case.frame_cw)]
        case.add(PhyPlan(frame, delivered=role > 0, errors=errors))

    case.extra_info.append((case.pon_id & 0xFFFFFFFF, "PON-ID [31:0]"))
    case.extra_info.append((case.pon_id >> 32, "PON-ID [50:32]"))
    return case


def case_backpressure():
    case = Case("backpressure", seed=505, frame_cw=48)
    rng = case.rng
    clear = case.port(0x0600, 1)
    unicast = case.port(0x0601, 1)
    broadcast = case.port(0xE600, 3)
    case.port(0x0602, 0)
    for ctx in (1, 2, 5, 6):
        case.key(ctx)

    def short():
        port_id, key_index = rng.choice(((clear, 0), (unicast, 1), (unicast, 2), (broadcast, 1), (broadcast, 2)))
        return fs.Xgem(port_id, case.payload(rng.randint(13, 16)), key_index)

    # pre-sync frame
    frame = fs.FsFrame(bwmap=[rng.getrandbits(64)])
    case.fill(frame, short)
    case.add(PhyPlan(frame, delivered=False, errors=[random_errors(rng, rng.randint(0, 16)) for _ in range(case.frame_cw)]))

    # short frames, then one right before a 9,000-byte frame that ends at the trailer
    frame = fs.FsFrame(bwmap=[rng.getrandbits(64)], ploams=[case.payload(48)])
    long_frame = fs.Xgem(unicast, case.payload(9000), 1)
    long_start = case.fs_size - fs.TRAILER_BYTES - long_frame.size
    while case.position(frame) < long_start:
        frame.xgem.append(short())
    if case.position(frame) != long_start:
        raise ValueError("short frames do not end at the long frame")
    frame.xgem.append(long_frame)
    if (long_start - 24) // fs.DATA_BYTES != long_start // fs.DATA_BYTES:
        raise ValueError("the long frame does not share a codeword with the short frame before it")
    case.add(PhyPlan(frame, errors=[random_errors(rng, rng.randint(0, 16)) for _ in range(case.frame_cw)]))

    short_count = len(frame.xgem) - 1

    # a 5,000-byte frame of 625 words, more than 512
    frame = fs.FsFrame(bwmap=[rng.getrandbits(64)])
    frame.xgem.append(fs.Xgem(unicast, case.payload(5000), 2))
    case.fill(frame, short)
    case.add(PhyPlan(frame, errors=[random_errors(rng, rng.randint(0, 16)) for _ in range(case.frame_cw)]))

    # Six PHY frames in which every other codeword ends one short frame and the codeword
    # between ends none, the rest being rejected frames, while pkt_ready is held low over
    # 276 codewords. Codewords 252 to 268 fail, with errors only in rejected payload and
    # parity, so the groups of frames that close there come long after the first frames
    # that still wait.
    hold_first = len(case.plans)
    rejected = 0x0602
    for index in range(6):
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64)])
        for k in range(0, case.frame_cw, 2):
            case.pad_to(frame, fs.DATA_BYTES * k + 24, rejected)
            frame.xgem.append(fs.Xgem(clear, case.payload(rng.randint(1, 8))))
        case.fill(frame, lambda: fs.Xgem(rejected, case.payload(rng.randint(40, 120))))
        errors = []
        for k in range(case.frame_cw):
            failed = 252 <= index * case.frame_cw + k <= 268
            errors.append(random_errors(rng, 17, range(56, rs.N)) if failed else random_errors(rng, rng.randint(0, 16)))
        case.add(PhyPlan(frame, errors=errors))

    case.extra_info.append((short_count, "index of the 9,000-byte frame among the expected frames"))
    case.extra_info.append((lambda built: first_word_of(built, short_count), "index in pkt.hex of the first word of the 9,000-byte frame"))
    case.extra_info.append((lambda built: built.frame_starts[hold_first], "PMA word index at which pkt_ready is held low"))
    case.extra_info.append((lambda built: built.codeword_ends[hold_first * case.frame_cw + 276], "PMA word index at which pkt_ready rises again"))
    return case


def first_word_of(built, frame_index):
    """Index in the packet words of the first word of expected frame frame_index."""
    return sum((len(frame.data) + 7) // 8 for frame in built.expected_frames[:frame_index])


RESETS_AFTER_CUT = 3


def case_resets():
    case = Case("resets", seed=606, frame_cw=5)
    rng = case.rng
    clear = [case.port(0x0700, 1), case.port(0x8700, 1)]
    unicast = [case.port(0x0701, 1)]
    broadcast = [case.port(0xF700, 3)]
    rejected = [case.port(0x0702, 0)]
    for ctx in (1, 2, 5, 6):
        case.key(ctx)
    chooser = mixed_chooser(case, clear, unicast, broadcast, rejected)

    for index in range(16):
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64) for _ in range(rng.randint(1, 3))])
        if index % 3 == 1:
            frame.ploams.append(case.payload(48))
        if index == 2:
            frame.xgem.append(fs.Xgem(unicast[0], case.payload(700), 1, last_fragment=0))
        if index == 3:
            frame.xgem.append(fs.Xgem(unicast[0], case.payload(800), 2, last_fragment=1))
        case.fill(frame, chooser)
        case.add(PhyPlan(frame, delivered=index > 0, errors=[random_errors(rng, rng.randint(0, 16)) for _ in range(case.frame_cw)]))

    # After the resets the bench writes CONTROL[0] low early in codeword 1 of each cut
    # frame. The framer ends that codeword, so the delineator is inside a BWmap, a PLOAM or
    # a frame's payload when the FS frame ends early. The first PLOAM spans codewords 1
    # and 2, so no message of its frame waits in the mailbox.
    def normal(bwmap=1, ploams=0):
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64) for _ in range(bwmap)],
                           ploams=[case.payload(48) for _ in range(ploams)])
        case.fill(frame, chooser)
        return frame

    cuts = []
    long_bwmap = fs.FsFrame(bwmap=[rng.getrandbits(64) for _ in range(80)])
    case.fill(long_bwmap, chooser)
    long_ploams = normal(52, 2)
    long_payload = fs.FsFrame(bwmap=[rng.getrandbits(64)])
    long_payload.xgem.append(fs.Xgem(unicast[0], case.payload(700), 1))
    case.fill(long_payload, chooser)
    for frame in (long_bwmap, long_ploams, long_payload):
        cuts.append(len(case.plans))
        for item in [frame] + [normal(rng.randint(1, 3), rng.randint(0, 1)) for _ in range(RESETS_AFTER_CUT)]:
            case.add(PhyPlan(item, errors=[random_errors(rng, rng.randint(0, 16)) for _ in range(case.frame_cw)]))

    def fragment(length):
        return lambda built: next(i for i, frame in enumerate(built.expected_frames) if len(frame.data) == length and frame.port_id == unicast[0])

    case.extra_info.append((fragment(700), "index of the 700-byte fragment (last fragment 0) among the expected frames"))
    case.extra_info.append((fragment(800), "index of the 800-byte fragment (last fragment 1) among the expected frames"))
    case.extra_info.append((len(case.plans), "number of PHY frames"))
    for index in range(len(case.plans)):
        case.extra_info.append((lambda built, index=index: built.frame_starts[index], "PMA word index of each PHY frame start"))
    for plan in cuts:
        case.extra_info.append((lambda built, plan=plan: built.codeword_ends[plan * case.frame_cw] + 20,
                                "PMA word index at which CONTROL[0] is written low"))
    return case


def case_contention():
    case = Case("contention", seed=707, frame_cw=4)
    rng = case.rng
    clear = [case.port(0x0500, 1), case.port(0x8500, 1)]
    unicast = [case.port(0x0501, 1)]
    broadcast = [case.port(0x0581, 3), case.port(0xFF7F, 3)]
    programmed_reject = case.port(0x0503, 2)
    never_enabled = [0x0502, 0x7FFF]
    spare_ports = [0x0504, 0x0505, 0x057F, 0x0580, 0x8501, 0xFF7E]
    spare_context = 6
    for ctx in (1, 2, 5):
        case.key(ctx)

    def chooser():
        draw = rng.random()
        length = rng.randint(8, 64) if rng.random() < 0.85 else rng.randint(65, 200)
        if draw < 0.05:
            return fs.Xgem(port_id=0)
        if draw < 0.20:
            return fs.Xgem(rng.choice(never_enabled + [programmed_reject]), case.payload(length), rng.choice((0, 1)))
        kind = rng.random()
        if kind < 0.4:
            return fs.Xgem(rng.choice(clear), case.payload(length))
        if kind < 0.7:
            return fs.Xgem(unicast[0], case.payload(length), rng.choice((1, 2)))
        return fs.Xgem(rng.choice(broadcast), case.payload(length), 1)

    ploam_counts = [2, 1, 2, 1, 2, 1, 2, 1, 1, 1]
    for index, count in enumerate(ploam_counts):
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64) for _ in range(rng.randint(1, 3))],
                           ploams=[case.payload(48) for _ in range(count)])
        case.fill(frame, chooser)
        case.add(PhyPlan(frame, delivered=index > 0, errors=[random_errors(rng, rng.randint(0, 16)) for _ in range(case.frame_cw)]))

    # Headers of 4-byte frames every 12 bytes, so a table write often has to wait for a
    # cycle without a lookup
    for _ in range(3):
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64)])
        case.fill(frame, lambda: fs.Xgem(rng.choice(clear + unicast), case.payload(4), 0))
        case.add(PhyPlan(frame, errors=[random_errors(rng, rng.randint(0, 16)) for _ in range(case.frame_cw)]))

    case.extra_info.append((spare_context, "a key context that the traffic never uses"))
    case.extra_info.append((len(spare_ports), "number of spare Port-IDs"))
    for port_id in spare_ports:
        case.extra_info.append((port_id, "spare Port-IDs, each in the attribute word of a Port-ID in use"))
    case.extra_info.append((len(never_enabled), "number of Port-IDs in the traffic that apb.hex never writes"))
    for port_id in never_enabled:
        case.extra_info.append((port_id, "Port-IDs in the traffic that apb.hex never writes"))
    return case


OVERFLOW_LONG_BYTES = 4400
# A frame of 510 words, which fits the FIFO only when the FIFO is empty
OVERFLOW_HELD_DROP_BYTES = 4080
OVERFLOW_HELD_DROP_HEADER_AT = 2 * fs.DATA_BYTES + 200
OVERFLOW_BWMAPS = (60, 50, 40, 18, 30)
OVERFLOW_PLOAMS = (5, 5, 5, 5, 0)
BWMAP_QUEUE_ENTRIES = 128
MAILBOX_SLOTS = 16


def case_overflow():
    case = Case("overflow", seed=909, frame_cw=24)
    rng = case.rng
    clear = [case.port(0x0900, 1)]
    unicast = [case.port(0x0901, 1)]
    broadcast = [case.port(0x8900, 3)]
    rejected = [case.port(0x0902, 0)]
    for ctx in (1, 2, 5, 6):
        case.key(ctx)
    chooser = mixed_chooser(case, clear, unicast, broadcast, rejected)

    def light_errors():
        return [random_errors(rng, rng.randint(0, 16)) for _ in range(case.frame_cw)]

    def fill_to(frame, target, pick):
        """Frames from pick, then one rejected frame, so that the next header starts at target."""
        while True:
            item = pick()
            if case.position(frame) + item.size + 12 > target:
                break
            frame.xgem.append(item)
        case.pad_to(frame, target, rejected[0])

    def quiet_end(frame, pick, codewords=2):
        """The last codewords carry only rejected frames, which never reach the output FIFO."""
        fill_to(frame, case.fs_size - codewords * fs.DATA_BYTES, pick)
        case.fill(frame, lambda: fs.Xgem(rejected[0], case.payload(rng.randint(40, 120))))

    # pre-sync, a PSync with three bits flipped that sends the framer back to hunt, pre-sync again
    for index in range(3):
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64) for _ in range(2)])
        case.fill(frame, chooser)
        plan = PhyPlan(frame, delivered=False, errors=light_errors())
        if index == 1:
            plan.psync = phy.PSYNC ^ flips(rng, 3)
        case.add(plan)

    # no BWmap, two PLOAMs; the output FIFO is empty when the next frame starts
    frame = fs.FsFrame(ploams=[case.payload(48) for _ in range(2)])
    quiet_end(frame, chooser)
    case.add(PhyPlan(frame, errors=light_errors()))

    # pkt_ready low over the whole frame: the long frame fills the FIFO and is truncated,
    # and the frames behind it are dropped; neither BWmap nor PLOAMs
    frame = fs.FsFrame()
    long_frame = fs.Xgem(unicast[0], case.payload(OVERFLOW_LONG_BYTES), 1)
    frame.xgem.append(long_frame)
    quiet_end(frame, chooser)
    case.add(PhyPlan(frame, errors=light_errors()))
    truncated_plan = len(case.plans) - 1

    # bwm_ready low and the mailbox left unread over these frames
    queue_first = len(case.plans)
    for allocations, ploams in zip(OVERFLOW_BWMAPS, OVERFLOW_PLOAMS):
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64) for _ in range(allocations)],
                           ploams=[case.payload(48) for _ in range(ploams)])
        case.fill(frame, chooser)
        case.add(PhyPlan(frame, errors=light_errors()))
    mailbox_last = queue_first + sum(1 for count in OVERFLOW_PLOAMS if count) - 1

    # Codeword 2 fails and holds only payload of one clear frame, so wrong corrections stay
    # there. A payload word of that frame spans codewords 2 and 3.
    frame = fs.FsFrame(bwmap=[rng.getrandbits(64)], ploams=[case.payload(48)])
    header_at = 300
    fill_to(frame, header_at, chooser)
    frame.xgem.append(fs.Xgem(clear[0], case.payload(500)))
    start = header_at + fs.HEADER_BYTES
    if (3 * fs.DATA_BYTES - start) % 8 == 0 or start + 500 < 3 * fs.DATA_BYTES:
        raise ValueError("no payload word of the frame spans codewords 2 and 3")
    case.fill(frame, chooser)
    errors = light_errors()
    errors[2] = random_errors(rng, 17)
    case.add(PhyPlan(frame, errors=errors))

    # Codeword 0 fails with the HLend kept clear of wrong corrections: a BWmap that goes on
    # into codeword 1, then a BWmap of one allocation and PLOAMs, the last going on into
    # codeword 1. Both BWmaps and every PLOAM are dropped.
    hlend = range(fs.HLEND_BYTES)
    frame = fs.FsFrame(bwmap=[rng.getrandbits(64) for _ in range(30)])
    case.fill(frame, chooser)
    errors = light_errors()
    errors[0] = failing_errors(rng, range(fs.HLEND_BYTES, rs.N), hlend)
    case.add(PhyPlan(frame, errors=errors))

    frame = fs.FsFrame(bwmap=[rng.getrandbits(64)], ploams=[case.payload(48) for _ in range(5)])
    case.fill(frame, chooser)
    errors = light_errors()
    errors[0] = failing_errors(rng, range(fs.HLEND_BYTES, rs.N), hlend)
    case.add(PhyPlan(frame, errors=errors))

    # Codeword 1 fails and holds the payload of one clear frame and the first half of the
    # next header, which is split 4 + 4 and kept clear of wrong corrections.
    frame = fs.FsFrame(bwmap=[rng.getrandbits(64)])
    split_at = 2 * fs.DATA_BYTES - 4
    fill_to(frame, 100, chooser)
    frame.xgem.append(fs.Xgem(clear[0], case.payload(split_at - case.position(frame) - fs.HEADER_BYTES)))
    frame.xgem.append(fs.Xgem(unicast[0], case.payload(40), 2))
    case.fill(frame, chooser)
    header_bytes = range(fs.DATA_BYTES - 4, fs.DATA_BYTES)
    errors = light_errors()
    errors[1] = failing_errors(rng, [p for p in range(rs.N) if p not in header_bytes], header_bytes)
    case.add(PhyPlan(frame, errors=errors))

    # ordinary traffic after the limits
    frame = fs.FsFrame(bwmap=[rng.getrandbits(64) for _ in range(2)], ploams=[case.payload(48)])
    case.fill(frame, chooser)
    case.add(PhyPlan(frame, errors=light_errors()))

    # Codeword 1 fails and holds only payload of a clear frame that ends in codeword 2, so
    # that frame's error is known before its last word is written. A clear frame of one word
    # follows it, then a rejected frame, then the header of a clear frame of 510 words, all
    # in codeword 2. The first frame's last word waits for the status of codeword 2, so the
    # one-word frame's three FIFO words wait behind it when the long header arrives, and the
    # long frame, which fits only the empty FIFO, is dropped.
    frame = fs.FsFrame(bwmap=[rng.getrandbits(64)])
    held_end = 2 * fs.DATA_BYTES + 40
    frame.xgem.append(fs.Xgem(clear[0], case.payload(held_end - case.position(frame) - fs.HEADER_BYTES)))
    frame.xgem.append(fs.Xgem(clear[0], case.payload(8)))
    case.pad_to(frame, OVERFLOW_HELD_DROP_HEADER_AT, rejected[0])
    held_drop = fs.Xgem(clear[0], case.payload(OVERFLOW_HELD_DROP_BYTES))
    frame.xgem.append(held_drop)
    if frame.xgem_start() + fs.HEADER_BYTES > fs.DATA_BYTES or OVERFLOW_HELD_DROP_HEADER_AT + fs.HEADER_BYTES > 3 * fs.DATA_BYTES:
        raise ValueError("the held frame does not cover codeword 1, or the long header leaves codeword 2")
    if (OVERFLOW_HELD_DROP_BYTES + 7) // 8 + 2 != 512:
        raise ValueError("the long frame does not take exactly the whole FIFO")
    case.fill(frame, chooser)
    errors = light_errors()
    errors[1] = random_errors(rng, 17)
    case.add(PhyPlan(frame, errors=errors))
    held_plan = len(case.plans) - 1

    def limits(built):
        """Apply the output FIFO, BWmap queue and mailbox sizes, which the model leaves out."""
        kept = []
        truncated = None
        held_dropped = 0
        for index, item, words in built.sources:
            if index == truncated_plan and item is long_frame:
                truncated = len(kept)
                built.frames_truncated += 1
            elif index == truncated_plan:
                built.frames_dropped += 1
                continue
            elif index == held_plan and item is held_drop:
                held_dropped += 1
                built.frames_dropped += 1
                continue
            kept.append((index, item, words))
        if truncated is None:
            raise ValueError("the long frame is not among the expected frames")
        if held_dropped != 1:
            raise ValueError("the frame behind the held last word is not among the expected frames")
        built.expected_frames = [frame for frame, source in zip(built.expected_frames, built.sources) if source in kept]
        built.sources = kept
        built.packets = [word for _, _, words in kept for word in words]

        used = 0
        for index in range(queue_first, queue_first + len(OVERFLOW_BWMAPS)):
            if used + len(built.bwmaps[index]) > BWMAP_QUEUE_ENTRIES:
                built.bwmaps[index] = []
                built.bwmaps_dropped += 1
            else:
                used += len(built.bwmaps[index])
        waiting = 0
        for index in range(queue_first, mailbox_last + 1):
            messages = []
            for message in built.ploams[index]:
                if waiting == MAILBOX_SLOTS:
                    built.ploams_dropped += 1
                else:
                    waiting += 1
                    messages.append(message)
            built.ploams[index] = messages
        built.bwmap = [beat for index in sorted(built.bwmaps) for beat in built.bwmaps[index]]
        built.ploam = [word for index in sorted(built.ploams) for message in built.ploams[index] for word in message]
        case.truncated_index = truncated

    case.limits = limits
    last = len(case.plans) - 1
    case.extra_info.append((lambda built: built.frame_starts[truncated_plan], "PMA word index at which pkt_ready is held low"))
    case.extra_info.append((lambda built: built.codeword_ends[(truncated_plan + 1) * case.frame_cw - 1], "PMA word index at which pkt_ready rises again"))
    case.extra_info.append((lambda built: case.truncated_index, "index of the truncated frame among the expected frames"))
    case.extra_info.append((lambda built: built.frame_starts[queue_first], "PMA word index at which bwm_ready is held low"))
    case.extra_info.append((lambda built: built.frame_starts[queue_first + len(OVERFLOW_BWMAPS)], "PMA word index at which bwm_ready rises again"))
    case.extra_info.append((lambda built: built.frame_starts[queue_first], "PMA word index from which the mailbox is not read"))
    case.extra_info.append((lambda built: built.frame_starts[mailbox_last + 1], "PMA word index from which the mailbox is read again"))
    # the tail holds the place of the next PSync, a first miss, at which the counter steps once more
    final_sfc = (case.sfc0 + last + 1) & phy.MASK51
    case.extra_info.append((final_sfc & 0xFFFFFFFF, "local superframe counter [31:0] at the end"))
    case.extra_info.append((final_sfc >> 32, "local superframe counter [50:32] at the end"))
    return case


def case_trailer():
    case = Case("trailer", seed=1111, frame_cw=4)
    rng = case.rng
    clear = [case.port(0x0B00, 1)]
    unicast = [case.port(0x0B01, 1)]
    broadcast = [case.port(0x8B00, 3)]
    rejected = [case.port(0x0B02, 0)]
    for ctx in (1, 2, 5, 6):
        case.key(ctx)
    chooser = mixed_chooser(case, clear, unicast, broadcast, rejected)
    limit = case.fs_size - fs.TRAILER_BYTES

    def fill_before(frame, target, pick, pad_port):
        """Frames from pick, then one on pad_port, so that the next header starts at target."""
        while True:
            item = pick()
            if case.position(frame) + item.size + 12 > target:
                break
            frame.xgem.append(item)
        case.pad_to(frame, target, pad_port)

    # Each frame in sync but the last ends with a frame whose PLI runs past the trailer,
    # cut there after whole words, of 16 to 400 bytes, clear or encrypted.
    for index in range(6):
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64) for _ in range(rng.randint(1, 3))])
        if 0 < index < 5:
            kept = 8 * rng.randint(2, 50)
            while case.position(frame) + 12 + fs.HEADER_BYTES + kept <= limit:
                item = chooser()
                if case.position(frame) + item.size + 12 + fs.HEADER_BYTES + kept > limit:
                    break
                frame.xgem.append(item)
            case.pad_to(frame, limit - fs.HEADER_BYTES - kept, rejected[0])
            port_id, key_index = ((clear[0], 0), (unicast[0], 1), (broadcast[0], 2), (unicast[0], 2))[index - 1]
            frame.xgem.append(fs.Xgem(port_id, case.payload(kept), key_index, declared=kept + rng.randint(1, 2000)))
        else:
            case.fill(frame, chooser)
        case.add(PhyPlan(frame, delivered=index > 0, errors=[random_errors(rng, rng.randint(0, 16)) for _ in range(case.frame_cw)]))

    # pkt_ready is held low from frame 6 on. Frames 6 to 9 carry no accepted frame but one
    # cut at the trailer after 8 to 20 words, so four cut frames wait in the output FIFO.
    # Frame 10 ends with a cut frame whose PLI is longer than the FIFO, which is dropped
    # because four wait. The first two codewords of frame 11 carry only rejected frames,
    # so the FIFO has drained when accepted frames arrive again.
    hold_first = len(case.plans)
    long_cut = None
    for index in range(6):
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64)])
        if index < 5:
            words = rng.randint(8, 20) if index < 4 else rng.randint(20, 40)
            declared = 8 * words + rng.randint(1, 2000) if index < 4 else rng.randint(4200, 9000)
            port_id, key_index = ((clear[0], 0), (unicast[0], 1), (broadcast[0], 2), (unicast[0], 2), (unicast[0], 1))[index]
            case.pad_to(frame, limit - fs.HEADER_BYTES - 8 * words, rejected[0])
            item = fs.Xgem(port_id, case.payload(8 * words), key_index, declared=declared)
            frame.xgem.append(item)
            if index == 4:
                long_cut = item
        else:
            case.pad_to(frame, 2 * fs.DATA_BYTES, rejected[0])
            case.fill(frame, chooser)
        case.add(PhyPlan(frame, errors=[random_errors(rng, rng.randint(0, 16)) for _ in range(case.frame_cw)]))
    long_plan = hold_first + 4

    # Cut inside a packet word: 316 bytes before the trailer with PLI 320, so the added word
    # would be the frame's last counted word, and 340 bytes with PLI 950.
    for kept, declared, port_id in ((316, 320, unicast[0]), (340, 950, broadcast[0])):
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64)])
        fill_before(frame, limit - fs.HEADER_BYTES - kept, chooser, rejected[0])
        frame.xgem.append(fs.Xgem(port_id, case.payload(kept), 2, declared=declared))
        case.add(PhyPlan(frame, errors=[random_errors(rng, rng.randint(0, 16)) for _ in range(case.frame_cw)]))

    # pkt_ready held low over eight FS frames, each ending with a frame of PLI 285 to 287
    # cut after 35 whole words, so the added word would again be the last counted word.
    # Four wait in the output FIFO, and the next four are dropped.
    second_hold = len(case.plans)
    cut_items = []
    kinds = ((clear[0], 0), (unicast[0], 1), (broadcast[0], 2), (unicast[0], 2))
    for index in range(8):
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64)])
        case.pad_to(frame, limit - fs.HEADER_BYTES - 280, rejected[0])
        port_id, key_index = kinds[index % 4]
        item = fs.Xgem(port_id, case.payload(280), key_index, declared=rng.randint(285, 287))
        frame.xgem.append(item)
        cut_items.append(item)
        case.add(PhyPlan(frame, errors=[random_errors(rng, rng.randint(0, 16)) for _ in range(case.frame_cw)]))
    frame = fs.FsFrame(bwmap=[rng.getrandbits(64)])
    case.pad_to(frame, 2 * fs.DATA_BYTES, rejected[0])
    case.fill(frame, chooser)
    case.add(PhyPlan(frame, errors=[random_errors(rng, rng.randint(0, 16)) for _ in range(case.frame_cw)]))
    release_plan = len(case.plans) - 1

    def limits(built):
        """Drop the long cut frame, which finds four cut frames waiting in the output FIFO,
        and the last four cut frames of the second hold."""
        dropped = [long_cut] + cut_items[4:]
        kept = [source for source in built.sources if not any(source[1] is item for item in dropped)]
        if len(kept) != len(built.sources) - len(dropped):
            raise ValueError("a dropped cut frame is not among the expected frames")
        built.frames_dropped += len(dropped)
        built.expected_frames = [frame for frame, source in zip(built.expected_frames, built.sources) if source in kept]
        built.sources = kept
        built.packets = [word for _, _, words in kept for word in words]

    case.limits = limits
    case.extra_info.append((lambda built: built.frame_starts[hold_first], "PMA word index at which pkt_ready is held low"))
    case.extra_info.append((lambda built: built.codeword_ends[(hold_first + 5) * case.frame_cw], "PMA word index at which pkt_ready rises again"))
    # after codeword 0, when the cut frame of frame 13 has left the FIFO
    case.extra_info.append((lambda built: built.codeword_ends[second_hold * case.frame_cw], "PMA word index at which pkt_ready is held low again"))
    case.extra_info.append((lambda built: built.codeword_ends[release_plan * case.frame_cw], "PMA word index at which pkt_ready rises again"))
    return case


COUNTER_ALL = (1 << receive.COUNTERS) - 1
CLEAR_FIRST = 0x1555
CLEAR_SECOND = 0xFFFFE000 | (COUNTER_ALL & ~CLEAR_FIRST)
CLEAR_MIDDLE = 0x0AAA
CLEAR_CORRECTED = 0x0005
COINCIDENT_CODEWORDS = (14, 18, 22)
COINCIDENT_SYMBOLS = (5, 9, 14)
GAP_FRAMES = 5


def case_counter_clear():
    case = Case("counter_clear", seed=1212, frame_cw=24)
    rng = case.rng
    clear = [case.port(0x0C00, 1)]
    unicast = [case.port(0x0C01, 1)]
    broadcast = [case.port(0x8C00, 3)]
    rejected = [case.port(0x0C02, 0)]
    for ctx in (1, 2, 5, 6):
        case.key(ctx)
    chooser = mixed_chooser(case, clear, unicast, broadcast, rejected)

    # Clear and rejected frames only, so that AES never holds the decoder and the counts
    # settle within a few hundred cycles of a PHY frame's end
    def plain():
        if rng.random() < 0.15:
            return fs.Xgem(rejected[0], case.payload(rng.randint(8, 64)), rng.choice((0, 1)))
        return fs.Xgem(clear[0], case.payload(rng.randint(8, 120)))

    def fill_to(frame, target, pick, pad_port):
        """Frames from pick, then one on pad_port, so that the next header starts at target."""
        while True:
            item = pick()
            if case.position(frame) + item.size + 12 > target:
                break
            frame.xgem.append(item)
        case.pad_to(frame, target, pad_port)

    def quiet_frame():
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64)])
        case.fill(frame, lambda: fs.Xgem(clear[0], case.payload(rng.randint(8, 120))))
        return case.add(PhyPlan(frame))

    def light_errors():
        return [random_errors(rng, rng.randint(0, 16)) for _ in range(case.frame_cw)]

    def event_frame(pick, **flips):
        """A failed first codeword that holds the BWmap, a PLOAM and a whole clear frame,
        corrected codewords, rejected frames, a BIP error and, in its last codeword, an
        XGEM header with three bit errors."""
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64)], ploams=[case.payload(48)])
        victim = fs.Xgem(clear[0], case.payload(40))
        frame.xgem.append(victim)
        frame.bip_flips = 1 << rng.randrange(32)
        header_at = (case.frame_cw - 1) * fs.DATA_BYTES + 40
        fill_to(frame, header_at, pick, clear[0])
        frame.xgem.append(fs.Xgem(clear[0], case.payload(32), header_flips=flips.pop("header", 0)))
        case.fill(frame, pick)
        victim_start = frame.xgem_start() + fs.HEADER_BYTES
        allowed = list(range(4, frame.xgem_start())) + list(range(victim_start, victim_start + 40)) + list(range(fs.DATA_BYTES, rs.N))
        errors = light_errors()
        errors[0] = failing_errors(rng, allowed, [p for p in range(fs.DATA_BYTES) if p not in allowed])
        return case.add(PhyPlan(frame, errors=errors, **flips))

    # Section 1 makes every counter count: a failed codeword, PSBd and XGEM header errors,
    # a BIP error, rejected frames, a long frame truncated behind pkt_ready held low with the
    # frames after it dropped, a sync loss, and codewords dropped under a burst of encrypted
    # frames at the decoder rate. The burst's counts depend on timing, so the bench only
    # requires them to be non-zero.
    frame = fs.FsFrame(bwmap=[rng.getrandbits(64)])
    case.fill(frame, chooser)
    case.add(PhyPlan(frame, delivered=False, errors=light_errors()))

    frame = fs.FsFrame()
    long_frame = fs.Xgem(clear[0], case.payload(OVERFLOW_LONG_BYTES))
    frame.xgem.append(long_frame)
    rejected_from = case.fs_size - 2 * fs.DATA_BYTES
    fill_to(frame, rejected_from, chooser, rejected[0])
    case.fill(frame, lambda: fs.Xgem(rejected[0], case.payload(rng.randint(40, 120))))
    case.add(PhyPlan(frame, errors=light_errors()))
    truncated_plan = len(case.plans) - 1
    event_frame(chooser, sfc_flips=flips(rng, 3), header=flips(rng, 3))

    for index in range(2):
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64)])
        case.fill(frame, chooser)
        case.add(PhyPlan(frame, delivered=index == 0, errors=light_errors(), psync=phy.PSYNC ^ flips(rng, 3)))
    frame = fs.FsFrame(bwmap=[rng.getrandbits(64)])
    case.fill(frame, chooser)
    case.add(PhyPlan(frame, delivered=False, errors=light_errors()))

    burst_first = len(case.plans)
    for _ in range(2):
        frame = fs.FsFrame()
        case.fill(frame, lambda: fs.Xgem(rng.choice(unicast + broadcast), case.payload(16 * rng.randint(10, 25)), rng.choice((1, 2))))
        case.add(PhyPlan(frame, errors=light_errors()))
    first_quiet = len(case.plans)
    for _ in range(3):
        quiet_frame()

    # section 2, then two quiet frames for the reads and a clear of the odd counters
    second = len(case.plans)
    event_frame(plain, sfc_flips=flips(rng, 3), header=flips(rng, 3))
    second_quiet = len(case.plans)
    for _ in range(2):
        quiet_frame()

    # section 3, then a quiet frame in which three codewords are corrected, each met by a clear
    third = len(case.plans)
    event_frame(plain, pon_flips=flips(rng, 3), header=flips(rng, 3))
    third_quiet = len(case.plans)
    frame = fs.FsFrame(bwmap=[rng.getrandbits(64)])
    case.fill(frame, lambda: fs.Xgem(clear[0], case.payload(rng.randint(8, 120))))
    errors = [{} for _ in range(case.frame_cw)]
    for codeword, count in zip(COINCIDENT_CODEWORDS, COINCIDENT_SYMBOLS):
        errors[codeword] = random_errors(rng, count)
    coincident_plan = len(case.plans)
    case.add(PhyPlan(frame, errors=errors))

    # sustained: every codeword corrected, rejected frames throughout, a clear of every counter
    sustained_plan = len(case.plans)
    frame = fs.FsFrame(bwmap=[rng.getrandbits(64)])
    case.fill(frame, plain)
    case.add(PhyPlan(frame, errors=[random_errors(rng, rng.randint(1, 16)) for _ in range(case.frame_cw)]))
    final_quiet = len(case.plans)
    quiet_frame()

    # Gap part: encrypted payload at the decoder rate, more than AES can take, so codewords
    # find no decoder buffer slot. Which ones depends on timing, and the model decodes them
    # all. A header in the last 8 bytes of every codeword but the last, then a 200-byte
    # payload, 16 symbol errors in every codeword.
    gap_first = len(case.plans)
    gap_ports = unicast + broadcast

    def encrypted(length):
        return fs.Xgem(rng.choice(gap_ports), case.payload(length), rng.choice((1, 2)))

    for _ in range(GAP_FRAMES):
        frame = fs.FsFrame()
        frame.xgem.append(encrypted(fs.DATA_BYTES - fs.HEADER_BYTES - frame.xgem_start() - fs.HEADER_BYTES))
        for codeword in range(1, case.frame_cw):
            case.pad_to(frame, codeword * fs.DATA_BYTES - fs.HEADER_BYTES, clear[0])
            frame.xgem.append(encrypted(200))
        case.fill(frame, lambda: encrypted(4))
        case.add(PhyPlan(frame, errors=[random_errors(rng, rs.T) for _ in range(case.frame_cw)]))

    def limits(built):
        """The output FIFO truncates the long frame and drops the frames after it in its PHY frame."""
        kept = []
        truncated = None
        for index, item, words in built.sources:
            if index == truncated_plan and item is long_frame:
                truncated = len(kept)
                built.frames_truncated += 1
            elif index == truncated_plan:
                built.frames_dropped += 1
                continue
            kept.append((index, item, words))
        if truncated is None:
            raise ValueError("the long frame is not among the expected frames")
        built.expected_frames = [frame for frame, source in zip(built.expected_frames, built.sources) if source in kept]
        built.sources = kept
        built.packets = [word for _, _, words in kept for word in words]
        case.truncated_index = truncated

    case.limits = limits

    # expected counters, from the model's own counts of each PHY frame and the clear rule
    def increments(plans):
        delivered = [index for index, plan in enumerate(case.plans) if plan.delivered]
        total = [0] * receive.COUNTERS
        for index in plans:
            own = case.output.frame_counters[delivered.index(index)]
            values = [own.cw_corrected, own.cw_uncorrectable, own.symbols_corrected, own.psbd_hec_errors,
                      own.xgem_hec_errors, 0, 0, own.frames_rejected, own.bwmap_dropped, own.ploam_dropped,
                      own.sync_losses, own.bip_errors, 0]
            total = receive.counter_cycle(total, values)
        return total

    def expected():
        """Counters at checkpoints 2 and 3 and after each clear of a corrected codeword."""
        zero = [0] * receive.COUNTERS
        at_second = increments(range(second, third))
        after_middle = receive.counter_cycle(at_second, zero, CLEAR_MIDDLE)
        at_third = receive.counter_cycle(after_middle, increments(range(third, coincident_plan)))
        values = at_third
        coincident = []
        for offset, codeword in zip((-1, 0, 1), COINCIDENT_CODEWORDS):
            symbols = case.output.codeword_symbols[coincident_plan * case.frame_cw + codeword]
            event = [1, 0, symbols] + [0] * (receive.COUNTERS - 3)
            if offset < 0:
                values = receive.counter_cycle(receive.counter_cycle(values, zero, CLEAR_CORRECTED), event)
            elif offset == 0:
                values = receive.counter_cycle(values, event, CLEAR_CORRECTED)
            else:
                values = receive.counter_cycle(receive.counter_cycle(values, event), zero, CLEAR_CORRECTED)
            coincident += [values[0], values[2]]
        return at_second, after_middle, at_third, coincident

    def word_of(plan, words=0):
        return lambda built: built.frame_starts[plan] + words

    info = case.extra_info
    info.append((lambda built: built.frame_starts[truncated_plan], "PMA word index at which pkt_ready is held low"))
    info.append((lambda built: built.codeword_ends[(truncated_plan + 1) * case.frame_cw - 1], "PMA word index at which pkt_ready rises again"))
    info.append((lambda built: case.truncated_index, "index of the truncated frame among the expected frames"))
    info.append((word_of(burst_first), "PMA word index of the first PHY frame of the encrypted burst"))
    info.append((word_of(first_quiet, -1), "PMA word index of the last word of the burst"))
    info.append((word_of(first_quiet, 1500), "PMA word index of checkpoint 1"))
    info.append((CLEAR_FIRST, "checkpoint 1: first COUNTER_CLEAR value"))
    info.append((CLEAR_SECOND, "checkpoint 1: second COUNTER_CLEAR value"))
    info.append((word_of(second_quiet, 300), "PMA word index of checkpoint 2"))
    for n in range(receive.COUNTERS):
        info.append((lambda built, n=n: expected()[0][n], "checkpoint 2: counters 0x040 to 0x070"))
    info.append((CLEAR_MIDDLE, "checkpoint 2: COUNTER_CLEAR value"))
    for n in range(receive.COUNTERS):
        info.append((lambda built, n=n: expected()[1][n], "checkpoint 2: counters after the clear"))
    info.append((word_of(third_quiet, 300), "PMA word index of checkpoint 3"))
    for n in range(receive.COUNTERS):
        info.append((lambda built, n=n: expected()[2][n], "checkpoint 3: counters 0x040 to 0x070"))
    info.append((CLEAR_CORRECTED, "COUNTER_CLEAR value that meets each corrected codeword"))
    for codeword in COINCIDENT_CODEWORDS:
        info.append((coincident_plan * case.frame_cw + codeword, "codewords corrected in the quiet frame"))
    for n in range(6):
        info.append((lambda built, n=n: expected()[3][n], "CW_CORRECTED and SYMBOLS_CORRECTED after each, clear one cycle before, in and after the count"))
    info.append((word_of(sustained_plan, 1500), "PMA word index of the clear during sustained traffic"))
    info.append((COUNTER_ALL, "COUNTER_CLEAR value during sustained traffic"))
    info.append((sustained_plan * case.frame_cw, "first codeword of the sustained PHY frame"))
    info.append((case.frame_cw, "codewords in the sustained PHY frame"))
    info.append((lambda built: increments([sustained_plan])[7], "frames rejected in the sustained PHY frame"))
    info.append((word_of(final_quiet, 300), "PMA word index of the check after the sustained clear"))
    for codeword in range(case.frame_cw):
        info.append((lambda built, codeword=codeword: case.output.codeword_symbols[sustained_plan * case.frame_cw + codeword],
                     "symbols corrected in each codeword of the sustained PHY frame"))
    info.append((word_of(gap_first), "PMA word index of the first PHY frame of the gap part"))
    info.append((GAP_FRAMES * case.frame_cw, "codewords in the gap part"))
    return case


CASES = {
    "workload": case_workload,
    "decoder_rate": case_decoder_rate,
    "errors": case_errors,
    "split_sync": case_split_sync,
    "backpressure": case_backpressure,
    "resets": case_resets,
    "contention": case_contention,
    "framing": case_framing,
    "overflow": case_overflow,
    "trailer": case_trailer,
    "counter_clear": case_counter_clear,
}


# Superframe counter checked in sync, failed locators longer than t, and key expansions
# under the shortest encrypted frames

class Unsuitable(Exception):
    """The drawn stream does not give the planned outcome, so the next seed is tried."""


def syndromes_of(errors):
    """Syndromes of an error pattern given as {position: value}, byte 0 being x^247."""
    result = []
    for j in range(rs.PARITY):
        value = 0
        for position, error in errors.items():
            value ^= gf.mul(error, gf.power(j * (rs.N - 1 - position)))
        result.append(value)
    return result


def chien_roots(received):
    """Byte positions at which the Chien search finds a root of the codeword's locator."""
    syndrome = rs.syndromes(received)
    if not any(syndrome):
        return set()
    locator, _ = rs.berlekamp_massey(syndrome)
    return {rs.N - 1 - root for root in range(rs.N) if gf.poly_eval(locator, gf.power(-root)) == 0}


class DisturbedCase(Case):
    """A case with PHY frames that the framer receives in sync with a wrong superframe
    counter or PON-ID, or that an rx reset cuts short. Only the model can say what comes
    out of them, so its outputs are the expected files, and every other PHY frame must
    still come out of it as built."""

    def __init__(self, name, seed, frame_cw, **options):
        super().__init__(name, seed, frame_cw, **options)
        self.jumps = {}
        self.disturbed = set()
        self.garbled = set()
        self.slip = None
        self.pon_id_changes = {}

    def line_sfc(self, index):
        jump = sum(value for plan, value in self.jumps.items() if plan <= index)
        return (self.sfc0 + index + jump) & phy.MASK51

    def line_pon_id(self, index):
        changes = [plan for plan in self.pon_id_changes if plan <= index]
        return self.pon_id_changes[max(changes)] if changes else self.pon_id

    @property
    def frame_words(self):
        return (phy.PSBD_BYTES + self.frame_cw * phy.CODEWORD_BYTES) // 2

    def frame_start(self, index):
        """PMA word that holds the first PSync bit of PHY frame index."""
        return self.idle_words + index * self.frame_words

    def seen(self, built):
        """The PMA words and codeword ends as the framer sees them, without the words
        that the rx reset loses (slip = first word, count)."""
        if self.slip is None:
            return built.words, built.codeword_ends
        first, count = self.slip
        words = built.words[:first] + built.words[first + count:]
        ends = [end for end in built.codeword_ends if end < first]
        ends += [end - count for end in built.codeword_ends if end >= first + count]
        return words, ends

    def verify(self, built):
        words, ends = self.seen(built)
        moved = len(built.codeword_ends) - len(ends)
        first_moved = sum(1 for end in built.codeword_ends if self.slip and end < self.slip[0])
        output = receive.receive(words, self.frame_cw, self.attributes, self.keys, ends)

        # codeword indices and frame starts of the stream as sent
        if self.slip:
            output.packets = [word + (moved << 96) if word >> 96 >= first_moved else word for word in output.packets]
        starts = []
        for bit in output.sync_starts:
            word = bit // 16
            starts.append(word + self.slip[1] if self.slip and word >= self.slip[0] else word)

        problems = []
        plan_at = {start: index for index, start in enumerate(built.frame_starts)}
        planned = [index for index, plan in enumerate(self.plans) if plan.delivered or index in self.disturbed]
        if [plan_at.get(start, -1) for start in starts] != planned:
            problems.append("PHY frames received in sync {} differ from the plan {}".format(
                [plan_at.get(start, -1) for start in starts], planned))

        def plan_of(word):
            return (word >> 96 & 0xFFFF) // self.frame_cw

        undisturbed = [word for word in output.packets if self.plans[plan_of(word)].delivered]
        if undisturbed != built.packets:
            problems.append("packet words of undisturbed PHY frames differ")
        if any(plan_of(word) in self.garbled for word in output.packets):
            problems.append("a PHY frame received with a wrong descrambler seed delivers a frame")

        # BWmaps and PLOAMs of the frames cut short lie before the cut
        bwmap = []
        ploam = []
        for index, plan in enumerate(self.plans):
            if plan.delivered:
                bwmap += built.bwmaps[index]
                ploam += [word for message in built.ploams[index] for word in message]
            elif index in self.disturbed and index not in self.garbled:
                bwmap += [allocation | (int(number == 0) << 64) for number, allocation in enumerate(plan.fs.bwmap)]
                ploam += [int.from_bytes(message[4 * i:4 * i + 4], "big") for message in plan.fs.ploams for i in range(12)]
        if output.bwmap != bwmap:
            problems.append("BWmap beats differ")
        if output.ploam != ploam:
            problems.append("PLOAM words differ")
        if problems:
            raise SystemExit("case {}: {}".format(self.name, "; ".join(problems)))

        # A PHY frame descrambled with a wrong seed must fail in every codeword, and its
        # HLend must be uncorrectable with no Chien root on it, because the decoder may
        # write corrections where the locator has roots. The delineator then ends the FS
        # frame at the HLend in the design as in the model.
        for frame in phy.receive(words, self.frame_cw).frames:
            word = frame.start_bit // 16
            index = plan_at.get(word + self.slip[1] if self.slip and word >= self.slip[0] else word, -1)
            if index not in self.garbled:
                continue
            if not all(rs.decode(codeword)[2] for codeword in frame.codewords):
                raise Unsuitable("a codeword of a garbled frame decodes")
            if hec.decode(int.from_bytes(frame.codewords[0][:fs.HLEND_BYTES], "big"))[1] != hec.UNCORRECTABLE:
                raise Unsuitable("the HLend of a garbled frame is correctable")
            if chien_roots(frame.codewords[0]) & set(range(fs.HLEND_BYTES)):
                raise Unsuitable("the locator of a garbled frame has a root in its HLend")

        built.packets = output.packets
        built.bwmap = output.bwmap
        built.ploam = output.ploam
        built.expected_frames = output.frames
        return output


def searched(make, seed, attempts=64):
    """The first seed from seed on whose stream gives the planned outcome."""
    for attempt in range(attempts):
        case = make(seed + attempt)
        try:
            case.verify(case.build())
        except Unsuitable:
            continue
        return seed + attempt
    raise SystemExit("no seed from {} on gives the planned outcome".format(seed))


def miscorrected_sfc(rng, sfc):
    """Four bit errors in the SFC structure that the HEC takes for another correctable SFC."""
    structure = hec.encode(sfc)
    while True:
        pattern = flips(rng, 4)
        value, status = hec.decode(structure ^ pattern)
        if status == hec.CORRECTED and value != sfc:
            return pattern


# A PON-ID that differs in k of bits [6:0] puts k bit errors in the HLend of a frame
# descrambled with it, and the garbled frames need an uncorrectable HLend, so every
# wrong PON-ID changes at least three of those bits.
PON_ID_SEED_BITS = 3


def seed_bits_changed(pon_id, other):
    return bin((pon_id ^ other) & 0x7F).count("1")


def miscorrected_pon_id(rng, pon_id):
    """Four bit errors in the PON-ID structure that the HEC takes for another correctable
    PON-ID, one that changes at least three of the bits [6:0] that seed the descrambler."""
    structure = hec.encode(pon_id)
    while True:
        pattern = flips(rng, 4)
        value, status = hec.decode(structure ^ pattern)
        if status == hec.CORRECTED and seed_bits_changed(value, pon_id) >= PON_ID_SEED_BITS:
            return pattern


# An rx reset loses the words of its pulse, those still in the rx FIFO when it falls and
# those of its release, a few more than its rx_clk cycles with the phase of the clocks.
# With the bench's placement (the pulse falls after the sampling of the third word past
# the model's first lost word) RX_SLIP_CYCLES cycles lose one PHY frame at FRAME_CW 4.
RX_SLIP_CYCLES = 501
RX_SLIP_HELD = 3


def superframe_counter_scenarios(case, seed, clear, unicast, broadcast, rejected):
    """Three scenarios after the frames so far, each from sync with traffic flowing, drawn
    from their own generator so the frames before stay as they were. With n the first
    new frame:

    - The OLT's superframe counter jumps at n + 2 while its frame timing stays. Frame n + 2
      is received with the local counter (a first disagreeing SFC), n + 3 is lost at the
      second, n + 4 is pre-sync, and traffic resumes at n + 5.
    - Frames n + 7 and n + 8 miss their PSync by three bits, so sync is lost at n + 8, and
      n + 9 is pre-sync. The SFC structure of n + 10, which confirms sync, has four bit
      errors that decode as another SFC. Frames n + 10 and n + 11 are received with that
      counter, n + 12 is lost at the second disagreeing SFC, n + 13 is pre-sync, and
      traffic resumes at n + 14.
    - rx_rst_n falls in codeword 1 of n + 16, inside the payload of a frame that runs to the
      FS trailer, and the words lost make exactly one PHY frame. The rest of n + 16 is taken
      from n + 17, so its later codewords fail, and every later PSync is where the framer
      expects it. Frame n + 18 is received with a counter one behind, n + 19 is lost at the
      second disagreeing SFC, n + 20 is pre-sync, and traffic resumes at n + 21."""
    original = case.rng
    case.rng = rng = random.Random(seed)
    chooser = mixed_chooser(case, clear, unicast, broadcast, rejected)

    def add(delivered=True, ploams=0, **options):
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64) for _ in range(rng.randint(1, 2))],
                           ploams=[case.payload(48) for _ in range(ploams)])
        case.fill(frame, chooser)
        errors = [random_errors(rng, rng.randint(0, 16)) for _ in range(case.frame_cw)]
        return case.add(PhyPlan(frame, delivered=delivered, errors=errors, **options))

    def here():
        return len(case.plans)

    # superframe counter jump
    add(ploams=1)
    add()
    case.jumps[here()] = rng.randint(2, 1 << 40)
    case.disturbed.add(here())
    case.garbled.add(here())
    add(delivered=False)
    add(delivered=False)
    add(delivered=False)
    add()
    add(ploams=1)

    # two missed PSyncs, then a miscorrected SFC confirms sync
    add(psync=phy.PSYNC ^ flips(rng, 3))
    add(delivered=False, psync=phy.PSYNC ^ flips(rng, 3))
    add(delivered=False)
    case.disturbed |= {here(), here() + 1}
    case.garbled |= {here(), here() + 1}
    add(delivered=False, sfc_flips=miscorrected_sfc(rng, case.line_sfc(here())))
    add(delivered=False)
    add(delivered=False)
    add(delivered=False)
    add(ploams=1)
    add()

    # rx reset that loses one PHY frame: short frames, then one whose payload runs from
    # codeword 0 to the trailer
    index = here()
    frame = fs.FsFrame(bwmap=[rng.getrandbits(64)])
    for _ in range(rng.randint(3, 6)):
        frame.xgem.append(fs.Xgem(unicast[0], case.payload(rng.randint(4, 16)), rng.choice((0, 1))))
    frame.xgem.append(fs.Xgem(unicast[0], case.payload(case.room(frame) - fs.HEADER_BYTES), 1))
    case.add(PhyPlan(frame, delivered=False, errors=[random_errors(rng, rng.randint(0, 16)) for _ in range(case.frame_cw)]))
    case.disturbed.add(index)
    first = case.frame_start(index) + phy.PSBD_BYTES // 2 + phy.CODEWORD_BYTES // 2 + 60
    case.slip = (first, case.frame_words)
    add(delivered=False)
    case.disturbed.add(here())
    case.garbled.add(here())
    add(delivered=False)
    add(delivered=False)
    add(delivered=False)
    add(ploams=1)
    add()
    case.extra_info.append((first + RX_SLIP_HELD - 1, "PMA word after whose sampling rx_rst_n falls"))
    case.extra_info.append((RX_SLIP_CYCLES, "rx_clk cycles that rx_rst_n is held low"))
    case.rng = original


def pon_id_scenarios(case, seed, clear, unicast, broadcast, rejected):
    """Two scenarios after the superframe counter ones, each from sync with traffic flowing,
    drawn from their own generator so the frames before stay as they were. With n the first
    new frame:

    - Frames n + 1 and n + 2 miss their PSync by three bits, so sync is lost at n + 2, and
      n + 3 is pre-sync. The PON-ID structure of n + 4, which confirms sync, has four bit
      errors that decode as another PON-ID, so the descrambler seed is wrong. Frames n + 4
      and n + 5 are received with that PON-ID and deliver nothing, n + 6 is lost at the
      second disagreeing PON-ID, n + 7 is pre-sync, and traffic resumes at n + 8.
    - The OLT changes its PON-ID at n + 10 and scrambles with the new one. Frame n + 10 is
      received with the stored PON-ID and delivers nothing, n + 11 is lost at the second
      disagreeing PON-ID, n + 12 is pre-sync, and traffic resumes at n + 13 with the new
      PON-ID, which the framer holds at the end."""
    original = case.rng
    case.rng = rng = random.Random(seed)
    chooser = mixed_chooser(case, clear, unicast, broadcast, rejected)

    def add(delivered=True, ploams=0, **options):
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64) for _ in range(rng.randint(1, 2))],
                           ploams=[case.payload(48) for _ in range(ploams)])
        case.fill(frame, chooser)
        errors = [random_errors(rng, rng.randint(0, 16)) for _ in range(case.frame_cw)]
        return case.add(PhyPlan(frame, delivered=delivered, errors=errors, **options))

    def here():
        return len(case.plans)

    # two missed PSyncs, then a miscorrected PON-ID confirms sync
    add(ploams=1)
    add(psync=phy.PSYNC ^ flips(rng, 3))
    add(delivered=False, psync=phy.PSYNC ^ flips(rng, 3))
    add(delivered=False)
    confirming = here()
    line_pon_id = case.line_pon_id(confirming)
    pon_flips = miscorrected_pon_id(rng, line_pon_id)
    wrong_pon_id, _ = hec.decode(hec.encode(line_pon_id) ^ pon_flips)
    case.disturbed |= {confirming, confirming + 1}
    case.garbled |= {confirming, confirming + 1}
    add(delivered=False, pon_flips=pon_flips)
    add(delivered=False)
    add(delivered=False)
    add(delivered=False)
    add(ploams=1)
    add()

    # the OLT's PON-ID changes in sync
    change = here()
    new_pon_id = rng.getrandbits(51)
    while seed_bits_changed(new_pon_id, line_pon_id) < PON_ID_SEED_BITS:
        new_pon_id = rng.getrandbits(51)
    case.pon_id_changes[change] = new_pon_id
    case.disturbed.add(change)
    case.garbled.add(change)
    add(delivered=False)
    add(delivered=False)
    add(delivered=False)
    add()
    add(ploams=1)

    case.extra_info.append((lambda built: built.frame_starts[confirming], "PMA word index of the PHY frame that confirms sync with a miscorrected PON-ID"))
    case.extra_info.append((wrong_pon_id & 0xFFFFFFFF, "miscorrected PON-ID [31:0]"))
    case.extra_info.append((wrong_pon_id >> 32, "miscorrected PON-ID [50:32]"))
    case.extra_info.append((lambda built: built.frame_starts[change], "PMA word index of the first PHY frame with the new PON-ID"))
    case.extra_info.append((new_pon_id & 0xFFFFFFFF, "new PON-ID [31:0]"))
    case.extra_info.append((new_pon_id >> 32, "new PON-ID [50:32]"))
    case.rng = original


def long_locator_errors(rng, allowed, headers):
    """33 to 72 symbol errors at allowed positions, drawn again until the Berlekamp-Massey
    register length exceeds t and the locator's coefficients 0 to t have a root at a
    header byte. A decoder that keeps only those coefficients and corrects before it
    knows of the failure then writes into that header."""
    while True:
        errors = random_errors(rng, rng.randint(33, 72), allowed)
        locator, length = rs.berlekamp_massey(syndromes_of(errors))
        if length <= rs.T:
            continue
        kept = locator[:rs.T + 1]
        if any(gf.poly_eval(kept, gf.power(rs.N - 1 - position)) == 0 for position in headers):
            return errors


def xgem_positions(frame):
    """FS frame bytes of XGEM headers and of XGEM payload, pad bytes left out."""
    headers = []
    payload = []
    position = frame.xgem_start()
    for item in frame.xgem:
        start = position + fs.HEADER_BYTES
        headers += range(position, start)
        payload += range(start, start + len(item.payload))
        position += item.size
    return headers, payload


KEY_CHURN_FRAMES = 8
KEY_CHURN_CONTEXTS = (0, 7)


def case_key_churn():
    """Only the shortest encrypted frames (PLI 1 to 4, key index 1 or 2), so AES needs a
    block about every 11.8 core cycles at line rate, while the bench writes KEY_CONTEXT
    for the unused contexts back to back."""
    case = Case("key_churn", seed=1616, frame_cw=30)
    rng = case.rng
    ports = [case.port(0x1601, 1), case.port(0x9601, 3)]
    for ctx in (1, 2, 5, 6):
        case.key(ctx)

    def shortest():
        return fs.Xgem(rng.choice(ports), case.payload(rng.randint(1, 4)), rng.choice((1, 2)))

    for index in range(KEY_CHURN_FRAMES):
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64)])
        while case.room(frame) >= fs.HEADER_BYTES + 4:
            frame.xgem.append(shortest())
        errors = [random_errors(rng, rng.randint(0, 16)) for _ in range(case.frame_cw)]
        case.add(PhyPlan(frame, delivered=index > 0, errors=errors))
    for ctx in KEY_CHURN_CONTEXTS:
        case.extra_info.append((ctx, "key context that the bench writes back to back"))
    return case


CASES.update({
    "key_churn": case_key_churn,
})


def main(argv):
    global CASES_DIR
    names = argv[1:]
    if names[:1] == ["--out"]:
        CASES_DIR = names[1]
        names = names[2:]
    names = names or list(CASES)
    for name in names:
        case = CASES[name]()
        built = case.build()
        output = check(case, built)
        case.output = output
        if case.limits:
            case.limits(built)
        info = write_case(case, built, output)
        print("{:14s} {:6d} PMA words {:6d} packet words {:5d} frames {:4d} codewords {:3d} BWmap {:3d} PLOAM words".format(
            name, info[0], info[1], info[5], info[6], info[2], info[7]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
