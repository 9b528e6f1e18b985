#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views against the specification
# ============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

SUPPLIES = ("VDD", "VSS")
SHOWN = 200


class Report:
    def __init__(self, name):
        self.name = name
        self.failures = 0
        self.passes = 0

    def fail(self, text):
        self.failures += 1
        if self.failures <= SHOWN:
            print(f"FAIL: {self.name}: {text}")

    def ok(self, text):
        self.passes += 1
        print(f"ok:   {self.name}: {text}")

    def verdict(self):
        if self.failures > SHOWN:
            print(f"FAIL: {self.name}: {self.failures - SHOWN} more failures not shown")
        print(f"check_views {self.name}: {self.failures} failures")
        return 1 if self.failures else 0


# ============================================================================
# reStructuredText tables
# ============================================================================

def section(text, number):
    """Text of the numbered section, up to the next heading of its level or above."""
    lines = text.splitlines()
    depth = number.count(".")
    heading = re.compile(r"^(\d+(?:\.\d+)*)\.?\s+\S")
    start = None
    for index, line in enumerate(lines):
        match = heading.match(line)
        underline = index + 1 < len(lines) and re.fullmatch(r"[=\-~^]{3,}", lines[index + 1].strip() or "x")
        if not match or not underline:
            continue
        found = match.group(1)
        if start is None and found == number:
            start = index
        elif start is not None and found.count(".") <= depth:
            return "\n".join(lines[start:index])
    if start is None:
        raise LookupError(f"no section {number}")
    return "\n".join(lines[start:])


def tables(text):
    """Simple tables as lists of rows, each a dict from header to cell text."""
    lines = text.splitlines()
    border = re.compile(r"^=+( +=+)+\s*$")
    found = []
    index = 0
    while index < len(lines):
        if not border.match(lines[index]):
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[index])]
        if index + 2 >= len(lines) or not border.match(lines[index + 2]):
            index += 1
            continue
        cut = lambda line: [line[start:(spans[number + 1][0] if number + 1 < len(spans) else len(line))].strip()
                            for number, (start, _) in enumerate(spans)]
        header = cut(lines[index + 1])
        rows = []
        position = index + 3
        while position < len(lines) and not border.match(lines[position]):
            if lines[position].strip():
                cells = cut(lines[position])
                if cells[0] == "" and rows:
                    for key, cell in zip(header, cells):
                        rows[-1][key] = (rows[-1][key] + " " + cell).strip()
                else:
                    rows.append(dict(zip(header, cells)))
            position += 1
        found.append(rows)
        index = position + 1
    return found


def table_with(text, *columns):
    """The first table whose leading columns are the ones named."""
    for rows in tables(text):
        if rows and list(rows[0])[:len(columns)] == list(columns):
            return rows
    raise LookupError(f"no table with columns {', '.join(columns)}")


def literals(cell):
    return re.findall(r"``([^`]+)``", cell)


