#!/usr/bin/env python3
"""Assembled GDS of the top, with the partition's layout in every psr_channel instance."""

import argparse
import shutil
import sys

import klayout.db as db

PARTITION = "psr_channel"
TOP = "psr_top"
PLACEMENTS = 4


def content(layout, cell):
    """Unique shapes and placements of every cell below and including cell, by cell name."""
    found = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        one = layout.cell(index)
        shapes = set()
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            for shape in one.shapes(layer).each():
                shapes.add((info.layer, info.datatype, str(shape)))
        placements = set((instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb,
                          str(instance.a), str(instance.b)) for instance in one.each_inst())
        found[one.name] = (shapes, placements)
    return found


def is_empty(cell):
    return cell.is_empty() and cell.child_cells() == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="the top's final GDS")
    parser.add_argument("partition", help="the partition's final GDS")
    parser.add_argument("output", help="assembled GDS to write")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.top)
    top = layout.cell(TOP)
    if top is None or [cell.name for cell in layout.top_cells()] != [TOP]:
        sys.exit(f"views_gds: {arguments.top} does not have {TOP} as its one top cell")
    partition = layout.cell(PARTITION)
    if partition is None:
        sys.exit(f"views_gds: {arguments.top} has no {PARTITION} cell")
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == PARTITION)
    if placed != PLACEMENTS:
        sys.exit(f"views_gds: {TOP} places {PARTITION} {placed} times, not {PLACEMENTS}")

    reference = db.Layout()
    reference.read(arguments.partition)
    if [cell.name for cell in reference.top_cells()] != [PARTITION]:
        sys.exit(f"views_gds: {arguments.partition} does not have {PARTITION} as its one top cell")

    merge = is_empty(partition)
    if merge:
        # Reading into the same layout fills the empty cell and leaves cells of the same
        # name (standard cells, vias) with both copies of their shapes.
        layout.read(arguments.partition)
        partition = layout.cell(PARTITION)

    # Whether the flow merged it or we did, the partition in the top must be the one signed off.
    merged = content(layout, partition)
    signed = content(reference, reference.top_cell())
    differing = sorted(name for name in signed if merged.get(name) != signed[name])
    extra = sorted(set(merged) - set(signed))
    if differing or extra:
        sys.exit(f"views_gds: {PARTITION} in {arguments.top} differs from {arguments.partition} "
                 f"in {len(differing)} cells ({', '.join(differing[:3])}) and has {len(extra)} cells more")

    if merge:
        layout.write(arguments.output)
        print(f"views_gds: {PARTITION} was empty in {arguments.top}, merged from {arguments.partition}")
    else:
        shutil.copyfile(arguments.top, arguments.output)
        print(f"views_gds: {PARTITION} in {arguments.top} matches {arguments.partition} "
              f"in all {len(signed)} cells, copied")


if __name__ == "__main__":
    main()
