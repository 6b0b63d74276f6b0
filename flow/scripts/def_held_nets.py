#!/usr/bin/env python3
# ============================================================================
# def_held_nets.py
# Routed nets of a DEF held as special wiring, and routed nets spliced back
# ============================================================================
"""Steps of the partition's timing ECO route.

hold IN OUT [FREED]
    Writes a copy of the DEF in which every net with routing is moved from
    NETS to SPECIALNETS, its segments, vias and patches as special wiring of
    the same shapes. The router treats special wiring as fixed, so that in a
    session on the copy it routes only the nets that the edit left without
    wires and passes over no other net. The nets named in the file FREED,
    one a line, stay in NETS without their wires, to be routed again.

splice ORIGINAL ROUTED OUT
    Writes ORIGINAL with the NETS entry of each net that ROUTED, the copy's
    session's DEF after routing, has in its NETS section taken from there.
    Every net that ORIGINAL leaves unrouted must be among them.

free REPORT EDIT
    Prints, one a line, each net of EDIT's NETS section that a marker of the
    routing round's report REPORT names, to be routed again in the next
    round. Supply nets stay held; a marker that names only those is counted
    on standard error.

names DEF
    Prints, one a line, each net that DEF's NETS section holds with wiring.

markers REPORT ROUTED EDIT LAST
    Reads the router's marker report REPORT and prints, one a line, each
    net of EDIT's NETS section that a marker names, where that marker names
    a routed net and is not one that the last round's router judged itself:
    the rules that the rounds' router could not see, against held wiring
    or supply wiring, or against a net that an earlier round routed, which
    the last round held. The routed nets are those of every round, which
    ROUTED lists one a line (or holds with wiring in its NETS section,
    where it is a DEF); LAST is the last round's routed DEF. Markers among
    the last round's nets alone, which its router judged, and markers
    among nets that no round routed are counted on standard error and left
    out.

The reports print names without the DEF's escapes, and are matched so. A
net that a report names and the DEF does not hold, and any line that the
parser does not know, stop it with an error.
"""

import re
import sys

# Default wire widths of the kit's technology LEF, in database units at 1000
# per micron; the non-default rules of the clock tree keep these widths.
WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32,
          "M8": 40, "M9": 40}

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def section(lines, name):
    """Index of the section's header and of its END line."""
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def entries(body):
    """The section's entries, each as its text from '-' to ';'."""
    text = "".join(body)
    result = []
    for chunk in re.split(r"(?m)^\s*- ", text):
        chunk = chunk.strip()
        if not chunk:
            continue
        if not chunk.endswith(";"):
            raise SystemExit(f"def_held_nets: entry without its ';': {chunk[:80]}")
        result.append(chunk)
    return result


def net_name(entry):
    return entry.split(None, 1)[0]


def is_routed(entry):
    return "+ ROUTED" in entry or "+ FIXED" in entry or "+ COVER" in entry


def extend(point, other, half, ext):
    """An end point moved outward along its segment by the wire's extension."""
    x, y = point
    ox, oy = other
    amount = half if ext is None else ext
    if x == ox:
        y = y + amount if y > oy else y - amount
    elif y == oy:
        x = x + amount if x > ox else x - amount
    else:
        raise SystemExit(f"def_held_nets: segment not straight: {point} {other}")
    return x, y


