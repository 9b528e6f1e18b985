#!/usr/bin/env python3
"""Drop zero-extension stub points at the ends of routed DEF paths.

The detailed router ends some paths with a segment of a few nanometres
whose end point has an explicit extension of 0, for example

    ( 368505 * ) VIA23 ( * 254763 ) VIA23 ( 368220 * ) ( 368217 * 0 )

KLayout's DEF reader joins such a short end segment into the path before
it and applies the 0 extension to the joined end, so that the previous
segment loses its own half-width extension and the GDS misses a few
nanometres of metal that the database holds (sign-off's gds/wires item).

A stub point is dropped only where that leaves the drawn shape unchanged:
it is the first or last point of its path, the neighbouring point is a
plain point with the default extension, no via stands on either, and the
stub is no longer than half the layer's default width, so that the
neighbour's own extension already covers it. A path of one segment has
nothing to join into and is left as it is.

Usage: def_stubs.py IN.def OUT.def   (OUT may equal IN)
Prints one line per dropped point and the count. Exits 1 if it finds a
zero-extension stub that it cannot prove safe to drop.
"""

import re
import sys

# Default wire widths of the ASAP7 layers in nm (technology LEF)
WIDTH_NM = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24,
            "M6": 32, "M7": 32, "M8": 40, "M9": 40}

TOKEN = re.compile(r"\(\s*[^()]*\)|[^\s()]+")

# Via names of the kit's LEF (VIA12) and of the DEF (via1_2_..., VIA23_...)
VIA_LAYERS = re.compile(r"(?i)^via(\d)_?(\d)")


def parse_point(token, last):
    """(x, y, ext) of a point token; '*' repeats the last coordinate."""
    parts = token.strip("()").split()
    x = last[0] if parts[0] == "*" else int(parts[0])
    y = last[1] if parts[1] == "*" else int(parts[1])
    ext = parts[2] if len(parts) > 2 else None
    return x, y, ext


def fix_path(tokens, units, report):
    """tokens of one path: layer first, then points, vias and keywords."""
    first = tokens[0]
    if first not in WIDTH_NM:
        return tokens, 0
    # the layer changes at each via: the path goes on on the via's other layer
    layer = first
    for t in tokens[1:]:
        m = VIA_LAYERS.match(t)
        if m:
            a, b = "M" + m.group(1), "M" + m.group(2)
            layer = b if layer == a else a
    last_layer = layer
    # a path with a RECT or VIRTUAL patch is left as it is
    if any(t in ("RECT", "VIRTUAL") for t in tokens):
        return tokens, 0
    points = [i for i, t in enumerate(tokens) if t.startswith("(")]
    if len(points) < 2:
        return tokens, 0
    coords = []
    last = (None, None)
    for i in points:
        c = parse_point(tokens[i], last)
        coords.append(c)
        last = c[:2]
    drop = set()
    unsafe = []
    # end stub: the path's last token is the stub point, the token before it
    # is a plain point
    i_end = points[-1]
    if i_end == len(tokens) - 1 and coords[-1][2] == "0":
        prev = points[-2]
        (xa, ya, ea), (xb, yb, _) = coords[-2], coords[-1]
        half = WIDTH_NM[last_layer] * units // 1000 // 2
        short = abs(xa - xb) + abs(ya - yb) <= half
        # two zero-extension ends in a line: joining them loses nothing
        if short and ea == "0" and (xa == xb or ya == yb):
            short = False
        if short and prev == i_end - 1 and ea is None and len(points) > 2:
            drop.add(i_end)
            report.append(f"dropped {last_layer} end stub ({xa} {ya}) to ({xb} {yb})")
        elif short and len(points) > 2:
            unsafe.append(f"{last_layer} end ({xb} {yb} 0)")
    # begin stub: the first point has extension 0 and the next token is a
    # plain point
    i_begin = points[0]
    if coords[0][2] == "0" and i_begin == 1:
        nxt = points[1]
        (xb, yb, _), (xa, ya, ea) = coords[0], coords[1]
        half = WIDTH_NM[first] * units // 1000 // 2
        short = abs(xa - xb) + abs(ya - yb) <= half
        if short and ea == "0" and (xa == xb or ya == yb):
            short = False
        if short and nxt == i_begin + 1 and ea is None and len(points) > 2 and i_end not in drop:
            drop.add(i_begin)
            report.append(f"dropped {first} begin stub ({xb} {yb}) to ({xa} {ya})")
        elif short and len(points) > 2:
            unsafe.append(f"{first} begin ({xb} {yb} 0)")
    for line in unsafe:
        report.append(f"left {line}")
    if not drop:
        return tokens, -len(unsafe)
    out = [t for i, t in enumerate(tokens) if i not in drop]
    # a dropped first point: the next point must give both coordinates
    if i_begin in drop:
        j = points[1]
        x, y, ext = coords[1]
        out[out.index(tokens[j])] = f"( {x} {y} )" if ext is None else f"( {x} {y} {ext} )"
    return out, len(drop)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    m = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not m:
        sys.exit("def_stubs: no UNITS line")
    units = int(m.group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("def_stubs: no NETS section")
    head, nets, tail = text[:start], text[start:end], text[end:]

    report = []
    dropped = 0
    unsafe = 0
    out_nets = []
    # each net statement ends with ';'; paths start after ROUTED, FIXED,
    # COVER or NEW and end at the next NEW, '+' or ';'
    for statement in re.split(r"(?<=;)", nets):
        if not re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", statement):
            out_nets.append(statement)
            continue
        pieces = re.split(r"(\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b)", statement)
        rebuilt = [pieces[0]]
        for k in range(1, len(pieces), 2):
            keyword, body = pieces[k], pieces[k + 1]
            # the path ends where another '+' attribute or the ';' begins
            cut = re.search(r"\s\+\s|;", body)
            path_text = body[:cut.start()] if cut else body
            rest = body[cut.start():] if cut else ""
            tokens = TOKEN.findall(path_text)
            new_tokens, n = fix_path(tokens, units, report) if tokens else (tokens, 0)
            if n > 0:
                dropped += n
                path_text = " " + " ".join(new_tokens) + "\n     "
            elif n < 0:
                unsafe += -n
            rebuilt.append(keyword)
            rebuilt.append(path_text + rest)
        out_nets.append("".join(rebuilt))
    open(sys.argv[2], "w").write(head + "".join(out_nets) + tail)
    for line in report:
        print(line)
    print(f"def_stubs: {dropped} stub points dropped, {unsafe} zero-extension ends left")
    sys.exit(1 if unsafe else 0)


if __name__ == "__main__":
    main()
