# Layer-by-layer comparison of two GDS files of one block, for a metal
# revision: which masks the second one changes.
#
#   klayout -b -r scripts/mask_compare.py -rd base=BASE.gds -rd revision=REV.gds -rd lyp=LAYERS.lyp [-rd out=TABLE]
#
# Library cells (standard cells and macros) are compared as placed
# instances, since their own layouts come from the kit. Every other shape,
# the top cell's own and those of its via cells, is compared per layer by
# XOR. The last line is the verdict: MASKS, with the changed layers.
import re
import sys
import xml.etree.ElementTree as ElementTree

import pya

LIBRARY = ("sg13g2_*", "RM_IHPSG13_*")


def layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source") or ""
        match = re.match(r"^(\d+)/(\d+)", source)
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    return names


# a region made from a layout reads it lazily, so the layouts are kept
layouts = []


def read(path):
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path}: {len(tops)} top cells")
    top = tops[0]
    placed = []
    for instance in top.each_inst():
        name = instance.cell.name
        if any(pya.GlobPattern(pattern).match(name) is not None for pattern in LIBRARY):
            placed.append((name, str(instance.dcplx_trans)))
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = pya.RecursiveShapeIterator(layout, top, index)
        for pattern in LIBRARY:
            shapes.unselect_cells(pattern)
        region = pya.Region(shapes)
        if not region.is_empty():
            regions[(info.layer, info.datatype)] = region
    return layout.dbu, sorted(placed), regions


def main():
    names = layer_names(lyp)
    dbu, base_placed, base_regions = read(base)
    revision_dbu, revision_placed, revision_regions = read(revision)
    if abs(dbu - revision_dbu) > 1e-12:
        raise RuntimeError(f"database units differ: {dbu} and {revision_dbu}")

    lines = [f"# masks of {revision} against {base}, by scripts/mask_compare.py"]
    lines.append(f"library cells placed: {len(base_placed)} and {len(revision_placed)}, "
                 f"{'the same cells in the same places' if base_placed == revision_placed else 'DIFFERENT'}")
    lines.append(f"{'layer':<22} {'number':>8} {'shapes before':>14} {'shapes after':>13} {'XOR area um2':>13}  changed")
    changed = []
    for key in sorted(set(base_regions) | set(revision_regions)):
        before = base_regions.get(key, pya.Region())
        after = revision_regions.get(key, pya.Region())
        difference = before ^ after
        area = difference.area() * dbu * dbu
        name = names.get(key, "unnamed")
        differs = not difference.is_empty()
        if differs:
            changed.append(name)
        lines.append(f"{name:<22} {key[0]:>4}/{key[1]:<3} {before.count():>14} {after.count():>13} {area:>13.3f}  {'yes' if differs else 'no'}")
    if base_placed != revision_placed:
        changed.append("library cells")
    lines.append(f"MASKS changed: {', '.join(changed) if changed else 'none'}")
    text = "\n".join(lines)
    print(text)
    if out:
        with open(out, "w") as channel:
            channel.write(text + "\n")


out = globals().get("out", "")
try:
    main()
except Exception as error:
    print(f"FAIL mask_compare: {error}")
    sys.exit(1)
