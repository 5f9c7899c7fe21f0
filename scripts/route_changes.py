#!/usr/bin/env python3
"""Route changes between two DEF files."""

import argparse
import re
import sys


def read_nets(path, section):
    """Map each net of a DEF section to its connections and its set of route segments."""
    nets = {}
    inside = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if re.match(rf"^{section}\s+\d+\s*;", stripped):
                    inside = True
                continue
            if stripped.startswith(f"END {section}"):
                break
            if stripped.startswith("- ") and name is None:
                name = stripped.split()[1]
                text = [stripped]
            elif name is not None:
                text.append(stripped)
            if name is not None and stripped.endswith(";"):
                nets[name] = split_net(" ".join(text))
                name = None
    if not inside:
        raise ValueError(f"{path} has no {section} section")
    return nets


def split_net(text):
    """Split a net's statement into its pins and its route segments."""
    routed = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    head = text[:routed.start()] if routed else text
    pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    segments = set()
    if routed:
        body = text[routed.start():]
        for piece in re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", body):
            piece = " ".join(piece.replace(";", " ").split())
            if piece and not piece.startswith("+ USE") and not piece.startswith("USE"):
                piece = re.sub(r"\s*\+ USE \S+.*$", "", piece)
                segments.add(piece)
    return pins, segments


def segment_layers(segment):
    """Give the layer of a segment and the vias it places."""
    words = segment.split()
    layers = {words[0]} if words else set()
    for word in words[1:]:
        if re.match(r"^[A-Za-z]\w*$", word) and word not in {"MASK", "RECT", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE"}:
            layers.add(word)
    return layers


def changed_names(path):
    """Read the nets that a change list names or makes, and the tie nets of the spares it takes."""
    names = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            verb = words[0]
            if verb == "take" and len(words) == 2:
                match = re.match(r"^(spare_(?:logic|register)_\d+_\d+)_", words[1])
                if not match:
                    raise ValueError(f"{path} line {number}: {words[1]} is no spare name")
                names.add(match.group(1) + "_tie_low")
            elif verb == "net" and len(words) == 2:
                names.add(words[1])
            elif verb in ("cut", "join") and len(words) == 3:
                names.add(words[2])
            else:
                raise ValueError(f"{path} line {number} is not a change: {line.strip()}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--changes", required=True, help="the change list")
    parser.add_argument("--report", required=True)
    parser.add_argument("--self-test", action="store_true",
                        help="drop one supply segment from the second layout, which must fail")
    args = parser.parse_args()

    print(f"route changes: reading {args.before} and {args.after}")
    try:
        named = changed_names(args.changes)
        before = read_nets(args.before, "NETS")
        after = read_nets(args.after, "NETS")
        special_before = read_nets(args.before, "SPECIALNETS")
        special_after = read_nets(args.after, "SPECIALNETS")
    except (OSError, ValueError) as error:
        print(f"route changes: FAIL: {error}")
        return 1
    if args.self_test:
        name = sorted(special_after)[0]
        pins, segments = special_after[name]
        dropped = sorted(segments)[0]
        special_after[name] = (pins, segments - {dropped})
        print(f"route changes: self-test, one segment of {name} dropped from the second layout: {dropped}")

    lines = [f"# Nets whose pins or wires differ between {args.before} and {args.after}"]
    rows = []
    layers_named = set()
    layers_other = set()
    for name in sorted(set(before) | set(after)):
        old_pins, old_segments = before.get(name, (frozenset(), set()))
        new_pins, new_segments = after.get(name, (frozenset(), set()))
        if old_pins == new_pins and old_segments == new_segments:
            continue
        moved = old_segments ^ new_segments
        layers = set()
        for segment in moved:
            layers |= segment_layers(segment)
        kind = "named" if name in named else "other"
        (layers_named if kind == "named" else layers_other).update(layers)
        state = "new" if name not in before else "removed" if name not in after else "changed"
        rows.append((kind, name, state, len(old_segments), len(new_segments), " ".join(sorted(layers))))
    special = sorted(name for name in set(special_before) | set(special_after)
                     if special_before.get(name) != special_after.get(name))

    lines.append(f"{'kind':6} {'net':60} {'state':8} {'before':>6} {'after':>6}  layers")
    for row in rows:
        lines.append(f"{row[0]:6} {row[1]:60} {row[2]:8} {row[3]:6d} {row[4]:6d}  {row[5]}")
    named_count = sum(1 for row in rows if row[0] == "named")
    other_count = len(rows) - named_count
    lines.append(f"# nets named by the change list: {named_count} of {len(named)} rerouted, on {' '.join(sorted(layers_named)) or 'no layer'}")
    lines.append(f"# other nets whose wires the router moved: {other_count}, on {' '.join(sorted(layers_other)) or 'no layer'}")
    lines.append(f"# supply nets changed: {len(special)} {' '.join(special)}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[-3:]:
        print(f"route changes: {line[2:]}")
    print(f"route changes: report in {args.report}")
    if args.self_test:
        if special:
            print("route changes: self-test passed, the dropped supply segment failed the comparison")
            return 0
        print("route changes: self-test FAILED, the dropped supply segment went unseen")
        return 1
    if special:
        print("route changes: FAIL: the supply wiring changed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
