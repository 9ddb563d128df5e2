# python3 flow/scripts/def_wire_ends.py DEF
#
# KLayout's DEF reader, which writes the stream, mishandles a routed wire
# whose end point carries an extension of 0 a few nm from the point before
# it on the same layer, such as "( 539790 * ) ( 539793 * 0 )" on M2: it
# joins the two segments (its "short-edged begin or end segments" warning)
# and ends the metal at the 0-extension point. The database draws each
# segment with its own extensions, so the segment before reaches half a
# wire width past its own point, beyond the end. Sign-off's LVS check found
# 21 such pieces of the database's wires missing from the stream of the top
# of timing ECO 2. Each such 0 is replaced by the extension that reaches as
# far as the database's metal (half the width less the short segment's
# length), so that the stream draws what the database holds. The file is
# rewritten in place; the count is printed.
import re
import sys

path = sys.argv[1]
# half the default wire width of each routing layer in DEF units (the
# platform's technology LEF: 18 nm on M1 to M3, 24 on M4 and M5, 32 on M6
# and M7, 40 on M8 and M9; 1000 units per um)
HALF = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12, "M6": 16, "M7": 16, "M8": 20, "M9": 20}
token_re = re.compile(r"\([^)]*\)|[^\s()]+")
changed = 0


def other_layer(via, layer):
    """the layer that a via such as VIA23 leads to from layer, or None"""
    match = re.fullmatch(r"VIA(\d)(\d)", via)
    if not match:
        return None
    low, high = "M" + match.group(1), "M" + match.group(2)
    return high if layer == low else low if layer == high else None


def fix_element(element):
    """one ROUTED or NEW element without its terminating text"""
    global changed
    tokens = [m for m in token_re.finditer(element)]
    if len(tokens) < 2 or tokens[0].group() not in ("ROUTED", "NEW") or tokens[1].group() not in HALF:
        return element
    layer = tokens[1].group()
    # runs of points along one layer: a via ends a run at its point and
    # starts the next run there, on the via's other layer
    runs = [[]]
    x = y = None
    for index, match in enumerate(tokens[2:], start=2):
        text = match.group()
        if text.startswith("("):
            fields = text[1:-1].split()
            if len(fields) not in (2, 3):
                return element
            x = x if fields[0] == "*" else int(fields[0])
            y = y if fields[1] == "*" else int(fields[1])
            point = {"index": index, "x": x, "y": y, "ext": fields[2] if len(fields) == 3 else None}
            run = runs[-1]
            if run and (run[-1]["x"], run[-1]["y"]) == (x, y):
                # the same place again, as after a via: it takes the extension
                run[-1] = point
            else:
                run.append(point)
        else:
            nxt = other_layer(text, layer)
            if nxt is None or not runs[-1]:
                # a RECT, a virtual point or a named via: the element stays as written
                return element
            runs[-1].append(layer)
            via_point = dict(runs[-1][-2])
            via_point["index"] = None
            layer = nxt
            runs.append([via_point])
    runs[-1].append(layer)
    edits = {}
    for run in runs:
        run_layer = run[-1]
        points = run[:-1]
        half = HALF[run_layer]
        for end, inner in ((len(points) - 1, len(points) - 2), (0, 1)):
            if len(points) < 3:
                break
            p, q = points[end], points[inner]
            if p["ext"] != "0" or q["ext"] is not None or p["index"] is None:
                continue
            length = abs(p["x"] - q["x"]) + abs(p["y"] - q["y"])
            if 0 < length < half:
                edits[p["index"]] = half - length
    if not edits:
        return element
    out = []
    last = 0
    for index, match in enumerate(tokens):
        if index in edits:
            fields = match.group()[1:-1].split()
            out.append(element[last:match.start()])
            out.append("( %s %s %d )" % (fields[0], fields[1], edits[index]))
            last = match.end()
            changed += 1
    out.append(element[last:])
    return "".join(out)


text = open(path).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
section = text[start:end]
parts = re.split(r"(?=\b(?:ROUTED|NEW) M\d\b)", section)
fixed = []
for part in parts:
    if re.match(r"(?:ROUTED|NEW) M\d\b", part):
        cut = len(part)
        for stop in (part.find(";"), part.find("\n    - "), part.find(" + ")):
            if stop >= 0:
                cut = min(cut, stop)
        part = fix_element(part[:cut]) + part[cut:]
    fixed.append(part)
open(path, "w").write(text[:start] + "".join(fixed) + text[end:])
print("def_wire_ends: %d wire ends given the database's extension in %s" % (changed, path))
