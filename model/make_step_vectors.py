#!/usr/bin/env python3
import argparse
import sys

import rxeq_model as model
import make_tap_trace
import make_vectors

SEED = 31877
PREFIX = "step"

# ADAPT_FFE and ADAPT_FB, MU_FFE = 14, MU_FB = 10
CONTROL = 0x0000_0AE3

# profile, symbols in that profile
SCHEDULE = [(4, 1500), (6, 900), (2, 600), (10, 600)]


class StepReceiver(make_tap_trace.TracingReceiver):
    def __init__(self, control=CONTROL):
        super().__init__(control)


def build():
    # the vectors scenario is run with this file's seed, schedule and receiver in place of its own
    make_vectors.SEED = SEED
    make_vectors.SCHEDULE = SCHEDULE
    model.Receiver = StepReceiver
    return make_vectors.build()


def render(frames, starts, samples, decisions, receiver):
    files = {}
    for name, lines in make_vectors.render(frames, starts, samples, decisions, receiver).items():
        files[name.replace("vectors_", PREFIX + "_", 1)] = lines
    files[f"{PREFIX}_tap_trace.hex"] = make_tap_trace.render(receiver.tap_trace)
    return files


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
            path = make_vectors.CASES / name
            if not path.exists() or path.read_text() != "\n".join(lines) + "\n":
                stale.append(name)
        for name in stale:
            print(f"differs from the generator: {name}", file=sys.stderr)
        if stale:
            return 1
        print("step vectors match the generator")
    else:
        make_vectors.CASES.mkdir(parents=True, exist_ok=True)
        for name, lines in files.items():
            (make_vectors.CASES / name).write_text("\n".join(lines) + "\n")

    if not args.quiet:
        make_vectors.summary(frames, sent, decisions, receiver)
    return 0


if __name__ == "__main__":
    sys.exit(main())