def port_bits(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


def interface_ports(interface, level):
    """{port: (direction, width, clock)} of the level's port table."""
    if level == "top":
        rows = table_with(section(interface, "1"), "Port", "Dir", "Width", "Clock")
    else:
        rows = table_with(section(interface, "9"), "Port", "Dir", "Width")
    ports = {}
    for row in rows:
        for name in literals(row["Port"]):
            ports[name] = (row["Dir"], int(row["Width"]), row.get("Clock", "core_clk"))
    if not ports:
        raise LookupError(f"no ports in the {level} port table")
    return ports


# Beat layouts of the interface specification, by section and port
BEATS = {"2.1": "s_axis_pos_tdata", "3": "m_axis_res_tdata"}


def unused_bits(interface):
    """Bits that a beat layout leaves unread (inputs) or at zero (outputs)."""
    found = set()
    for number, port in BEATS.items():
        for row in table_with(section(interface, number), "Bits", "Field"):
            if row["Field"] != "none":
                continue
            high, low = (int(value) for value in (row["Bits"].split(":") * 2)[:2])
            found |= {f"{port}[{bit}]" for bit in range(low, high + 1)}
    return found


def interface_clocks(interface):
    rows = table_with(section(interface, "1"), "Clock", "Port")
    return {row["Clock"]: literals(row["Port"])[0] for row in rows}


# ============================================================================
# Liberty
# ============================================================================

def parse_liberty(path):
    """Groups as (kind, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    token = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|([A-Za-z_][\w.]*)\s*:\s*([^;]*);'
                       r'|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*;|(\}))')
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError(f"{path}: unparsed text near '{text[position:position + 60]}'")
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            stack[-1][2][match.group(5)] = match.group(6).strip()
        elif match.group(7):
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups not closed")
    return root


def numbers(value):
    return [float(item) for item in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", value)]


def model_cell(path):
    """The one cell group of a timing model's one library."""
    root = parse_liberty(path)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} libraries")
    cells = [group for group in libraries[0][3] if group[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")
    return cells[0]


def cell_pins(cell):
    """Pin groups of a cell with the direction of their bus, if any."""
    for group in cell[3]:
        if group[0] == "pin":
            yield group, ""
        elif group[0] == "bus":
            for child in group[3]:
                if child[0] == "pin":
                    yield child, group[2].get("direction", "")


def model_pins(path):
    """{pin: {"direction", "clock", "capacitance", "arcs": [(type, related, {table: (index, values)})]}}"""
    pins = {}

    def add(group, direction):
        arcs = []
        for timing in (child for child in group[3] if child[0] == "timing"):
            tables_found = {}
            for table in timing[3]:
                index = numbers(table[2].get("index_1", ""))
                values = numbers(table[2].get("values", ""))
                if not values:
                    raise ValueError(f"{path}: pin {group[1]} has an empty {table[0]}")
                tables_found[table[0]] = (index, values)
            arcs.append((timing[2].get("timing_type", "combinational"), timing[2].get("related_pin", ""),
                         tables_found))
        pins[group[1]] = {"direction": group[2].get("direction", direction),
                          "clock": group[2].get("clock", "false") == "true",
                          "capacitance": float(group[2].get("capacitance", 0)), "arcs": arcs}

    for group, direction in cell_pins(model_cell(path)):
        add(group, direction)
    return pins


def model_arcs(path):
    """Cell name and {pin: {"attributes": {name: value}, "arcs": {key: {table: (indexes, values)}}}}, each arc
    keyed by related pin, timing type, timing sense and its count among arcs with the same three."""
    cell = model_cell(path)
    pins = {}
    for group, direction in cell_pins(cell):
        if group[1] in pins:
            raise ValueError(f"{path}: pin {group[1]} is given twice")
        attributes = {"direction": group[2].get("direction", direction), "clock": group[2].get("clock", "false")}
        for name, value in group[2].items():
            if name.endswith("capacitance"):
                attributes[name] = float(value)
        arcs = {}
        for timing in (child for child in group[3] if child[0] == "timing"):
            key = (timing[2].get("related_pin", ""), timing[2].get("timing_type", "combinational"),
                   timing[2].get("timing_sense", ""))
            count = sum(1 for found in arcs if found[:3] == key)
            tables_found = {}
            for table in timing[3]:
                indexes = tuple(tuple(numbers(table[2][name])) for name in ("index_1", "index_2", "index_3")
                                if name in table[2])
                values = numbers(table[2].get("values", ""))
                if not values:
                    raise ValueError(f"{path}: pin {group[1]} has an empty {table[0]}")
                tables_found[table[0]] = (indexes, values)
            arcs[key + (count,)] = tables_found
        pins[group[1]] = {"attributes": attributes, "arcs": arcs}
    return cell[1], pins


def constraint(tables_found):
    return max(max(values) for name, (index, values) in tables_found.items() if name.endswith("_constraint"))


def delay_at(tables_found, load):
    worst = None
    for name in ("cell_rise", "cell_fall"):
        if name not in tables_found:
            continue
        index, values = tables_found[name]
        if len(index) != len(values) or len(index) < 2:
            value = values[0]
        else:
            upper = next((number for number, point in enumerate(index) if point >= load), len(index) - 1)
            upper = max(upper, 1)
            x0, x1 = index[upper - 1], index[upper]
            value = values[upper - 1] + (values[upper] - values[upper - 1]) * (load - x0) / (x1 - x0)
        worst = value if worst is None else max(worst, value)
    if worst is None:
        raise ValueError("a clock-to-output arc without cell_rise or cell_fall")
    return worst


# ============================================================================
# Model against the port tables
# ============================================================================

def check_model(options):
    report = Report(f"model {Path(options.lib).name}")
    interface = Path(options.interface).read_text()
    ports = interface_ports(interface, options.level)
    clocks = interface_clocks(interface)
    if options.level == "tile":
        clocks = {"core_clk": clocks["core_clk"]}
    clock_ports = set(clocks.values())
    pins = model_pins(options.lib)

    expected = {}
    for name, (direction, width, clock) in ports.items():
        for bit in port_bits(name, width):
            expected[bit] = (direction, clock)

    for bit in sorted(set(pins) - set(expected)):
        if bit in SUPPLIES and not pins[bit]["arcs"]:
            continue
        report.fail(f"{bit} is in the model but in no port table")
    for bit in sorted(set(expected) - set(pins)):
        report.fail(f"{bit} is missing from the model")

    unused = unused_bits(interface) if options.level == "top" else set()
    for bit, (direction, clock) in sorted(expected.items()):
        if bit not in pins:
            continue
        pin = pins[bit]
        if bit in unused:
            if pin["arcs"]:
                report.fail(f"{bit} is unused by the beat layout but has arcs")
            continue
        wanted = "input" if direction == "in" else "output"
        if pin["direction"] != wanted:
            report.fail(f"{bit} is {pin['direction']}, the table says {direction}")
        types = {(arc_type, related) for arc_type, related, _ in pin["arcs"]}
        for arc_type, related in types:
            if arc_type.startswith("combinational"):
                report.fail(f"{bit} has a combinational arc from {related}, and every port is registered")

        if bit in clock_ports:
            if not pin["clock"]:
                report.fail(f"{bit} is not a clock in the model")
            for tree in ("min_clock_tree_path", "max_clock_tree_path"):
                if (tree, "") not in types:
                    report.fail(f"clock {bit} has no {tree} arc")
            continue

        related = {related for arc_type, related in types}
        if clock == "none":
            if any(arc_type.startswith("hold") for arc_type, _ in types):
                report.fail(f"{bit} is asynchronous but has a hold arc")
            continue
        allowed = set(clocks.values()) if clock == "both" else {clocks.get(clock, f"<{clock}>")}
        if related - allowed:
            report.fail(f"{bit} has arcs from {', '.join(sorted(related - allowed))}, its clock is {clock}")
        for clock_port in sorted(allowed):
            kinds = {arc_type for arc_type, other in types if other == clock_port}
            needed = {"setup_rising", "hold_rising"} if direction == "in" else {"rising_edge"}
            if clock == "both" and not kinds:
                continue
            if not needed <= kinds:
                report.fail(f"{bit} lacks {', '.join(sorted(needed - kinds))} against {clock_port}")
        if clock == "both" and not related:
            report.fail(f"{bit} has no arc against either clock")
    if not report.failures:
        report.ok(f"{len(expected)} port bits with their directions, clocks and arcs")
    return report.verdict()


# ============================================================================
# Corners of the model
# ============================================================================

def check_corners(options):
    """Every delay of the fast model must be below the slow model's, which a
    session with both corners loaded would break."""
    report = Report(f"corners {Path(options.fast).name}")
    slow = model_pins(options.slow)
    fast = model_pins(options.fast)
    compared = 0
    for bit, pin in sorted(fast.items()):
        slow_arcs = {(arc_type, related): tables_found for arc_type, related, tables_found in slow.get(bit, {}).get(
            "arcs", [])}
        for arc_type, related, tables_found in pin["arcs"]:
            if arc_type not in ("rising_edge", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            if (arc_type, related) not in slow_arcs:
                report.fail(f"{bit} has a {arc_type} arc at the fast corner only")
                continue
            fast_value = delay_at(tables_found, options.load + pin["capacitance"])
            slow_value = delay_at(slow_arcs[(arc_type, related)], options.load + slow[bit]["capacitance"])
            compared += 1
            if fast_value >= slow_value:
                report.fail(f"{arc_type} of {bit}: {fast_value:.1f} ps fast, not below {slow_value:.1f} ps slow")
    if not compared:
        report.fail("no clock-to-output or clock tree arc to compare")
    if not report.failures:
        report.ok(f"{compared} fast delays below their slow ones")
    return report.verdict()


# ============================================================================
# Two models of one layout
# ============================================================================

def arc_name(pin, key):
    related, arc_type, sense, count = key
    words = [pin, arc_type]
    if related:
        words += ["from", related]
    if sense:
        words.append(f"({sense})")
    if count:
        words.append(f"#{count + 1}")
    return " ".join(words)


def point_name(indexes, point):
    if len(indexes) != 1 or len(indexes[0]) <= point:
        return f"point {point}"
    return f"index {indexes[0][point]:g}"


def check_same(options):
    labels = [f"{Path(path).resolve().parent.name}/{Path(path).name}" for path in (options.first, options.second)]
    report = Report(f"same {Path(options.first).name}")
    print(f"note: {report.name}: {labels[0]} against {labels[1]}")
    first_cell, first = model_arcs(options.first)
    second_cell, second = model_arcs(options.second)
    if first_cell != second_cell:
        report.fail(f"cell {first_cell} in {labels[0]}, {second_cell} in {labels[1]}")

    # Pins and arcs on one side only
    for pin in sorted(set(first) - set(second)):
        report.fail(f"pin {pin} is in {labels[0]} only")
    for pin in sorted(set(second) - set(first)):
        report.fail(f"pin {pin} is in {labels[1]} only")
    common = sorted(set(first) & set(second))
    for pin in common:
        for key in sorted(set(first[pin]["arcs"]) - set(second[pin]["arcs"])):
            report.fail(f"{arc_name(pin, key)} is in {labels[0]} only")
        for key in sorted(set(second[pin]["arcs"]) - set(first[pin]["arcs"])):
            report.fail(f"{arc_name(pin, key)} is in {labels[1]} only")

    # Pin attributes
    for pin in common:
        ours, theirs = first[pin]["attributes"], second[pin]["attributes"]
        for name in sorted(set(ours) | set(theirs)):
            if name not in theirs or name not in ours:
                report.fail(f"{name} of {pin} is in {labels[0] if name in ours else labels[1]} only")
            elif isinstance(ours[name], float):
                if abs(ours[name] - theirs[name]) > options.cap_tolerance:
                    report.fail(f"{name} of {pin}: {ours[name]:.4f} fF against {theirs[name]:.4f} fF")
            elif ours[name] != theirs[name]:
                report.fail(f"{name} of {pin}: {ours[name]} against {theirs[name]}")

    # Tables, point by point
    worst = None
    arcs = 0
    compared = 0
    for pin in common:
        for key in sorted(set(first[pin]["arcs"]) & set(second[pin]["arcs"])):
            arcs += 1
            ours, theirs = first[pin]["arcs"][key], second[pin]["arcs"][key]
            name = arc_name(pin, key)
            for table in sorted(set(ours) ^ set(theirs)):
                report.fail(f"{table} of {name} is in {labels[0] if table in ours else labels[1]} only")
            for table in sorted(set(ours) & set(theirs)):
                (our_indexes, our_values), (their_indexes, their_values) = ours[table], theirs[table]
                shape = [len(index) for index in our_indexes] + [len(our_values)]
                if shape != [len(index) for index in their_indexes] + [len(their_values)]:
                    report.fail(f"{table} of {name} has another size in {labels[1]}")
                    continue
                index_difference = max((abs(x - y) for ours_index, theirs_index in zip(our_indexes, their_indexes)
                                        for x, y in zip(ours_index, theirs_index)), default=0.0)
                if index_difference > options.cap_tolerance:
                    report.fail(f"{table} of {name}: its index differs by {index_difference:g}")
                    continue
                compared += 1
                point, difference = max(enumerate(x - y for x, y in zip(our_values, their_values)),
                                        key=lambda item: abs(item[1]))
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, f"{table} of {name}")
                if abs(difference) > options.tolerance:
                    report.fail(f"{table} of {name} at {point_name(our_indexes, point)}: "
                                f"{our_values[point]:.2f} ps in {labels[0]}, {their_values[point]:.2f} ps in "
                                f"{labels[1]}, {difference:+.2f} ps beyond {options.tolerance} ps")
    if not compared:
        report.fail("no table to compare")
    if worst and worst[0]:
        print(f"note: {report.name}: largest difference {worst[0]:+.3f} ps, {worst[1]}")
    elif worst:
        print(f"note: {report.name}: every table point equal")
    if not report.failures:
        report.ok(f"{len(common)} pins and {arcs} arcs alike, {compared} tables within {options.tolerance} ps")
    return report.verdict()


# ============================================================================
# Model against flat timing
# ============================================================================

def check_timing(options):
    report = Report(f"timing {Path(options.lib).name}")
    pins = model_pins(options.lib)
    interface = Path(options.interface).read_text()
    clocks = interface_clocks(interface)
    clock_of_port = {port: clock for clock, port in clocks.items()}

    # The timer reading the model adds an output pin's own capacitance to
    # the load on its net, and the clock-to-output tables are indexed by
    # that sum, so a table is read at the pin's capacitance plus the load.
    model = {}
    for bit, pin in pins.items():
        for arc_type, related, tables_found in pin["arcs"]:
            clock = clock_of_port.get(related)
            if clock is None:
                continue
            if arc_type == "setup_rising":
                model[(bit, clock, "setup")] = constraint(tables_found)
            elif arc_type == "hold_rising":
                model[(bit, clock, "hold")] = constraint(tables_found)
            elif arc_type == "rising_edge":
                model[(bit, clock, "clock_to_output")] = delay_at(tables_found, options.load + pin["capacitance"])

    # Flat timing also reads a hold check at the asynchronous resets, which the
    # model leaves out because their hold does not apply
    asynchronous = {name for name, (_, _, clock) in interface_ports(interface, "top").items() if clock == "none"}

    flat = {}
    lines = Path(options.flat).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "clock", "kind", "ps"]:
        report.fail(f"{options.flat} has no header line")
        return report.verdict()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            report.fail(f"{options.flat} line {number} is not port, clock, kind and ps")
            continue
        if fields[0] in asynchronous and fields[2] == "hold":
            continue
        flat[tuple(fields[:3])] = float(fields[3])
    if not flat:
        report.fail(f"{options.flat} holds no figures")

    # Differences first, so that a long list of missing arcs hides none
    worst = {}
    for key in sorted(set(model) & set(flat)):
        difference = model[key] - flat[key]
        kind = key[2]
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key[0], key[1])
        allowed = max(options.tolerance, options.relative / 100 * abs(flat[key]))
        if kind == "clock_to_output" and difference > 0:
            allowed = max(allowed, options.late_output)
        if abs(difference) > allowed:
            report.fail(f"{kind} of {key[0]} against {key[1]}: model {model[key]:.1f} ps, flat {flat[key]:.1f} ps, "
                        f"{difference:+.1f} ps beyond {allowed:.1f} ps")
    for key in sorted(set(model) - set(flat)):
        report.fail(f"{key[2]} of {key[0]} against {key[1]} is in the model, not in flat timing")
    for key in sorted(set(flat) - set(model)):
        report.fail(f"{key[2]} of {key[0]} against {key[1]} is in flat timing, not in the model")
    for kind, (difference, bit, clock) in sorted(worst.items()):
        print(f"note: {report.name}: largest {kind} difference {difference:+.1f} ps at {bit} ({clock})")
    if not report.failures:
        report.ok(f"{len(model)} arcs within {options.tolerance} ps or {options.relative}% of flat timing")
    return report.verdict()


