#!/usr/bin/env python3
# ============================================================================
# eco_splice.py
# Routed ECO nets spliced into the patched DEF
# ============================================================================

# Usage: eco_splice.py --placed DEF --routed DEF --nets LIST --drc RPT
#                      --output DEF --report TXT
# Every other statement of the placed DEF is copied as it stands. The output
# is written only if every check passes, and the script exits 1 otherwise.

import argparse
import os
import re
import sys

SECTION = re.compile(r"^([A-Z]+) (\d+) ;\s*$")
ENTRY = re.compile(r"^\s*- (\S+)")
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def read_def(path):
    """Lines of the file, with each section's span and its entries."""
    with open(path) as handle:
        lines = handle.readlines()
    sections = {}
    index = 0
    while index < len(lines):
        match = SECTION.match(lines[index])
        if not match:
            index += 1
            continue
        name = match.group(1)
        end = index + 1
        while end < len(lines) and lines[end].strip() != f"END {name}":
            end += 1
        if end == len(lines):
            raise DefError(f"{path}: {name} has no END")
        entries = []
        for number in range(index + 1, end):
            entry = ENTRY.match(lines[number])
            if entry:
                entries.append([entry.group(1), number, number + 1])
            elif entries:
                entries[-1][2] = number + 1
        sections[name] = {"start": index, "end": end, "count": int(match.group(2)),
                          "entries": [(n, "".join(lines[a:b])) for n, a, b in entries]}
        index = end + 1
    return lines, sections


def units(lines):
    for line in lines:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            return int(match.group(1))
    raise DefError("no UNITS DISTANCE MICRONS")


def split_routing(text):
    """Tokens of a NETS entry as (statement without wiring, wiring)."""
    tokens = text.split()
    if tokens[-1] != ";":
        raise DefError(f"entry does not end with ';': {tokens[:4]}")
    tokens = tokens[:-1]
    start = None
    for index in range(len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] in ROUTING:
            start = index
            break
    if start is None:
        return tokens, []
    end = start + 2
    while end < len(tokens) and tokens[end] != "+":
        end += 1
    return tokens[:start] + tokens[end:], tokens[start:end]


