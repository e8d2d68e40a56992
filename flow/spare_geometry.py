# ============================================================================
# spare_geometry.py
# M1 and M2 shapes of cells, vias and routed wires, read from LEF and DEF
# ============================================================================

# Shared by flow/spare_sites.py, which places the spare lines clear of held
# wires, and flow/spare_nets.py, which lists the held nets that still cross a
# spare. Units are database units of the DEF (nm); a failure to read a file
# raises SystemExit with a message, so that no caller goes on with a partial
# picture.

import re
import sys

LAYERS = ("M1", "M2")
WIDTH = 18            # nm: M1 and M2 wire width
BUCKET = 1000         # nm: side of a search bucket


def fail(tool, message):
    print(f"{tool}: FAIL: {message}")
    sys.exit(1)


def read_lefs(paths, tool):
    """Sizes and M1/M2 shapes of every macro, and the shapes of every LEF via."""
    sizes, shapes, vias = {}, {}, {}
    for lef in paths:
        macro = via = layer = None
        try:
            handle = open(lef)
        except OSError as error:
            fail(tool, f"cannot read {lef}: {error}")
        for line in handle:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro, via, layer = fields[1], None, None
                shapes[macro] = []
            elif fields[0] == "VIA" and len(fields) >= 2 and macro is None:
                via, layer = fields[1], None
                vias[via] = []
            elif fields[0] == "END" and len(fields) >= 2 and fields[1] in (macro, via):
                macro = via = layer = None
            elif fields[0] == "SIZE" and macro:
                sizes[macro] = (round(float(fields[1]) * 1000), round(float(fields[3]) * 1000))
            elif fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] == "RECT" and layer in LAYERS and (macro or via):
                box = tuple(round(float(value) * 1000) for value in fields[1:5])
                (shapes[macro] if macro else vias[via]).append((layer, *box))
    return sizes, shapes, vias


def read_def_vias(text, vias):
    """The DEF's own vias, added to the LEF's."""
    if "\nVIAS " not in text:
        return
    section = text[text.index("\nVIAS "):text.index("\nEND VIAS")]
    for statement in section.split(";"):
        match = re.search(r"- (\S+)", statement)
        if match:
            vias[match.group(1)] = [
                (layer, int(x0), int(y0), int(x1), int(y1))
                for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ RECT (M[12]) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]


def components(text):
    """(name, master, x, y, orient) of every placed component."""
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    return [(name, master, int(x), int(y), orient) for name, master, x, y, orient in re.findall(
        r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section)]


def cell_shapes(master, x, y, orient, sizes, shapes, tool, margin=0):
    """M1/M2 boxes of a placed cell, grown by margin; N and FS only."""
    if master not in sizes:
        fail(tool, f"no LEF for {master}")
    width, height = sizes[master]
    boxes = []
    for layer, x0, y0, x1, y1 in shapes[master]:
        if orient == "FS":
            y0, y1 = height - y1, height - y0
        elif orient != "N":
            fail(tool, f"orientation {orient} of a {master} is not handled")
        boxes.append((layer, x + x0 - margin, y + y0 - margin, x + x1 + margin, y + y1 + margin))
    return boxes


def net_wires(text, vias, tool, skip=lambda name: False):
    """(net, layer, x0, y0, x1, y1) of every M1/M2 segment, patch and via
    enclosure of the routed nets, and the number of routed nets read."""
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    found = []
    routed = 0
    for entry in nets.split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        if skip(name) or "+ ROUTED" not in entry:
            continue
        routed += 1
        for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            tail = []
            last = (None, None)
            index = 1
            while index < len(tokens):
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    index = close + 1
                    if tail and tail[-1] == "RECT":
                        tail.append(values)
                        continue
                    if len(values) < 2:
                        fail(tool, f"unreadable point in net {name}")
                    last = (last[0] if values[0] == "*" else int(values[0]),
                            last[1] if values[1] == "*" else int(values[1]))
                    points.append(last)
                else:
                    tail.append(tokens[index])
                    index += 1
            if layer in LAYERS:
                for start, end in zip(points, points[1:]):
                    found.append((name, layer, min(start[0], end[0]) - WIDTH // 2,
                                  min(start[1], end[1]) - WIDTH // 2,
                                  max(start[0], end[0]) + WIDTH // 2, max(start[1], end[1]) + WIDTH // 2))
                if "RECT" in tail and points:
                    dx0, dy0, dx1, dy1 = (int(value) for value in tail[tail.index("RECT") + 1])
                    found.append((name, layer, points[-1][0] + dx0, points[-1][1] + dy0,
                                  points[-1][0] + dx1, points[-1][1] + dy1))
            names = [token for token in tail if isinstance(token, str) and token in vias]
            if names and points:
                x, y = points[-1]
                found += [(name, via_layer, x + vx0, y + vy0, x + vx1, y + vy1)
                          for via_layer, vx0, vy0, vx1, vy1 in vias[names[0]]]
    return found, routed


class Index:
    """Boxes by layer and bucket, each with a label."""

    def __init__(self):
        self.buckets = {}

    def add(self, label, layer, x0, y0, x1, y1):
        for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                self.buckets.setdefault((layer, bx, by), []).append((x0, y0, x1, y1, label))

    def hits(self, layer, x0, y0, x1, y1):
        labels = set()
        for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                for sx0, sy0, sx1, sy1, label in self.buckets.get((layer, bx, by), ()):
                    if sx0 < x1 and sx1 > x0 and sy0 < y1 and sy1 > y0:
                        labels.add(label)
        return labels
