#!/usr/bin/env bash
# ============================================================================
# eco_route.sh
# Held-wire route of the changed nets until the router's DRC is clean
# ============================================================================

# Run as: flow/eco_route.sh ECO_DIR BASE_DEF
#
# The router's own checker is run on each spliced DEF, with every net
# regular, in boxes around the nets routed so far (one a cluster of
# overlapping net boxes, flow/eco_drc.tcl), and compared with the same boxes
# of the base. Both nets of each new marker are routed again in the next
# round, with the next seed, on the last round's DEF with every other wire
# held; from the fourth round on, so are the signal nets within 0.15 um of the
# marker. Nets that the router leaves with markers are released in the same
# way, with the signal nets near a marker on an obstruction. Ten rounds at
# most.

set -euo pipefail

eco_dir=$1
base_def=$2
openroad="setarch -R openroad -no_init -no_splash -threads ${THREADS:-10} -exit"
rounds=10

rm -rf "$eco_dir"/round_* "$eco_dir/routed.def" "$eco_dir/rerouted_nets.txt"
cp "$eco_dir/changed_nets.txt" "$eco_dir/rerouted_nets.txt"
previous=$eco_dir/placed.def
list=$eco_dir/changed_nets.txt

for round in $(seq 1 $rounds); do
    work=$eco_dir/round_$round
    mkdir -p "$work"
    ln -s "$(realpath "$previous")" "$work/placed.def"
    cp "$list" "$work/changed_nets.txt"

    # A route that the router leaves with markers on held wires is tried
    # again from the same DEF with those nets released
    if ECO_DIR=$work ECO_SEED=$((round - 1)) $openroad flow/eco_route.tcl 2>&1 | tee "$work/route.log"; then
        DRC_DEF=$work/routed.def DRC_NETS=$eco_dir/rerouted_nets.txt DRC_OUT=$work/drc_routed.rpt \
            $openroad flow/eco_drc.tcl 2>&1 | tee "$work/drc_routed.log"
        DRC_DEF=$base_def DRC_NETS=$eco_dir/rerouted_nets.txt DRC_BOX=$work/drc_box.txt \
            DRC_OUT=$work/drc_base.rpt $openroad flow/eco_drc.tcl 2>&1 | tee "$work/drc_base.log"
        mode=check
    elif [[ -s $work/drc.rpt ]]; then
        mode=router
    else
        exit 1
    fi

    status=0
    python3 - "$mode" "$eco_dir" "$work" "$round" <<'PYTHON' || status=$?
import re
import sys

mode, eco_dir, work, round_number = sys.argv[1:5]


def markers(path):
    text = open(path).read()
    found = set()
    for block in re.split(r"^(?=violation type:)", text, flags=re.M):
        if not block.startswith("violation type:"):
            continue
        kind = re.search(r"^violation type: (.+)$", block, re.M)
        sources = re.search(r"^\s*srcs: (.*)$", block, re.M)
        place = re.search(r"^\s*bbox = (.+)$", block, re.M)
        if not (kind and sources and place):
            sys.exit("eco_route: unreadable marker in %s: %s" % (path, block[:80]))
        found.add((kind.group(1).strip(), place.group(1).strip(), tuple(sorted(sources.group(1).split()))))
    return found


def nets_of(found):
    return {source[4:] for _, _, sources in found for source in sources if source.startswith("net:")}


# Signal nets whose wires pass within the margin of a marker. Clock nets stay
# held unless a marker names them.
def nets_near(def_path, found, margin_um):
    boxes = []
    for _, place, _ in found:
        numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", place)[:4]]
        boxes.append((min(numbers[0], numbers[2]) - margin_um, min(numbers[1], numbers[3]) - margin_um,
                      max(numbers[0], numbers[2]) + margin_um, max(numbers[1], numbers[3]) + margin_um))
    text = open(def_path).read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start, end = text.index("\nNETS "), text.index("\nEND NETS")
    near = set()
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        if "+ USE CLOCK" in entry:
            continue
        tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
        last = None
        skip = False
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                last = None
            elif token == "RECT":
                skip = True
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                index = close
                if skip:
                    skip = False
                elif len(values) in (2, 3) and all(re.fullmatch(r"-?\d+|\*", value) for value in values[:2]):
                    if last is None and "*" in values[:2]:
                        index += 1
                        continue
                    x = float(values[0]) / scale if values[0] != "*" else last[0]
                    y = float(values[1]) / scale if values[1] != "*" else last[1]
                    other = last if last is not None else (x, y)
                    if any(min(x, other[0]) <= box[2] and max(x, other[0]) >= box[0] and
                           min(y, other[1]) <= box[3] and max(y, other[1]) >= box[1] for box in boxes):
                        near.add(name)
                        break
                    last = (x, y)
            index += 1
    return near


listed = [line.strip() for line in open(work + "/changed_nets.txt") if line.strip()]
if mode == "check":
    found = markers(work + "/drc_routed.rpt") - markers(work + "/drc_base.rpt")
    if not found:
        print("eco_route: no new marker around the routed nets")
        sys.exit(0)
    label = "new marker"
    following = nets_of(found)
    if int(round_number) > 3:
        following |= nets_near(work + "/routed.def", found, 0.15)
    following = sorted(following)
else:
    found = markers(work + "/drc.rpt")
    label = "router marker"
    held = nets_of(found) - set(listed)
    # An obstruction is a held M2 or M3 shape, so the signal nets that pass
    # by such a marker are released with it
    blocked = {marker for marker in found if "obstruction:" in marker[2]}
    if blocked:
        held |= nets_near(work + "/placed.def", blocked, 0.15) - set(listed)
    if not held:
        print("eco_route: the router left %d markers between listed nets" % len(found))
        sys.exit(1)
    following = listed + sorted(held)
for kind, place, sources in sorted(found):
    print("eco_route: %s %s at %s, %s" % (label, kind, place, " ".join(sources)))
if any(not any(source.startswith("net:") for source in sources) for _, _, sources in found):
    print("eco_route: a marker names no net")
    sys.exit(1)

rerouted = [line.strip() for line in open(eco_dir + "/rerouted_nets.txt") if line.strip()]
with open(eco_dir + "/rerouted_nets.txt", "a") as handle:
    handle.writelines(name + "\n" for name in following if name not in rerouted)
with open(work + "/next_nets.txt", "w") as handle:
    handle.writelines(name + "\n" for name in following)
print("eco_route: %d nets go to the next round: %s" % (len(following), " ".join(following)))
sys.exit(2)
PYTHON

    case $status in
        0)
            cp "$work/routed.def" "$eco_dir/routed.def"
            echo "eco_route: clean after $round round(s), $(wc -l < "$eco_dir/rerouted_nets.txt") nets routed"
            exit 0
            ;;
        2)
            if [[ $mode == check ]]; then
                previous=$work/routed.def
            fi
            list=$work/next_nets.txt
            ;;
        *)
            exit 1
            ;;
    esac
done

echo "eco_route: markers are left after $rounds rounds"
exit 1
