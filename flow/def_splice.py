#!/usr/bin/env python3
# ============================================================================
# def_splice.py       new wires of a metal change into the patched DEF
# ============================================================================
"""Splice the wires of a metal-only change into the patched DEF.

The patched DEF holds the changed connections and every old wire. The
routed DEF comes from the session in which the old wires were held: its
regular nets are the nets that the change routed, left movable, or
branched. A branched net's new wires are added to its old ones; every
other regular net of the routed DEF takes its wires from there whole.

With --check, a DEF is only compared with the base on the held masks.
"""

import argparse
import collections
import re
import sys
import tomllib

ROUTING_KINDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def fail(message):
    sys.exit(f"def_splice: {message}")


# ----------------------------------------------------------------------------
# LEF: the layers of each via
# ----------------------------------------------------------------------------

def via_layers(lef_files, def_text):
    layers = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "VIA":
                name = words[1]
                layers[name] = []
            elif name and words[:1] == ["LAYER"]:
                layers[name].append(words[1])
            elif name and words[:2] == ["END", name]:
                name = None
    for match in re.finditer(r"^\s*- (\S+) .*?\+ LAYERS (\S+) (\S+) (\S+)", def_text, re.M):
        layers[match.group(1)] = list(match.group(2, 3, 4))
    return layers


# ----------------------------------------------------------------------------
# DEF nets
# ----------------------------------------------------------------------------

def nets_section(text):
    start = re.search(r"^NETS \d+ ;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        fail("no NETS section")
    return start.end(), end.start()


def statements(body):
    """Each net statement of a NETS section, as its text."""
    for match in re.finditer(r"^\s*- .*?;\s*$", body, re.M | re.S):
        yield match.group(0)


def parse_net(statement):
    """Name, words outside the wiring, and the wiring's segments."""
    words = statement.split()
    if words[0] != "-" or words[-1] != ";":
        fail(f"cannot read the net statement: {statement[:80]}")
    name = words[1]
    other = []
    segments = []
    index = 2
    current = None
    while index < len(words) - 1:
        word = words[index]
        if word == "+" and words[index + 1] in ROUTING_KINDS:
            if words[index + 1] != "ROUTED":
                fail(f"{name} has {words[index + 1]} wiring, which the splice does not take")
            current = []
            segments.append(current)
            index += 2
            continue
        if word == "+":
            current = None
        if current is None:
            other.append(word)
        elif word == "NEW":
            current = []
            segments.append(current)
        else:
            current.append(word)
        index += 1
    return name, other, [" ".join(segment) for segment in segments]


def write_net(name, other, segments):
    lines = [f"    - {name} " + " ".join(other)]
    for index, segment in enumerate(segments):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + segment)
    return "\n".join(lines) + " ;\n"


def read_nets(text):
    begin, end = nets_section(text)
    nets = {}
    for statement in statements(text[begin:end]):
        name, other, segments = parse_net(statement)
        nets[name] = (other, segments)
    return nets


# ----------------------------------------------------------------------------
# Shapes by layer
# ----------------------------------------------------------------------------

def segment_layers(segment, vias):
    """Routing layer of a path, and the three layers of each via on it."""
    words = segment.split()
    layers = {words[0]}
    for word in words[1:]:
        if word in vias:
            layers.update(vias[word])
    return layers


def segment_points(segment):
    """The points of a path, with '*' read as the previous coordinate."""
    words = segment.split()
    points = []
    index = 0
    while index < len(words):
        if words[index] == "RECT":
            index = words.index(")", index) + 1
            continue
        if words[index] == "(" and index + 2 < len(words):
            x, y = words[index + 1], words[index + 2]
            if points:
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
            else:
                x, y = int(x), int(y)
            points.append((x, y))
            index = words.index(")", index)
        index += 1
    return points


def joins_at(segments, layer, point, vias):
    """Whether a path on the layer, or a via onto it, has a point there."""
    for segment in segments:
        words = segment.split()
        points = segment_points(segment)
        if words[0] == layer and point in points:
            return True
        if point in points[-1:] and words[-1] in vias and layer in vias[words[-1]]:
            return True
    return False


def straight(segment):
    """Layer, axis, fixed coordinate and span of a plain two-point path."""
    words = segment.split()
    points = segment_points(segment)
    if len(points) != 2 or words.count("(") != 2 or words[-1] != ")" or "RECT" in words:
        return None
    (x1, y1), (x2, y2) = points
    if y1 == y2 and x1 != x2:
        return words[0], "x", y1, (min(x1, x2), max(x1, x2))
    if x1 == x2 and y1 != y2:
        return words[0], "y", x1, (min(y1, y2), max(y1, y2))
    return None


