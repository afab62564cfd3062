#!/usr/bin/env python3
"""Digest of every layer of a GDS, and the comparison of two digests.

    gds_layers.py digest LAYOUT.gds            one line per layer: layer datatype mask shapes digest
    gds_layers.py compare RECORD LAYOUT.gds    layers that differ; exit 1 if a base layer differs

A layer's digest covers its shapes in every cell under the top cell and the
placement of every instance whose cell holds that layer, so a moved cell
changes the digest of each layer that it draws on. The GDS header's dates
are not part of it.
"""
import hashlib
import sys

import klayout.db as db

# SG13G2 interconnect masks: Metal1 to TopMetal2 and the vias between them
METAL_LAYERS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
    50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1",
    133: "TopVia2", 134: "TopMetal2",
}


def mask_name(layer):
    return METAL_LAYERS.get(layer, "base")


def digest(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"FAIL layers: {path} has {len(tops)} top cells")
    top = tops[0]
    cells = [layout.cell(index) for index in sorted(top.called_cells()) + [top.cell_index()]]
    rows = []
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        total = hashlib.sha256()
        count = 0
        for cell in sorted(cells, key=lambda c: c.name):
            if cell.bbox_per_layer(layer_index).empty():
                continue
            shapes = sorted(str(shape) for shape in cell.shapes(layer_index).each())
            count += len(shapes)
            placed = sorted(
                f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}"
                for inst in cell.each_inst()
                if not layout.cell(inst.cell_index).bbox_per_layer(layer_index).empty())
            part = hashlib.sha256()
            part.update(cell.name.encode())
            for line in shapes + ["instances"] + placed:
                part.update(b"\n" + line.encode())
            total.update(part.digest())
        if count == 0 and total.hexdigest() == hashlib.sha256().hexdigest():
            continue
        rows.append((info.layer, info.datatype, mask_name(info.layer), count, total.hexdigest()))
    return sorted(rows)


def read_record(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            layer, datatype, mask, count, value = line.split()
            rows[(int(layer), int(datatype))] = (mask, int(count), value)
    if not rows:
        raise SystemExit(f"FAIL layers: no layer in {path}")
    return rows


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "digest":
        for layer, datatype, mask, count, value in digest(sys.argv[2]):
            print(f"{layer} {datatype} {mask} {count} {value}")
        return 0
    if len(sys.argv) == 4 and sys.argv[1] == "compare":
        record = read_record(sys.argv[2])
        now = {(layer, datatype): (mask, count, value) for layer, datatype, mask, count, value in digest(sys.argv[3])}
        failed = 0
        changed = 0
        for key in sorted(set(record) | set(now)):
            mask = mask_name(key[0])
            before = record.get(key)
            after = now.get(key)
            if before is not None and after is not None and before[2] == after[2]:
                print(f"same     {key[0]}/{key[1]} {mask} {after[1]} shapes")
                continue
            changed += 1
            shapes = f"{before[1] if before else 0} -> {after[1] if after else 0} shapes"
            if mask == "base":
                print(f"FAIL layers: base layer {key[0]}/{key[1]} differs ({shapes})")
                failed += 1
            else:
                print(f"changed  {key[0]}/{key[1]} {mask} ({shapes})")
        masks = sorted({mask_name(key[0]) for key in set(record) | set(now)
                        if record.get(key, (0, 0, 0))[2] != now.get(key, (0, 0, 1))[2]})
        print(f"masks that change: {' '.join(masks) if masks else 'none'}")
        print(f"{changed} layers differ, {failed} of them base layers")
        return 1 if failed else 0
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main())
