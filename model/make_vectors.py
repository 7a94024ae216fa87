#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

import rxeq_model as model

SEED = 20731
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# profile, symbols in that profile
SCHEDULE = [(4, 1500), (6, 600), (2, 400), (10, 200)]

# versions reported by the headers up to the start-up issue, then the
# start-up version; the far end applies a set that it held from before the
# reset at the third header
EARLY_VERSIONS = (2, 2, 7, 7)
STARTUP_VERSION = (EARLY_VERSIONS[model.STARTUP_HEADERS - 1] + 1) % model.VERSIONS

# T/2-spaced channel, offsets in half symbols from the main cursor
CHANNEL = {
    -3: 0.04,
    -2: 0.1 + 0.025j,
    -1: 0.6,
    0: 1.0,
    1: 0.75 + 0.05j,
    2: 0.2 - 0.05j,
    3: 0.1,
    4: -0.1,
    5: -0.08,
    6: 0.05,
    7: 0.03,
}
NOISE = 0.03

# symbols the far end sends past the end so that the last samples see their precursors
TAIL = 2


# The frames up to the start-up issue are short, so that adaptation starts
# about 96 symbols in, as it did when the second header issued the start-up
# set, and the adapting part of each scenario keeps its length.
STARTUP_FRAME = 24


def frame_plan(rng):
    frames = []
    for profile, symbols in SCHEDULE:
        left = symbols
        while left > 0:
            if len(frames) < len(EARLY_VERSIONS):
                length = STARTUP_FRAME
            else:
                length = left if left <= 64 else rng.randint(32, min(64, left - 32))
            frames.append((profile, length))
            left -= length
    return frames


def header_version(frame):
    return EARLY_VERSIONS[frame] if frame < len(EARLY_VERSIONS) else STARTUP_VERSION


def build():
    rng = random.Random(SEED)
    frames = frame_plan(rng)

    # far end
    far_end = model.FarEnd()
    sent = []
    transmitted = []
    starts = []
    for profile, length in frames + [(frames[-1][0], TAIL)]:
        starts.append(len(sent))
        m_i, m_q = model.profile_range(profile)
        for _ in range(length):
            symbol = (rng.choice(model.symbol_values(m_i)), rng.choice(model.symbol_values(m_q)))
            sent.append((symbol, profile))
            transmitted.append(far_end.send(symbol, profile))
    starts.pop()
    symbols = len(sent) - TAIL

    channel = model.Channel(CHANNEL, NOISE, SEED + 1)
    samples = channel.receive(transmitted, 2 * symbols)

    # receiver
    receiver = model.Receiver()
    decisions = []
    frame = 0
    for k in range(symbols):
        sof = frame < len(starts) and starts[frame] == k
        # each header is given just ahead of its frame, so the adapting state
        # that the confirming header sets reaches no symbol of the frame before
        if sof:
            receiver.header(frames[frame][0], header_version(frame))
            frame += 1
        decisions.append(receiver.symbol(samples[2 * k], samples[2 * k + 1], sof))

    return frames, starts, sent, samples, decisions, receiver


def render(frames, starts, samples, decisions, receiver):
    first_samples = {2 * k for k in starts}
    sample_lines = []
    for n, sample in enumerate(samples):
        word = (int(n in first_samples) << 24) | (model.to_unsigned(sample[0], 12) << 12) \
            | model.to_unsigned(sample[1], 12)
        sample_lines.append(f"{word:07x}")

    header_lines = [f"{(header_version(f) << 4) | profile:02x}" for f, (profile, _) in enumerate(frames)]

    expected_lines = []
    for sof, index, soft in decisions:
        word = (int(sof) << 42) | (model.to_unsigned(index[0], 5) << 37) \
            | (model.to_unsigned(index[1], 5) << 32) | model.pack_word(soft)
        expected_lines.append(f"{word:011x}")

    tap_lines = [f"{model.pack_word(tap):08x}" for tap in receiver.ffe.taps()]
    tap_lines += [f"{model.pack_word(tap):08x}" for tap in receiver.estimate.taps()]

    info_lines = [
        f"samples {len(samples)}",
        f"frames {len(frames)}",
        f"symbols {len(decisions)}",
        f"control 0x{receiver.control:08x}",
    ]

    return {
        "vectors_samples.hex": sample_lines,
        "vectors_headers.hex": header_lines,
        "vectors_expected.hex": expected_lines,
        "vectors_taps.hex": tap_lines,
        "vectors_info.txt": info_lines,
    }


def summary(frames, sent, decisions, receiver):
    names = {2: "4-QAM", 4: "16-QAM", 6: "64-QAM", 8: "256-QAM", 10: "1024-QAM"}
    print(f"symbols {len(decisions)} in {len(frames)} frames, adapting from symbol "
          f"{next(i for i, t in enumerate(receiver.trace) if t['adapting'])}")

    # decision k is for the symbol sent four symbols earlier
    counts = {}
    for k in range(max(500, model.DECISION_DELAY), len(decisions)):
        symbol, profile = sent[k - model.DECISION_DELAY]
        index = decisions[k][1]
        wrong = index != ((symbol[0] - 1) >> 1, (symbol[1] - 1) >> 1)
        total, errors = counts.get(profile, (0, 0))
        counts[profile] = (total + 1, errors + int(wrong))
    print("decision errors from symbol 500:")
    for profile, (total, errors) in counts.items():
        print(f"  {names[profile]:9s} {errors:5d} of {total:5d}  {errors / total:.4f}")

    def show(label, taps, first):
        print(label)
        for index, tap in enumerate(taps, first):
            print(f"  {index:2d}  {tap[0] / 8192:+.4f} {tap[1] / 8192:+.4f}j")
    show("final FFE taps c_0..c_19:", receiver.ffe.taps(), 0)
    show("final feedback estimate b'_1..b'_8:", receiver.estimate.taps(), 1)
    print(f"history entries {receiver.history.count}, newest version {receiver.handoff.newest}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in tests/cases instead of writing them")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()

    frames, starts, sent, samples, decisions, receiver = build()
    files = render(frames, starts, samples, decisions, receiver)

    if args.check:
        stale = []
        for name, lines in files.items():
            path = CASES / name
            if not path.exists() or path.read_text() != "\n".join(lines) + "\n":
                stale.append(name)
        for name in stale:
            print(f"differs from the generator: {name}", file=sys.stderr)
        if stale:
            return 1
        print("vectors match the generator")
    else:
        CASES.mkdir(parents=True, exist_ok=True)
        for name, lines in files.items():
            (CASES / name).write_text("\n".join(lines) + "\n")

    if not args.quiet:
        summary(frames, sent, decisions, receiver)
    return 0


if __name__ == "__main__":
    sys.exit(main())
