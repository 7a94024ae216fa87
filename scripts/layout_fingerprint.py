#!/usr/bin/env python3
# The GDS is read through KLayout, so that its header, dates and record
# order stay out of the hashes. Each cell's shapes are sorted, and the cells
# are taken in the order of their names.

import argparse
import hashlib
import pathlib
import sys

import klayout.db as db


def gds_lines(path):
    layout = db.Layout()
    layout.read(str(path))
    cells = sorted(layout.each_cell(), key=lambda cell: cell.name)
    lines = []

    instances = hashlib.sha256()
    count = 0
    for cell in cells:
        placed = sorted(f"{layout.cell(inst.cell_index).name} {inst.dcplx_trans} {inst.na} {inst.nb} "
                        f"{inst.da} {inst.db}" for inst in cell.each_inst())
        count += len(placed)
        instances.update(f"cell {cell.name}\n".encode())
        instances.update("".join(line + "\n" for line in placed).encode())
    lines.append(f"gds instances {count} {instances.hexdigest()}")

    layers = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer,
                                                               layout.get_info(index).datatype))
    for index in layers:
        info = layout.get_info(index)
        digest = hashlib.sha256()
        count = 0
        for cell in cells:
            shapes = sorted(shape.to_s() for shape in cell.shapes(index).each())
            if not shapes:
                continue
            count += len(shapes)
            digest.update(f"cell {cell.name}\n".encode())
            digest.update("".join(line + "\n" for line in shapes).encode())
        if count:
            lines.append(f"gds layer {info.layer}/{info.datatype} {count} {digest.hexdigest()}")
    if len(lines) < 2:
        raise SystemExit(f"layout_fingerprint: no shapes in {path}")
    return lines


def def_line(path):
    digest = hashlib.sha256()
    count = 0
    design = None
    with open(path, "rb") as handle:
        for raw in handle:
            if raw.lstrip().startswith(b"#"):
                continue
            if raw.startswith(b"DESIGN "):
                design = raw.split()[1].decode()
            digest.update(raw)
            count += 1
    if design is None or count == 0:
        raise SystemExit(f"layout_fingerprint: {path} has no DESIGN statement")
    return f"def {design} {count} {digest.hexdigest()}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("def_file", type=pathlib.Path, metavar="def")
    parser.add_argument("-o", "--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    for path in (args.gds, args.def_file):
        if not path.is_file():
            raise SystemExit(f"layout_fingerprint: {path} is missing")
    lines = [def_line(args.def_file)] + gds_lines(args.gds)
    header = "# written by scripts/layout_fingerprint.py from the final GDS and DEF\n"
    args.output.write_text(header + "".join(line + "\n" for line in lines))
    print(f"layout_fingerprint: {len(lines) - 2} GDS layers, written to {args.output}")


if __name__ == "__main__":
    sys.exit(main())