def measure(wiring):
    """Wire length in DEF units and via count of one net's wiring."""
    length = 0
    vias = 0
    index = 0
    previous = None
    expect_layer = False
    while index < len(wiring):
        token = wiring[index]
        if token == "+" or token == "NEW":
            previous = None
            expect_layer = True
            index += 1
            if token == "+":
                index += 1
            continue
        if expect_layer:
            expect_layer = False
            index += 1
            continue
        if token == "(":
            close = wiring.index(")", index)
            values = wiring[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = close + 1
        elif token == "RECT":
            index = wiring.index(")", index) + 1
        elif token == "VIRTUAL":
            close = wiring.index(")", index)
            previous = (int(wiring[index + 2]), int(wiring[index + 3]))
            index = close + 1
        elif token in {"MASK", "STYLE", "TAPERRULE"}:
            index += 2
        elif token == "TAPER":
            index += 1
        else:
            vias += 1
            index += 1
    return length, vias


def drc_markers(path):
    """Marker count and the nets named in the markers. The router writes an
    empty report when it leaves none."""
    if not os.path.exists(path):
        raise DefError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    return (len(re.findall(r"^\s*violation type", text, re.M)),
            set(re.findall(r"net:(\S+)", text)))


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

def splice(placed_path, routed_path, names):
    placed_lines, placed = read_def(placed_path)
    _, routed = read_def(routed_path)
    faults = []

    placed_nets = dict(placed["NETS"]["entries"])
    routed_nets = dict(routed["NETS"]["entries"])
    wiring = {}
    for name in names:
        if name not in placed_nets:
            faults.append(f"{name} is not in the NETS of placed.def")
            continue
        if name not in routed_nets:
            faults.append(f"{name} is not in the NETS of the routed DEF")
            continue
        placed_rest, placed_wiring = split_routing(placed_nets[name])
        routed_rest, routed_wiring = split_routing(routed_nets[name])
        if not routed_wiring:
            faults.append(f"{name} was not routed")
        if placed_rest != routed_rest:
            faults.append(f"{name} differs outside its wiring: {' '.join(routed_rest)}")
        wiring[name] = routed_wiring

    # Vias of the routed DEF that placed.def lacks are added. Those of the
    # same name must agree, or the spliced wiring would mean other shapes.
    placed_vias = dict(placed.get("VIAS", {"entries": []})["entries"])
    new_vias = []
    for name, text in routed.get("VIAS", {"entries": []})["entries"]:
        if name in placed_vias:
            if placed_vias[name].split() != text.split():
                faults.append(f"via {name} differs between placed.def and the routed DEF")
        elif any(name in tokens for tokens in wiring.values()):
            new_vias.append((name, text))

    output = []
    replaced = dict((name, routed_nets[name]) for name in wiring)
    nets = placed["NETS"]
    vias = placed.get("VIAS")
    index = 0
    while index < len(placed_lines):
        if vias and index == vias["start"]:
            output.append(f"VIAS {vias['count'] + len(new_vias)} ;\n")
            output.extend(placed_lines[vias["start"] + 1:vias["end"]])
            output.extend(text for _, text in new_vias)
            index = vias["end"]
            continue
        if not vias and new_vias and SECTION.match(placed_lines[index]) \
                and SECTION.match(placed_lines[index]).group(1) in {"NONDEFAULTRULES", "REGIONS", "COMPONENTS"}:
            output.append(f"VIAS {len(new_vias)} ;\n")
            output.extend(text for _, text in new_vias)
            output.append("END VIAS\n")
            vias = {"start": -1}
        if index == nets["start"]:
            output.append(placed_lines[index])
            for name, text in nets["entries"]:
                output.append(replaced.get(name, text))
            index = nets["end"]
            continue
        output.append(placed_lines[index])
        index += 1
    return output, wiring, new_vias, faults


# ----------------------------------------------------------------------------
# Held statements
# ----------------------------------------------------------------------------

def compare(placed_path, output_path, names):
    """Statements of the output that differ from placed.def, other than the
    changed nets and the added vias."""
    placed_lines, placed = read_def(placed_path)
    output_lines, output = read_def(output_path)
    faults = []

    placed_nets = placed["NETS"]["entries"]
    output_nets = output["NETS"]["entries"]
    if [n for n, _ in placed_nets] != [n for n, _ in output_nets]:
        faults.append("the NETS of the output list other nets or another order")
    held_changed = sum(1 for (name, text), (_, new) in zip(placed_nets, output_nets)
                       if name not in names and text != new)

    placed_vias = placed.get("VIAS", {"entries": []})["entries"]
    output_vias = output.get("VIAS", {"entries": []})["entries"]
    if output_vias[:len(placed_vias)] != placed_vias:
        faults.append("a via of placed.def was changed")

    def outside(lines, sections):
        kept = []
        skip = set()
        for name in ("VIAS", "NETS"):
            if name in sections:
                skip.update(range(sections[name]["start"], sections[name]["end"] + 1))
        for number, line in enumerate(lines):
            if number not in skip:
                kept.append(line)
        return kept

    if outside(placed_lines, placed) != outside(output_lines, output):
        faults.append("statements outside VIAS and NETS differ from placed.def")
    return held_changed, faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Splice routed ECO nets into a DEF")
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        raise DefError(f"{args.nets} names no net")

    output, wiring, new_vias, faults = splice(args.placed, args.routed, names)
    markers, marker_nets = drc_markers(args.drc)
    blocking = sorted(marker_nets - set(names))
    if markers:
        faults.append(f"{markers} DRC markers left by the router")
    if blocking:
        faults.append(f"held nets in markers ({' '.join(blocking)}) are routed again "
                      "if changed_nets.txt lists them")

    staged = args.output + ".part"
    with open(staged, "w") as handle:
        handle.writelines(output)
    held_changed, compare_faults = compare(args.placed, staged, set(names))
    faults.extend(compare_faults)
    if held_changed:
        faults.append(f"{held_changed} held nets differ from placed.def")

    dbu = units(output)
    rows = []
    total_length = 0
    total_vias = 0
    for name in names:
        length, vias = measure(wiring.get(name, []))
        total_length += length
        total_vias += vias
        rows.append(f"  {name:<40} {length / dbu:>10.3f} {vias:>6d}\n")

    with open(args.report, "w") as handle:
        handle.write(f"placed DEF            {args.placed}\n")
        handle.write(f"routed DEF            {'not written' if faults else args.output}\n")
        handle.write(f"nets routed           {sum(1 for w in wiring.values() if w)} of {len(names)}\n")
        handle.write(f"wire length (um)      {total_length / dbu:.3f}\n")
        handle.write(f"vias                  {total_vias}\n")
        handle.write(f"vias added to VIAS    {len(new_vias)}\n")
        handle.write(f"DRC markers           {markers}\n")
        handle.write(f"held nets changed     {held_changed}\n")
        handle.write(f"held nets in markers  {' '.join(blocking) if blocking else 'none'}\n")
        handle.write(f"result                {'FAIL' if faults else 'PASS'}\n")
        handle.write("\n  net                                      length (um)   vias\n")
        handle.writelines(rows)
        for fault in faults:
            handle.write(f"FAULT: {fault}\n")

    if faults:
        os.remove(staged)
        for fault in faults:
            print(f"eco_splice: {fault}", file=sys.stderr)
        return 1
    os.replace(staged, args.output)
    print(f"eco_splice: {len(names)} nets spliced, {total_length / dbu:.3f} um, "
          f"{total_vias} vias, {markers} markers, {held_changed} held nets changed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DefError, OSError, ValueError, KeyError) as error:
        print(f"eco_splice: {error}", file=sys.stderr)
        sys.exit(1)
