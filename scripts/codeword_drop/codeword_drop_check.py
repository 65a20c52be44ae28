#!/usr/bin/env python3
"""Packet trace of one run against the model's frames; exits 1 on wrong data without pkt_error."""

import json
import sys


def read_expected(path):
    frames = []
    current = []
    with open(path) as handle:
        for line in handle:
            value = int(line, 16)
            current.append(value)
            if (value >> 83) & 1:
                frames.append(current)
                current = []
    return frames


def read_trace(path):
    packets, drops, kept, statuses = [], [], [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "P":
                packets.append({
                    "cycle": int(fields[1]),
                    "data": int(fields[2], 16),
                    "port_id": int(fields[3], 16),
                    "eof": int(fields[4]),
                    "bytes": int(fields[5]),
                    "error": int(fields[6]),
                    "last_fragment": int(fields[7]),
                })
            elif fields[0] == "D":
                drops.append((int(fields[1]), int(fields[2])))
            elif fields[0] == "C":
                kept.append((int(fields[1]), int(fields[2])))
            elif fields[0] == "S":
                statuses.append(int(fields[3]))
    frames, current = [], []
    for word in packets:
        current.append(word)
        if word["eof"]:
            frames.append(current)
            current = []
    return frames, current, drops, kept, statuses


def mask(bytes_field):
    return (1 << 64) - 1 if bytes_field == 0 else ((1 << 64) - 1) ^ ((1 << (64 - 8 * bytes_field)) - 1)


def first_difference(received, expected):
    """Index of the first differing word, or None. Data is not compared when the expected frame ends with the error bit."""
    compare_data = not (expected[-1] >> 84) & 1
    for index, (got, want) in enumerate(zip(received, expected)):
        last = index == len(expected) - 1
        word_mask = mask((want >> 80) & 7) if last else (1 << 64) - 1
        if compare_data and (got["data"] & word_mask) != (want & word_mask):
            return index
        if got["port_id"] != (want >> 64) & 0xFFFF or got["eof"] != (want >> 83) & 1 \
                or got["bytes"] != (want >> 80) & 7 or got["last_fragment"] != (want >> 85) & 1:
            return index
        if last and got["error"] != (want >> 84) & 1:
            return index
    if len(received) != len(expected):
        return min(len(received), len(expected))
    return None


def main(argv):
    if len(argv) not in (4, 5):
        raise SystemExit("usage: codeword_drop_check.py CASE_FOLDER FRAMES_JSON TRACE [BENCH_LOG]")
    case_folder, frames_json, trace_path = argv[1:4]
    with open(frames_json) as handle:
        summary = json.load(handle)
    described = summary["frames"]
    expected = read_expected(case_folder + "/pkt.hex")
    received, partial, drops, kept, statuses = read_trace(trace_path)
    base = summary["first_codeword_in_sync"]

    print("check: {} expected frames, {} frames received, {} words left without pkt_eof".format(
        len(expected), len(received), len(partial)))
    print("check: {} codewords took a buffer slot, {} were dropped, {} status beats left the decoder ({} failed)".format(
        len(kept), len(drops), len(statuses), sum(statuses)))

    # in order, as the top-level testbench matches them
    state = ["lost"] * len(expected)
    unmarked = []
    marked = []
    following = 0
    for frame in received:
        if following < len(expected) and first_difference(frame, expected[following]) is None:
            state[following] = "matched"
            following += 1
            continue
        found = next((index for index in range(following + 1, len(expected))
                      if first_difference(frame, expected[index]) is None), None)
        if found is not None:
            state[found] = "matched"
            following = found + 1
            continue
        # the expected frame it stands for: the next one of its Port-ID and length, else the next one
        same = next((index for index in range(following, len(expected))
                     if len(expected[index]) == len(frame)
                     and (expected[index][0] >> 64) & 0xFFFF == frame[0]["port_id"]), None)
        candidate = same if same is not None else (following if following < len(expected) else None)
        difference = first_difference(frame, expected[candidate]) if candidate is not None else 0
        record = (frame, candidate, difference)
        if frame[-1]["error"]:
            marked.append(record)
        else:
            unmarked.append(record)
        if same is not None:
            state[same] = "wrong, pkt_error {}".format(frame[-1]["error"])
            following = same + 1

    # frames that span each dropped codeword
    for cycle, number in drops:
        codeword = base + number
        phy_frame, local = divmod(codeword, summary["frame_cw"])
        spanning = [frame for frame in described if frame["first_codeword"] <= codeword <= frame["last_codeword"]]
        print("check: codeword {} (PHY frame {}, codeword {} of it) dropped at core cycle {}".format(
            codeword, phy_frame, local, cycle))
        for frame in spanning:
            print("check:   spans it: frame {index} ({label}), {bytes} bytes, key index {key_index}, codewords {first_codeword} "
                  "to {last_codeword}: {state}".format(state=state[frame["index"]], **frame))
        after = [frame for frame in described if frame["phy_frame"] == phy_frame and frame["first_codeword"] > codeword]
        lost_after = sum(1 for frame in after if state[frame["index"]] == "lost")
        print("check:   later frames of PHY frame {}: {} expected, {} lost".format(phy_frame, len(after), lost_after))

    for frame, candidate, difference in unmarked + marked:
        text = "check: {} frame of {} words on Port-ID {:04x}, pkt_error {}".format(
            "WRONG" if not frame[-1]["error"] else "marked", len(frame), frame[0]["port_id"], frame[-1]["error"])
        if candidate is not None:
            want = expected[candidate]
            info = described[candidate]
            text += ", against expected frame {} ({}, key index {}, {} words, codewords {} to {})".format(
                candidate, info["label"], info["key_index"], len(want), info["first_codeword"], info["last_codeword"])
            if difference is not None and difference < min(len(frame), len(want)):
                codeword = (want[difference] >> 96) & 0xFFFF
                text += ": first difference at word {} (first byte in codeword {}{}): data {:016x} expected {:016x}".format(
                    difference, codeword, ", last byte in the next" if (want[difference] >> 86) & 1 else "",
                    frame[difference]["data"], want[difference] & ((1 << 64) - 1))
                wrong = sum(1 for got, exp in zip(frame, want) if got["data"] != exp & ((1 << 64) - 1))
                text += "; {} of {} words differ".format(wrong, min(len(frame), len(want)))
            elif difference is not None:
                text += ": lengths differ after word {}".format(difference)
        print(text)

    if len(argv) == 5:
        with open(argv[4]) as handle:
            for line in handle:
                if line.startswith("COUNTER ") or line.startswith("BENCH "):
                    print("bench: " + line.rstrip())

    counts = {}
    for value in state:
        counts[value] = counts.get(value, 0) + 1
    print("check: expected frames by outcome: " + ", ".join("{} {}".format(k, v) for k, v in sorted(counts.items())))
    print("check: {} frames with wrong data and no pkt_error, {} frames that differ and end with pkt_error".format(
        len(unmarked), len(marked)))
    if unmarked:
        print("check: FAIL, a frame arrived with wrong data and without pkt_error")
        return 1
    print("check: PASS, no frame arrived with wrong data and without pkt_error")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
