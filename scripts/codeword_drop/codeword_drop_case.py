#!/usr/bin/env python3
"""Case of the codeword-drop reproduction, written as cases/decoder_rate and cases/errors."""

import json
import os
import sys

FRAME_CW = 32
LONG_BYTES = 4000
LEAD_BYTES = 2500
PORT_ID = 0x0A01
BROADCAST_PORT_ID = 0xEA01


def main(argv):
    if len(argv) != 3:
        raise SystemExit("usage: codeword_drop_case.py REPOSITORY OUTPUT")
    repository, output = (os.path.abspath(path) for path in argv[1:])
    sys.path.insert(0, repository)
    from model import fs, generate, rs  # noqa: E402

    case = generate.Case("decoder_rate", seed=1414, frame_cw=FRAME_CW)
    rng = case.rng
    case.port(PORT_ID, 1)
    case.port(BROADCAST_PORT_ID, 3)
    for ctx in (1, 2, 5, 6):
        case.key(ctx)

    def short_clear():
        return fs.Xgem(PORT_ID, case.payload(rng.randint(8, 64)))

    long_payload = case.payload(LONG_BYTES)
    lead_payload = case.payload(LEAD_BYTES)
    labels = {}

    def phy_frame(label, items, delivered=True):
        frame = fs.FsFrame(bwmap=[rng.getrandbits(64)])
        for item in items:
            frame.xgem.append(item)
            labels[id(item)] = label
        case.fill(frame, short_clear)
        errors = [generate.random_errors(rng, rs.T) for _ in range(case.frame_cw)]
        case.add(generate.PhyPlan(frame, delivered=delivered, errors=errors))

    # PHY frame 0 is pre-sync. Frame 1 opens with the long frame encrypted, frame 2
    # with the same frame in clear, frame 3 with an encrypted frame and then the long
    # frame in clear, frame 4 with encrypted frames of 150 to 400 bytes, frame 5 with
    # short clear frames only.
    phy_frame("pre-sync", [], delivered=False)
    phy_frame("long encrypted", [fs.Xgem(PORT_ID, long_payload, 1)])
    phy_frame("long clear", [fs.Xgem(PORT_ID, long_payload, 0)])
    phy_frame("long clear behind encrypted", [fs.Xgem(PORT_ID, lead_payload, 2), fs.Xgem(PORT_ID, long_payload, 0)])
    medium = []
    for _ in range(14):
        medium.append(fs.Xgem(rng.choice((PORT_ID, BROADCAST_PORT_ID)), case.payload(rng.randint(150, 400)), rng.choice((1, 2))))
    phy_frame("medium encrypted", medium)
    phy_frame("short clear", [])

    built = case.build()
    model_output = generate.check(case, built)

    generate.CASES_DIR = os.path.join(output, "cases")
    for name in ("decoder_rate", "errors"):
        case.name = name
        info = generate.write_case(case, built, model_output)

    frames = []
    word = 0
    for (index, item, words) in built.sources:
        first = words[0] >> 96
        last = (words[-1] >> 96) + ((words[-1] >> 86) & 1)
        frames.append({
            "index": len(frames),
            "phy_frame": index,
            "label": labels.get(id(item), "filler"),
            "port_id": item.port_id,
            "key_index": item.key_index,
            "bytes": len(item.payload),
            "position": item.position,
            "context": fs.context(case.attributes.get(item.port_id, 0), item.key_index),
            "words": len(words),
            "first_word": word,
            "first_codeword": first,
            "last_codeword": last,
        })
        word += len(words)
    sync_phy = next(index for index, plan in enumerate(case.plans) if plan.delivered)
    summary = {
        "frame_cw": case.frame_cw,
        "first_codeword_in_sync": sync_phy * case.frame_cw,
        "codewords": len(built.codeword_ends),
        "pma_words": info[0],
        "packet_words": info[1],
        "keys": {str(ctx): key.hex() for ctx, key in case.keys.items()},
        "frames": frames,
    }
    with open(os.path.join(output, "frames.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print("case: {} PMA words, {} codewords, {} expected frames in {} packet words, FRAME_CW {}".format(
        info[0], len(built.codeword_ends), info[5], info[1], case.frame_cw))
    for frame in frames:
        if frame["label"] != "filler":
            print("case: frame {index} ({label}, PHY frame {phy_frame}): {bytes} bytes, key index {key_index}, "
                  "codewords {first_codeword} to {last_codeword}".format(**frame))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
