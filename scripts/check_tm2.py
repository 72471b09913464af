#!/usr/bin/env python3
# ============================================================================
# check_tm2.py        TopMetal2 wide-line spacing and layer use
# ============================================================================

import argparse
import json
import os
import sys
from pathlib import Path

SHOWN = 20


class Failure(Exception):
    pass


def fail(text):
    raise Failure(text)


def map_layer(layer_map, name, purpose):
    """GDS layer and datatype of a layer and purpose in the kit's layer map."""
    if not layer_map.is_file():
        fail(f"no layer map at {layer_map}")
    for line in layer_map.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == name and purpose in fields[1].split(","):
            if not (fields[2].isdigit() and fields[3].isdigit()):
                fail(f"{layer_map}: can't parse '{line}'")
            return int(fields[2]), int(fields[3])
    fail(f"{layer_map} has no {name} {purpose} layer")


def rule_values(rules, names):
    if not rules.is_file():
        fail(f"no rule values at {rules}")
    values = json.loads(rules.read_text()).get("drc_rules", {})
    missing = [name for name in names if name not in values]
    if missing:
        fail(f"{rules} gives no {', '.join(missing)}")
    return [float(values[name]) for name in names]


def main():
    klayout_tech = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech"
    parser = argparse.ArgumentParser(description="TopMetal2 rule TM2.bR and layer use of a GDS.")
    parser.add_argument("gds", type=Path)
    parser.add_argument("--layer-map", type=Path, default=klayout_tech / "sg13g2.map")
    parser.add_argument("--rules", type=Path,
                        default=klayout_tech / "drc/rule_decks/sg13g2_tech_default.json")
    args = parser.parse_args()

    misses = []
    try:
        try:
            import klayout.db as db
        except ImportError:
            fail("this Python has no klayout module; run it with $PYTHON_EXE")

        layer, datatype = map_layer(args.layer_map, "TopMetal2", "NET")
        space, width, run = rule_values(args.rules, ["TM2_bR", "TM2_bR_w", "TM2_bR_cr"])

        if not args.gds.is_file():
            fail(f"no GDS at {args.gds}")
        layout = db.Layout()
        layout.read(str(args.gds))
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{args.gds} has {len(tops)} top cells, not one")
        top = tops[0]
        dbu = layout.dbu
        print(f"check_tm2: {args.gds}, top cell {top.name}, TopMetal2 is {layer}/{datatype}")

        # Shapes on every datatype of the layer
        counts = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer != layer:
                continue
            shapes = 0
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                shapes += 1
                iterator.next()
            if shapes:
                counts[f"{info.layer}/{info.datatype}"] = shapes

        # TM2.bR: spaces under the limit over a long enough run, kept where
        # they touch a part wider than the width limit, which an opening by
        # half that width leaves. A separation check against the wide parts
        # misses two lines that are wide all along, because each line's own
        # edges shield the gap
        drawn_index = layout.find_layer(layer, datatype)
        drawn = db.Region() if drawn_index is None else db.Region(top.begin_shapes_rec(drawn_index))
        drawn.merge()
        half = int(round(width / 2 / dbu))
        wide = drawn.sized(-half).sized(half)
        spaces = drawn.space_check(int(round(space / dbu)), metrics=db.Region.Euclidian,
                                   min_projection=int(round(run / dbu)) + 1)
        violations = list(spaces.interacting(wide).each())
        print(f"check_tm2: TM2.bR, {space:g} um between TopMetal2 lines where one is wider than "
              f"{width:g} um over a run of more than {run:g} um: {len(violations)} violations "
              f"on {drawn.count()} drawn shapes, {wide.count()} of them wide")
        for pair in violations[:SHOWN]:
            box = pair.bbox()
            misses.append(f"TM2.bR: {pair.distance() * dbu:.3f} um between TopMetal2 lines at "
                          f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
                          f"({box.right * dbu:.3f}, {box.top * dbu:.3f})")
        if len(violations) > SHOWN:
            misses.append(f"TM2.bR: {len(violations) - SHOWN} more violations")

        if counts:
            listed = ", ".join(f"{key}: {value}" for key, value in sorted(counts.items()))
            misses.append(f"TopMetal2 belongs to the chip, but the block draws "
                          f"{sum(counts.values())} shapes on it ({listed})")
    except Failure as error:
        print(f"FAIL  check_tm2: {error}")
        return 1

    for miss in misses:
        print(f"FAIL  {miss}")
    if misses:
        print(f"check_tm2: {len(misses)} misses")
        return 1
    print("check_tm2: no TopMetal2 shape at all, so TM2.bR holds and the layer is left to the chip")
    return 0


if __name__ == "__main__":
    sys.exit(main())
