#!/usr/bin/env python3
import argparse
import sys
import time
from pathlib import Path

import klayout.db as db

# layers below Metal1, every datatype of each
# The marker layers drawn inside the cells (DigiBnd, SRAM, RES, TRANS, Recog,
# TEXT, prBoundary) are compared as well, because they move only with a cell.
BASE_LAYERS = {
    1: "Activ", 3: "BiWind", 5: "GatPoly", 6: "Cont", 7: "nSD", 13: "BasPoly", 14: "pSD", 15: "NLDB",
    16: "DigiBnd", 24: "RES", 25: "SRAM", 26: "TRANS", 28: "SalBlock", 31: "NWell", 32: "nBuLay",
    33: "EmWind", 35: "DeepCo", 40: "Substrate", 44: "ThickGateOx", 45: "PLDB", 46: "PWell", 55: "EmPoly",
    60: "DigiSub", 63: "TEXT", 70: "Varicap", 99: "Recog", 112: "NLDD", 113: "PLDD", 114: "NExt",
    115: "PExt", 116: "NExtHV", 117: "PExtHV", 128: "PolyRes", 131: "nBuLayCut", 189: "prBoundary",
}

# Metal1 and above, every datatype of each
METAL_LAYERS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
    66: "Via4", 67: "Metal5", 36: "MIM", 129: "Vmim", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2",
    134: "TopMetal2", 9: "Passiv", 160: "NoMetFiller",
}

LISTED = 10


class Failure(Exception):
    pass


def load(path, top_name):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{path} has no cell {top_name}")
    others = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if others:
        raise Failure(f"{path} has top cells besides {top_name}: {' '.join(sorted(others)[:LISTED])}")
    return layout, top


def layer_pairs(layout):
    pairs = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pairs.add((info.layer, info.datatype))
    return pairs


# polygons and texts of one layer over the whole hierarchy
def collect(layout, top, pair, store):
    index = layout.layer(*pair)
    region = db.Region(top.begin_shapes_rec(index), store)
    texts = db.Texts(top.begin_shapes_rec(index), store)
    return region, texts


def compare(base, respin, pair, store):
    base_region, base_texts = collect(*base, pair, store)
    respin_region, respin_texts = collect(*respin, pair, store)
    difference = base_region ^ respin_region

    # Texts become 2 dbu boxes that carry their string, so that a moved or
    # renamed label also counts.
    if not (base_texts.is_empty() and respin_texts.is_empty()):
        base_labels = base_texts.polygons(1, "text")
        respin_labels = respin_texts.polygons(1, "text")
        same = db.Region.SamePropertiesConstraint
        difference += base_labels.not_(respin_labels, same) + respin_labels.not_(base_labels, same)

    return (base_region.count() + base_texts.count(), respin_region.count() + respin_texts.count(), difference)


def um_box(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}; {box.right * dbu:.3f}, {box.top * dbu:.3f})"


def main():
    parser = argparse.ArgumentParser(description="XOR of the layers below Metal1 of two GDS files")
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("--top", default="rxeq")
    parser.add_argument("--report", required=True)
    parser.add_argument("--markers", help="GDS file for the differences, written only when there are some")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    started = time.time()
    failed = False
    try:
        for path in (args.base, args.respin):
            if not Path(path).is_file():
                raise Failure(f"no GDS file {path}")
        base = load(args.base, args.top)
        respin = load(args.respin, args.top)
        dbu = base[0].dbu
        if abs(respin[0].dbu - dbu) > 1e-12:
            raise Failure(f"database units differ: {dbu} and {respin[0].dbu} um")
        say(f"base   {args.base}")
        say(f"respin {args.respin}")
        say(f"top cell {args.top}, read in {time.time() - started:.1f} s")
        say()

        # every layer present in either file must be classified
        pairs = layer_pairs(base[0]) | layer_pairs(respin[0])
        compared = sorted(pair for pair in pairs if pair[0] in BASE_LAYERS)
        skipped = sorted(pair for pair in pairs if pair[0] in METAL_LAYERS)
        unknown = sorted(pairs - set(compared) - set(skipped))
        say("not compared, Metal1 and above: "
            + " ".join(f"{METAL_LAYERS[layer]} {layer}/{datatype}" for layer, datatype in skipped))
        for layer, datatype in unknown:
            say(f"FAIL layer {layer}/{datatype} is neither a base layer nor Metal1 and above")
            failed = True
        say()

        store = db.DeepShapeStore()
        store.threads = args.threads
        markers = db.Layout()
        markers.dbu = dbu
        marker_top = markers.create_cell(args.top + "_xor")

        say(f"{'layer':<18} {'base':>12} {'respin':>12} {'xor':>8} {'time':>7}")
        for pair in compared:
            layer_started = time.time()
            base_count, respin_count, difference = compare(base, respin, pair, store)
            differences = difference.count()
            name = f"{BASE_LAYERS[pair[0]]} {pair[0]}/{pair[1]}"
            say(f"{name:<18} {base_count:>12} {respin_count:>12} {differences:>8} {time.time() - layer_started:>6.1f}s")
            if differences:
                failed = True
                flat = difference.dup()
                flat.flatten()
                for polygon in list(flat.each())[:LISTED]:
                    say(f"    at {um_box(polygon.bbox(), dbu)} um")
                marker_top.shapes(markers.layer(*pair)).insert(flat)
        say()

        if failed and args.markers and not markers.top_cell().bbox().empty():
            markers.write(args.markers)
            say(f"differences written to {args.markers}")
    except Failure as problem:
        say(f"FAIL {problem}")
        failed = True

    say(f"{'FAIL' if failed else 'PASS'} base layers of {args.respin} against {args.base}, "
        f"{time.time() - started:.1f} s")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
