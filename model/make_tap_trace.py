#!/usr/bin/env python3
import argparse
import sys

import rxeq_model as model
import make_vectors

TRACE_FILE = "vectors_tap_trace.hex"


class TracingReceiver(model.Receiver):
    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.tap_trace = []

    def symbol(self, *args, **kwargs):
        result = super().symbol(*args, **kwargs)
        self.tap_trace.append(self.ffe.taps())
        return result


def build():
    # the vectors scenario, with the working FFE taps kept after every symbol's update
    model.Receiver = TracingReceiver
    frames, starts, sent, samples, decisions, receiver = make_vectors.build()
    return receiver.tap_trace


def render(trace):
    lines = []
    for taps in trace:
        word = 0
        for tap in taps:
            word = (word << 32) | model.pack_word(tap)
        lines.append(f"{word:0{8 * model.FFE_TAPS}x}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true",
                        help="compare with the file in tests/cases instead of writing it")
    args = parser.parse_args()

    lines = render(build())
    text = "\n".join(lines) + "\n"
    path = make_vectors.CASES / TRACE_FILE
    if args.check:
        if not path.exists() or path.read_text() != text:
            print(f"differs from the generator: {TRACE_FILE}", file=sys.stderr)
            return 1
        print("tap trace matches the generator")
    else:
        make_vectors.CASES.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        print(f"{len(lines)} symbols of {model.FFE_TAPS} taps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