# ============================================================================
# Abstract against the pin tables
# ============================================================================

def parse_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        if not shapes:
            raise ValueError(f"{path}: pin {match.group(1)} has no shape")
        pins[match.group(1)] = {"direction": direction.group(1) if direction else "",
                                "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if not pins:
        raise ValueError(f"{path}: no pins")
    return float(size.group(1)), float(size.group(2)), pins


def side_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    edge = 0.005
    sides = []
    if x0 <= edge:
        sides.append("west")
    if x1 >= width - edge:
        sides.append("east")
    if y0 <= edge:
        sides.append("south")
    if y1 >= height - edge:
        sides.append("north")
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


def base_name(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def check_lef(options):
    report = Report(f"lef {Path(options.lef).name}")
    interface = Path(options.interface).read_text()
    spec = Path(options.spec).read_text()
    width, height, pins = parse_lef(options.lef)
    level = options.level

    # Outline
    outline_section = section(spec, "9.1" if level == "tile" else "9.3")
    outline = re.search(r"die is\s+([\d.]+)\s+x\s+([\d.]+)\s+um", outline_section)
    if not outline:
        report.fail(f"section {'9.1' if level == 'tile' else '9.3'} gives no die size")
    elif abs(float(outline.group(1)) - width) > 0.001 or abs(float(outline.group(2)) - height) > 0.001:
        report.fail(f"outline {width} x {height} um, the specification gives "
                    f"{outline.group(1)} x {outline.group(2)} um")

    # Pins against the port table
    ports = interface_ports(interface, level)
    expected = {}
    for name, (direction, port_width, _) in ports.items():
        for bit in port_bits(name, port_width):
            expected[bit] = "INPUT" if direction == "in" else "OUTPUT"
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for bit in sorted(set(signals) - set(expected)):
        report.fail(f"pin {bit} is in no port table")
    for bit in sorted(set(expected) - set(signals)):
        report.fail(f"pin {bit} is missing")
    for bit in sorted(set(expected) & set(signals)):
        if signals[bit]["direction"] != expected[bit]:
            report.fail(f"pin {bit} is {signals[bit]['direction']}, the port table says {expected[bit]}")

    # Sides, layers, regions and counts
    if level == "tile":
        pin_section = section(spec, "9.2")
        sentence = re.search(r"pins of the tile lie on its (\w+) edge.*?on (M\d+)(?:\s+and\s+(M\d+))?", pin_section, re.S)
        if not sentence:
            report.fail("section 9.2 names no edge and layers for the tile's pins")
            return report.verdict()
        groups = []
        for row in table_with(pin_section, "Region", "Pins", "Span (um)", "Count"):
            span = numbers(row["Span (um)"])
            groups.append({"name": row["Region"], "patterns": literals(row["Pins"]), "side": sentence.group(1),
                           "layers": {layer for layer in sentence.groups()[1:] if layer},
                           "span": span if len(span) == 2 else None, "count": int(row["Count"].replace(",", ""))})
        supply = re.search(r"power pins on (M\d+)", section(spec, "9.4"))
        supply_layers = {supply.group(1)} if supply else set()
    else:
        groups = []
        supply_layers = set()
        for row in table_with(section(spec, "9.3"), "Edge", "Ports", "Layer", "Count"):
            side = row["Edge"].split()[0].lower()
            layers = set(re.findall(r"M\d+", row["Layer"]))
            names = literals(row["Ports"])
            if all(name in SUPPLIES for name in names):
                supply_layers |= layers
                continue
            groups.append({"name": row["Edge"], "patterns": names, "side": side, "layers": layers, "span": None,
                           "count": int(row["Count"].replace(",", ""))})
    if not supply_layers:
        report.fail("the specification gives no layer for the supply pins")

    counted = {}
    for bit, pin in sorted(signals.items()):
        group = next((group for group in groups
                      if any(fnmatch.fnmatchcase(base_name(bit), pattern) for pattern in group["patterns"])), None)
        if group is None:
            report.fail(f"pin {bit} is in no region of the pin table")
            continue
        counted[group["name"]] = counted.get(group["name"], 0) + 1
        for shape in pin["shapes"]:
            side = side_of(shape, width, height)
            if side != group["side"]:
                report.fail(f"pin {bit} is on the {side} edge, the table says {group['side']}")
            if shape[0] not in group["layers"]:
                report.fail(f"pin {bit} is on {shape[0]}, the table allows {', '.join(sorted(group['layers']))}")
            if group["span"]:
                centre = (shape[1] + shape[3]) / 2 if side in ("south", "north") else (shape[2] + shape[4]) / 2
                low, high = group["span"]
                if not low <= centre <= high:
                    report.fail(f"pin {bit} at {centre:.3f} um is outside the {group['name']} span "
                                f"{low} to {high} um")
    for group in groups:
        if counted.get(group["name"], 0) != group["count"]:
            report.fail(f"{group['name']}: {counted.get(group['name'], 0)} pins, the table says {group['count']}")

    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name in SUPPLIES:
        if name not in supplies:
            report.fail(f"supply pin {name} is missing")
            continue
        layers = {shape[0] for shape in supplies[name]["shapes"]}
        if supply_layers and layers != supply_layers:
            report.fail(f"supply pin {name} is on {', '.join(sorted(layers))}, the specification says "
                        f"{', '.join(sorted(supply_layers))}")
    if not report.failures:
        report.ok(f"outline {width} x {height} um, {len(signals)} signal pins in {len(groups)} groups, "
                  f"supplies on {', '.join(sorted(supply_layers))}")
    return report.verdict()


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    model = commands.add_parser("model")
    model.add_argument("lib")
    model.add_argument("--level", choices=("tile", "top"), default="top")
    model.add_argument("--interface", required=True)

    timing = commands.add_parser("timing")
    timing.add_argument("lib")
    timing.add_argument("flat")
    timing.add_argument("--interface", required=True)
    timing.add_argument("--tolerance", type=float, required=True)
    timing.add_argument("--relative", type=float, default=0.0)
    timing.add_argument("--late-output", type=float, default=0.0)
    timing.add_argument("--load", type=float, default=5.0)

    corners = commands.add_parser("corners")
    corners.add_argument("slow")
    corners.add_argument("fast")
    corners.add_argument("--load", type=float, default=5.0)

    same = commands.add_parser("same")
    same.add_argument("first")
    same.add_argument("second")
    same.add_argument("--tolerance", type=float, required=True)
    same.add_argument("--cap-tolerance", type=float, default=0.005)

    lef = commands.add_parser("lef")
    lef.add_argument("lef")
    lef.add_argument("--level", choices=("tile", "top"), required=True)
    lef.add_argument("--spec", required=True)
    lef.add_argument("--interface", required=True)

    options = parser.parse_args()
    check = {"model": check_model, "corners": check_corners, "timing": check_timing, "same": check_same,
             "lef": check_lef}[options.command]
    try:
        return check(options)
    except (OSError, ValueError, LookupError, KeyError) as error:
        print(f"FAIL: {options.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