def trim_overlaps(fresh, old):
    """New paths that run along an old path of the same layer keep only the
    part beyond it, so that they start at its end and the wires join at a
    point. The metal that the two draw together stays the same."""
    lines = collections.defaultdict(list)
    for segment in old:
        shape = straight(segment)
        if shape:
            lines[shape[:3]].append(shape[3])
    result = []
    for segment in fresh:
        shape = straight(segment)
        if not shape or shape[:3] not in lines:
            result.append(segment)
            continue
        layer, axis, fixed, (low, high) = shape
        pieces = [(low, high)]
        for old_low, old_high in lines[shape[:3]]:
            kept = []
            for piece_low, piece_high in pieces:
                if old_high <= piece_low or old_low >= piece_high:
                    kept.append((piece_low, piece_high))
                    continue
                if piece_low < old_low:
                    kept.append((piece_low, old_low))
                if piece_high > old_high:
                    kept.append((old_high, piece_high))
            pieces = kept
        for piece_low, piece_high in pieces:
            if axis == "x":
                result.append(f"{layer} ( {piece_low} {fixed} ) ( {piece_high} * )")
            else:
                result.append(f"{layer} ( {fixed} {piece_low} ) ( * {piece_high} )")
    return result


def wire_length(nets):
    """Length of the paths on each layer, in database units."""
    length = collections.Counter()
    for other, segments in nets.values():
        for segment in segments:
            points = segment_points(segment)
            layer = segment.split()[0]
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                length[layer] += abs(x2 - x1) + abs(y2 - y1)
    return length


def layer_table(base, result, vias, units):
    """Wire length and via count of each layer, before and after."""
    base_wire = wire_length(base)
    result_wire = wire_length(result)
    cuts = {name: layers[1] for name, layers in vias.items() if len(layers) == 3}
    base_cuts = collections.Counter()
    result_cuts = collections.Counter()
    for name, count in via_count(base, vias).items():
        base_cuts[cuts.get(name, name)] += count
    for name, count in via_count(result, vias).items():
        result_cuts[cuts.get(name, name)] += count
    print(f"{'layer':<10} {'base':>14} {'result':>14} {'change':>12}")
    for layer in sorted(set(base_wire) | set(result_wire)):
        before = base_wire[layer] / units
        after = result_wire[layer] / units
        print(f"{layer:<10} {before:>11.1f} um {after:>11.1f} um {after - before:>9.1f} um")
    for layer in sorted(set(base_cuts) | set(result_cuts)):
        print(f"{layer:<10} {base_cuts[layer]:>14} {result_cuts[layer]:>14} "
              f"{result_cuts[layer] - base_cuts[layer]:>12}")


def def_units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail("no UNITS in the DEF")
    return int(match.group(1))


def via_count(nets, vias):
    count = collections.Counter()
    for other, segments in nets.values():
        for segment in segments:
            for word in segment.split():
                if word in vias:
                    count[word] += 1
    return count


def held_shapes(nets, vias, held):
    """Per net, the sorted segments that touch a held mask."""
    shapes = {}
    for name, (other, segments) in nets.items():
        touching = sorted(s for s in segments if segment_layers(s, vias) & held)
        if touching:
            shapes[name] = touching
    return shapes


