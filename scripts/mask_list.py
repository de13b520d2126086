#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mask_list.py
# Changed GDS layers of a metal-only ECO
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_KLAYOUT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")

# V0 is left out on purpose. It joins M1 to the local interconnect (LIG,
# LISD) and only the cell layouts draw it, so a change there is a cell change.
ECO_LAYER = re.compile(r"^(M[1-7]|V[1-6])(\.\w+)?$")

REMOVED_LAYER = re.compile(r"^(M[89]|V[7-9])(\.\w+)?$")

PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}


def fail(message):
    print(f"mask_list: {message}")
    print("MASK LIST FAIL")
    sys.exit(1)


def parse_xml(path):
    try:
        return ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")


def read_layer_names(lyt_path, lyp_path):
    """Name of every GDS layer and datatype that the kit's KLayout files name."""
    names = {}

    # LEF/DEF layer map of the technology, the one the GDS stream uses
    for element in parse_xml(lyt_path).iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", element.text or ""):
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        fail(f"no layer map in {lyt_path}")

    # Layer properties, for the layers that only the cell layouts draw
    # (entries read like "11   / 0     Active drawing")
    from_properties = 0
    for properties in parse_xml(lyp_path).iter("properties"):
        source = re.match(r"^(\d+)/(\d+)@", properties.findtext("source") or "")
        label = re.match(r"^\s*\d+\s*/\s*\d+\s+(.+?)\s*$", properties.findtext("name") or "")
        if not source or not label:
            continue
        words = label.group(1).split()
        purpose = PURPOSES.get(words[-1].lower()) if len(words) > 1 else None
        name = " ".join(words) if purpose is None else " ".join(words[:-1]) + purpose
        key = (int(source.group(1)), int(source.group(2)))
        if key not in names:
            names[key] = name
            from_properties += 1
    if from_properties == 0:
        fail(f"no named layer in {lyp_path}")
    return names


def read_gds(path, role):
    if not os.path.isfile(path):
        fail(f"no {role} GDS at {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {role} GDS {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{role} GDS {path} has {len(tops)} top cells, one expected")
    return layout, tops[0]


def layers_with_shapes(layout, top):
    """GDS layer and datatype of every layer index with a shape under the top cell."""
    present = {}
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            present[(info.layer, info.datatype)] = index
    return present


def flat_shapes(layout, top, index):
    if index is None:
        return db.Region(), collections.Counter()
    region = db.Region(top.begin_shapes_rec(index))
    texts = db.Texts(top.begin_shapes_rec(index))
    labels = collections.Counter((text.string, str(text.trans)) for text in texts.each())
    return region, labels


def layer_kind(name):
    if name is None:
        return "unnamed"
    if ECO_LAYER.match(name):
        return "metal" if name.startswith("M") else "via"
    if REMOVED_LAYER.match(name):
        return "removed"
    return "base"


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers that differ between a base and an ECO layout.")
    parser.add_argument("base", help="GDS of the base release")
    parser.add_argument("new", help="GDS of the ECO")
    parser.add_argument("--lyt", default=os.path.join(KIT_KLAYOUT, "asap7.lyt"),
                        help="KLayout technology holding the kit's LEF/DEF layer map")
    parser.add_argument("--lyp", default=os.path.join(KIT_KLAYOUT, "asap7.lyp"),
                        help="KLayout layer properties naming the cell layers")
    parser.add_argument("--csv", help="mask list as CSV")
    arguments = parser.parse_args()
    start = time.time()

    names = read_layer_names(arguments.lyt, arguments.lyp)
    base, base_top = read_gds(arguments.base, "base")
    new, new_top = read_gds(arguments.new, "new")
    if base_top.name != new_top.name:
        fail(f"top cells differ: {base_top.name} in the base, {new_top.name} in the new GDS")
    if abs(base.dbu - new.dbu) > 1e-12:
        fail(f"database units differ: {base.dbu} um in the base, {new.dbu} um in the new GDS")
    dbu = base.dbu

    # ========================================================================
    # Layer by layer, flattened to the top cell
    # ========================================================================

    # Flattening makes a moved or swapped cell show on its own layers
    base_layers = layers_with_shapes(base, base_top)
    new_layers = layers_with_shapes(new, new_top)
    unnamed = []
    one_sided = []
    rows = []
    for key in sorted(set(base_layers) | set(new_layers)):
        name = names.get(key)
        shown = name or "?"
        if name is None:
            unnamed.append(f"{key[0]}/{key[1]}")
        if key not in new_layers or key not in base_layers:
            side = "base" if key in base_layers else "new"
            one_sided.append(f"{shown} {key[0]}/{key[1]} in the {side} GDS only")

        base_region, base_labels = flat_shapes(base, base_top, base_layers.get(key))
        new_region, new_labels = flat_shapes(new, new_top, new_layers.get(key))
        difference = base_region ^ new_region
        area = difference.area() * dbu * dbu
        shapes = difference.count()
        labels = sum(((base_labels - new_labels) + (new_labels - base_labels)).values())
        del base_region, new_region, difference
        if shapes or labels:
            rows.append((shown, key, layer_kind(name), area, shapes, labels))

    # ========================================================================
    # Mask list
    # ========================================================================

    print(f"Base {arguments.base}")
    print(f"New  {arguments.new}")
    print(f"Top cell {base_top.name}, {len(set(base_layers) | set(new_layers))} layers compared")
    print()
    if rows:
        print(f"{'layer':14s} {'gds':>7s}  {'kind':7s} {'area_um2':>14s} {'shapes':>8s} {'labels':>7s}")
        for shown, key, kind, area, shapes, labels in rows:
            print(f"{shown:14s} {key[0]:>3d}/{key[1]:<3d}  {kind:7s} {area:14.6f} {shapes:8d} {labels:7d}")
    else:
        print("No layer changed")
    print()

    # Pin and label datatypes count with the mask of their layer number
    masks = sorted({key[0] for _, key, _, _, _, _ in rows})
    print(f"Mask count: {len(masks)}, from {len(rows)} changed layers and datatypes")

    if arguments.csv:
        with open(arguments.csv, "w") as output:
            output.write("layer,gds_layer,gds_datatype,kind,changed_area_um2,changed_shapes,changed_labels\n")
            for shown, key, kind, area, shapes, labels in rows:
                output.write(f"{shown},{key[0]},{key[1]},{kind},{area:.6f},{shapes},{labels}\n")
        print(f"Mask list written to {arguments.csv}")

    peak_mb = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"Run time {time.time() - start:.0f} s, peak memory {peak_mb:.0f} MB")

    # ========================================================================
    # Verdict
    # ========================================================================

    not_allowed = [f"{shown} {key[0]}/{key[1]}" for shown, key, kind, _, _, _ in rows
                   if kind not in ("metal", "via", "unnamed")]
    faults = []
    if not_allowed:
        faults.append(f"layers other than M1 to M7 and V1 to V6 changed ({', '.join(not_allowed)})")
    if unnamed:
        faults.append(f"layers that the layer map does not name carry shapes ({', '.join(unnamed)})")
    if one_sided:
        faults.append(f"layers in one GDS only ({', '.join(one_sided)})")
    if faults:
        print(f"MASK LIST FAIL: {', '.join(faults)}")
        sys.exit(1)
    print(f"MASK LIST PASS: {len(masks)} masks, metal and via layers only")


if __name__ == "__main__":
    main()
