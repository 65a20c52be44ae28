#!/usr/bin/env python3
"""Whether each frame across a dropped codeword carries the line data with that codeword taken out."""

import json
import sys


def main(argv):
    if len(argv) != 5:
        raise SystemExit("usage: codeword_drop_splice.py REPOSITORY CASE_FOLDER FRAMES_JSON TRACE")
    repository, case_folder, frames_json, trace_path = argv[1:]
    sys.path.insert(0, repository)
    from model import aes, fs, phy, rs  # noqa: E402

    with open(frames_json) as handle:
        summary = json.load(handle)
    frame_cw = summary["frame_cw"]
    base = summary["first_codeword_in_sync"]
    with open(case_folder + "/rx.hex") as handle:
        words = [int(line, 16) for line in handle]

    # the decoded FS frames, as the model's receive path forms them
    framing = phy.receive(words, frame_cw)
    decoded = []
    for frame in framing.frames:
        data = bytearray()
        for received in frame.codewords:
            corrected, _, _ = rs.decode(received)
            data += corrected[:rs.K]
        decoded.append((frame.sfc, bytes(data)))

    received_frames, current, drops = [], [], []
    with open(trace_path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "P":
                current.append(fields)
                if fields[4] == "1":
                    received_frames.append(current)
                    current = []
            elif fields[0] == "D":
                drops.append(base + int(fields[2]))

    found = 0
    for codeword in drops:
        phy_index, local = divmod(codeword, frame_cw)
        sfc, data = decoded[phy_index - base // frame_cw]
        spliced = data[:local * fs.DATA_BYTES] + data[(local + 1) * fs.DATA_BYTES:]
        earlier = [drop for drop in drops if drop < codeword and drop // frame_cw == phy_index]
        for frame in summary["frames"]:
            if not frame["first_codeword"] <= codeword <= frame["last_codeword"] or frame["first_codeword"] == codeword:
                continue
            if earlier:
                print("splice: frame {} ({}) across dropped codeword {}: not tested, codeword {} of its FS frame was "
                      "dropped before".format(frame["index"], frame["label"], codeword, earlier[0]))
                continue
            # The decoded FS frame without the dropped codeword, read from the frame's payload
            # position and XORed with the frame's own keystream when encrypted.
            start = frame["position"] + fs.HEADER_BYTES
            line_bytes = spliced[start:start + frame["bytes"]]
            if frame["key_index"] in (1, 2):
                round_keys = aes.expand_key(bytes.fromhex(summary["keys"][str(frame["context"])]))
                predicted = aes.ctr_xor(round_keys, sfc, start // 4, line_bytes)
            else:
                predicted = line_bytes
            candidates = [got for got in received_frames
                          if len(got) == frame["words"] and int(got[0][3], 16) == frame["port_id"]]
            matches = [got for got in candidates
                       if b"".join(int(word[2], 16).to_bytes(8, "big") for word in got)[:frame["bytes"]] == predicted]
            found += bool(matches)
            print("splice: frame {} ({}, key index {}) across dropped codeword {}: {}".format(
                frame["index"], frame["label"], frame["key_index"], codeword,
                "received data equals the line data with codeword {} taken out, pkt_error {}".format(codeword, matches[0][-1][6])
                if matches else "no received frame of its Port-ID and length carries that data"))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