def compare_held(base, result, vias, held):
    before = held_shapes(base, vias, held)
    after = held_shapes(result, vias, held)
    changed = sorted(name for name in set(before) | set(after)
                     if before.get(name) != after.get(name))
    for name in changed[:20]:
        print(f"def_splice: {name} differs on the held masks")
    return changed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--base", required=True, help="routed DEF before the change")
    parser.add_argument("--frozen", required=True, help="frozen table whose layers are the held masks")
    parser.add_argument("--patched", help="DEF with the changed connections and old wires")
    parser.add_argument("--routed", help="DEF of the session that routed the change")
    parser.add_argument("--branches", help="nets whose new wires are added to their old ones")
    parser.add_argument("--plan", help="the change's list of nets routed whole and nets that gain pins")
    parser.add_argument("--output", help="spliced DEF")
    parser.add_argument("--check", help="only compare this DEF with the base on the held masks")
    args = parser.parse_args()

    with open(args.frozen, "rb") as table:
        held = set(tomllib.load(table)["frozen"]["layers"])
    base_text = open(args.base).read()
    vias = via_layers(args.lef, base_text)
    base = read_nets(base_text)

    if args.check:
        result = read_nets(open(args.check).read())
        layer_table(base, result, vias, def_units(base_text))
        changed = compare_held(base, result, vias, held)
        if changed:
            fail(f"{len(changed)} nets of {args.check} differ from the base on {', '.join(sorted(held))}")
        print(f"def_splice: {args.check} equals the base on {', '.join(sorted(held))}")
        return

    for option in ("patched", "routed", "branches", "plan", "output"):
        if getattr(args, option) is None:
            fail(f"--{option} is needed to splice")
    patched_text = open(args.patched).read()
    # Held nets stand in the routed DEF's NETS section too, without wires
    routed = {name: net for name, net in read_nets(open(args.routed).read()).items() if net[1]}
    gaining = {line.split("\t")[1].strip() for line in open(args.plan)
               if line.startswith("branch\t")}
    branches = {}
    for line in open(args.branches):
        if line.strip() and not line.startswith("#"):
            name, layer, x, y = line.split("\t")
            branches[name] = (layer, (int(x), int(y)))

    # Wires of the routed session into the patched nets
    begin, end = nets_section(patched_text)
    body = []
    seen = set()
    added = collections.Counter()
    removed = collections.Counter()
    counts = collections.Counter()
    branch_lengths = {}
    for statement in statements(patched_text[begin:end]):
        name, other, segments = parse_net(statement)
        if name not in routed:
            body.append(statement.rstrip("\n") + "\n")
            continue
        seen.add(name)
        new_segments = routed[name][1]
        if name in branches:
            old = set(segments)
            fresh = [s for s in new_segments if s not in old]
            if not fresh:
                fail(f"{name} has no new wires")
            layer, point = branches[name]
            if not joins_at(fresh, layer, point, vias):
                fail(f"the new wires of {name} do not end at {point} on {layer}, where its old wire is")
            fresh = trim_overlaps(fresh, segments)
            branch_lengths[name] = sum(wire_length({name: ([], fresh)}).values())
            result = segments + fresh
            counts["branched"] += 1
        else:
            result = new_segments
            fresh = [s for s in new_segments if s not in set(segments)]
            kept = set(new_segments)
            for segment in segments:
                if segment not in kept:
                    removed.update(w for w in segment.split() if w in vias)
            if segments and result != segments and sorted(result) != sorted(segments):
                counts["grown" if name in gaining else "moved"] += 1
            elif not segments:
                counts["routed whole"] += 1
        added.update(w for s in fresh for w in s.split() if w in vias)
        body.append(write_net(name, other, result))
    missing = set(routed) - seen
    if missing:
        fail(f"{len(missing)} routed nets are not in the patched DEF, first {sorted(missing)[0]}")
    missing = set(branches) - seen
    if missing:
        fail(f"{len(missing)} branched nets have no new wires, first {sorted(missing)[0]}")

    text = patched_text[:begin] + "\n" + "".join(body) + patched_text[end:]
    with open(args.output, "w") as output:
        output.write(text)

    # Via counts: the splice adds the new vias to the patched DEF's
    patched_vias = via_count(read_nets(patched_text), vias)
    spliced = read_nets(text)
    spliced_vias = via_count(spliced, vias)
    base_vias = via_count(base, vias)
    print(f"def_splice: {counts['routed whole']} nets routed whole, {counts['branched']} branched, "
          f"{counts['grown']} within the masks grown, {counts['moved']} others moved to make way")
    print(f"{'via':<30} {'base':>8} {'patched':>8} {'added':>8} {'removed':>8} {'spliced':>8}")
    wrong = []
    for name in sorted(set(base_vias) | set(spliced_vias) | set(added)):
        expected = patched_vias[name] + added[name] - removed[name]
        print(f"{name:<30} {base_vias[name]:>8} {patched_vias[name]:>8} {added[name]:>8} "
              f"{removed[name]:>8} {spliced_vias[name]:>8}")
        if spliced_vias[name] != expected:
            wrong.append(name)
    if wrong:
        fail(f"via counts of the spliced DEF do not add up for {', '.join(wrong)}")

    units = def_units(base_text)
    for name, length in sorted(branch_lengths.items(), key=lambda item: -item[1]):
        print(f"branch {name:<40} {length / units:>8.1f} um")
    layer_table(base, spliced, vias, units)
    changed = compare_held(base, spliced, vias, held)
    if changed:
        fail(f"{len(changed)} nets differ from the base on {', '.join(sorted(held))}")
    print(f"def_splice: {args.output} equals the base on {', '.join(sorted(held))}")


if __name__ == "__main__":
    main()