def special_entry(entry):
    """The entry of a routed net as the same shapes of special wiring."""
    head, _, routing = entry.rstrip(";").partition("+ ROUTED")
    if not routing:
        raise SystemExit(f"def_held_nets: net {net_name(entry)} has no ROUTED wiring")
    connections = re.match(r"(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", head.strip())
    use = re.search(r"\+ USE (\w+)", head)
    wires = []
    rects = []
    for statement in re.split(r"\bNEW\b", routing):
        tokens = statement.split()
        layer = tokens[0]
        rest = " ".join(tokens[1:])
        rest = re.sub(r"^TAPER\s+", "", rest)
        width = WIDTHS[layer]
        points = []
        position = 0
        while True:
            match = POINT.match(rest, position)
            if not match:
                break
            x, y, ext = match.groups()
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            points.append((x, y, None if ext is None else int(ext)))
            position = match.end()
            while position < len(rest) and rest[position] == " ":
                position += 1
        tail = rest[position:].strip()
        if not points:
            raise SystemExit(f"def_held_nets: no point in '{statement.strip()}'")
        if len(points) == 2 and not tail:
            (x1, y1, e1), (x2, y2, e2) = points
            a = extend((x1, y1), (x2, y2), width // 2, e1)
            b = extend((x2, y2), (x1, y1), width // 2, e2)
            wires.append(f"{layer} {width} ( {a[0]} {a[1]} ) ( {b[0]} {b[1]} )")
        elif len(points) == 1 and re.fullmatch(r"\w+", tail):
            x, y, _ = points[0]
            wires.append(f"{layer} {width} ( {x} {y} ) {tail}")
        elif len(points) == 1 and tail.startswith("RECT"):
            numbers = re.findall(r"-?\d+", tail)
            if len(numbers) != 4:
                raise SystemExit(f"def_held_nets: patch not read: '{statement.strip()}'")
            x, y, _ = points[0]
            dx1, dy1, dx2, dy2 = (int(n) for n in numbers)
            rects.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
        else:
            raise SystemExit(f"def_held_nets: wiring not read: '{statement.strip()}'")
    lines = [f"- {connections.group(1)}{connections.group(2)}"]
    if use:
        lines.append(f"  + USE {use.group(1)}")
    lines.append("  + ROUTED " + "\n    NEW ".join(wires))
    lines.extend("  " + rect for rect in rects)
    lines.append("  ;")
    return "\n".join(lines) + "\n"


def unrouted(entry):
    """The entry without its wiring."""
    head = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b", entry, maxsplit=1)[0].rstrip()
    return head + " ;"


def hold(source, target, freed_file=None):
    with open(source) as handle:
        lines = handle.readlines()
    freed = set()
    if freed_file:
        with open(freed_file) as handle:
            freed = {line.strip() for line in handle if line.strip()}
    nets_start, nets_end = section(lines, "NETS")
    special_start, special_end = section(lines, "SPECIALNETS")
    nets = entries(lines[nets_start + 1:nets_end])
    names = {net_name(entry) for entry in nets}
    missing = freed - names
    if missing:
        raise SystemExit(f"def_held_nets: freed nets not in the DEF: {sorted(missing)[:5]}")
    held = [entry for entry in nets if is_routed(entry) and net_name(entry) not in freed]
    free = [unrouted(entry) if net_name(entry) in freed and is_routed(entry) else entry
            for entry in nets if not is_routed(entry) or net_name(entry) in freed]
    specials = entries(lines[special_start + 1:special_end])
    if special_start > nets_start:
        raise SystemExit("def_held_nets: SPECIALNETS is expected ahead of NETS")
    out = lines[:special_start]
    out.append(f"SPECIALNETS {len(specials) + len(held)} ;\n")
    out.extend(lines[special_start + 1:special_end])
    out.extend(special_entry(entry) for entry in held)
    out.extend(lines[special_end:nets_start])
    out.append(f"NETS {len(free)} ;\n")
    out.extend(f"    - {entry}\n" for entry in free)
    out.extend(lines[nets_end:])
    with open(target, "w") as handle:
        handle.writelines(out)
    print(f"def_held_nets: {len(held)} routed nets held as special wiring, {len(free)} left to route "
          f"({len(freed)} of them freed)")


def splice(original, routed, target):
    with open(original) as handle:
        lines = handle.readlines()
    with open(routed) as handle:
        routed_lines = handle.readlines()
    start, end = section(lines, "NETS")
    routed_start, routed_end = section(routed_lines, "NETS")
    new = {net_name(entry): entry for entry in entries(routed_lines[routed_start + 1:routed_end])}
    out_entries = []
    spliced = 0
    for entry in entries(lines[start + 1:end]):
        name = net_name(entry)
        if name in new:
            if not is_routed(new[name]):
                raise SystemExit(f"def_held_nets: net {name} is not routed in {routed}")
            entry = new[name]
            spliced += 1
        elif not is_routed(entry):
            raise SystemExit(f"def_held_nets: net {name} is routed in neither DEF")
        out_entries.append(f"    - {entry}\n")
    out = lines[:start + 1] + out_entries + lines[end:]
    with open(target, "w") as handle:
        handle.writelines(out)
    print(f"def_held_nets: {spliced} routed nets spliced in")


def routed_names(source):
    with open(source) as handle:
        lines = handle.readlines()
    start, end = section(lines, "NETS")
    return [net_name(entry) for entry in entries(lines[start + 1:end]) if is_routed(entry)]


def plain(name):
    """A net's name without the DEF's escapes, as the router's reports print it."""
    return name.replace("\\", "")


def def_names(source):
    """Signal nets (NETS) and supply nets (SPECIALNETS) of a DEF, each keyed by
    the plain name and giving the DEF's own."""
    with open(source) as handle:
        lines = handle.readlines()
    start, end = section(lines, "NETS")
    special_start, special_end = section(lines, "SPECIALNETS")
    signal = {plain(net_name(entry)): net_name(entry) for entry in entries(lines[start + 1:end])}
    supply = {plain(net_name(entry)): net_name(entry)
              for entry in entries(lines[special_start + 1:special_end])}
    return signal, supply


def read_markers(report, signal, supply):
    """The markers of a router's report, each with the plain names of its nets.
    A net that is in neither section of the DEF stops the parser, since a
    name that matches nothing would leave its marker unmended."""
    found = []
    with open(report) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("violation type:"):
                found.append({"type": text.split(":", 1)[1].strip(), "nets": None})
            elif text.startswith("srcs:"):
                if not found or found[-1]["nets"] is not None:
                    raise SystemExit(f"def_held_nets: sources without a marker in {report}: {text}")
                found[-1]["nets"] = [plain(item[4:]) for item in text.split()[1:] if item.startswith("net:")]
            elif text and not (text.startswith("bbox") or text.startswith("congestion")
                               or text.startswith("comment") or text.startswith("id:")):
                raise SystemExit(f"def_held_nets: line not read in {report}: {text}")
    if any(marker["nets"] is None for marker in found):
        raise SystemExit(f"def_held_nets: a marker without sources in {report}")
    for marker in found:
        unknown = [net for net in marker["nets"] if net not in signal and net not in supply]
        if unknown:
            raise SystemExit(f"def_held_nets: {report} names nets that the DEF does not hold: {unknown[:5]}")
    return found


def free(report, edit_def):
    """Signal nets that the markers of a routing round name."""
    signal, supply = def_names(edit_def)
    found = read_markers(report, signal, supply)
    named = set()
    supply_only = 0
    for marker in found:
        nets = [signal[net] for net in marker["nets"] if net in signal]
        if nets:
            named.update(nets)
        else:
            supply_only += 1
    print(f"def_held_nets: {len(found)} markers name {len(named)} signal nets, "
          f"{supply_only} markers name none", file=sys.stderr)
    for name in sorted(named):
        print(name)


def markers(report, routed, edit_def, last):
    if routed.endswith(".def"):
        routed_set = {plain(name) for name in routed_names(routed)}
    else:
        with open(routed) as handle:
            routed_set = {plain(line.strip()) for line in handle if line.strip()}
    last_set = {plain(name) for name in routed_names(last)}
    if not last_set <= routed_set:
        sys.exit("def_held_nets: the last round routed nets that the routed list does not hold")
    signal, supply = def_names(edit_def)
    found = read_markers(report, signal, supply)
    named = set()
    left = 0
    for marker in found:
        nets = set(marker["nets"])
        if nets & routed_set and not nets <= last_set:
            named.update(signal[net] for net in marker["nets"] if net in signal)
        else:
            left += 1
    print(f"def_held_nets: {len(found)} markers, {len(found) - left} on routed nets that the last round's "
          f"router did not judge, {left} left out", file=sys.stderr)
    for name in sorted(named):
        print(name)


if __name__ == "__main__":
    if len(sys.argv) in (4, 5) and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "splice":
        splice(sys.argv[2], sys.argv[3], sys.argv[4])
    elif len(sys.argv) == 6 and sys.argv[1] == "markers":
        markers(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "free":
        free(*sys.argv[2:])
    elif len(sys.argv) == 3 and sys.argv[1] == "names":
        for name in routed_names(sys.argv[2]):
            print(name)
    else:
        raise SystemExit(__doc__)
