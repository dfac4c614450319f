# ----------------------------------------------------------------------------
# check_views.py   Top's Liberty views against its flat port arcs
# ----------------------------------------------------------------------------

import argparse
import bisect
import os
import re
import sys

CORNERS = ("slow", "typ", "fast")
CELL = "hilsar_acq"

# Tolerance of an arc, derived in the integration notes
TOLERANCE_NS = 0.003
TOLERANCE_FRACTION = 0.003

parser = argparse.ArgumentParser()
parser.add_argument("arcs_dir", help="folder of the flat arcs that view_arcs.tcl writes")
parser.add_argument("views_dir", help="folder of hilsar_acq_CORNER.lib")
parser.add_argument("--arcs", default="signoff_kit", metavar="PARASITICS_LIBERTY",
                    help="flat arcs of which parasitics and cell Liberty: signoff_kit, views_kit, signoff_platform")
parser.add_argument("--view", action="append", default=[], metavar="CORNER=LIB",
                    help="check this file as the view of CORNER")
parser.add_argument("--shift", nargs=3, metavar=("LIB", "PORT", "OUTPUT"),
                    help="write a copy of LIB with the setup arcs of PORT 0.1 ns later, and check nothing")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text):
    tokens = []
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(3):
            tokens.append(("string", match.group(3)[1:-1]))
        elif match.group(4):
            tokens.append(("mark", match.group(4)))
        elif match.group(5):
            tokens.append(("word", match.group(5)))
    if text[position:].strip():
        raise ValueError(f"unreadable text at character {position}")
    return tokens


def parse_liberty(path):
    tokens = tokenize(open(path).read())
    index = 0

    def values_until(mark):
        nonlocal index
        found = []
        while tokens[index] != ("mark", mark):
            if tokens[index][0] != "mark":
                found.append(tokens[index][1])
            index += 1
        index += 1
        return found

    def body(group):
        nonlocal index
        while tokens[index] != ("mark", "}"):
            name = tokens[index][1]
            index += 1
            if tokens[index] == ("mark", ":"):
                index += 1
                group.attributes[name] = " ".join(values_until(";"))
            elif tokens[index] == ("mark", "("):
                index += 1
                names = values_until(")")
                if tokens[index] == ("mark", "{"):
                    index += 1
                    group.groups.append(body(Group(name, names)))
                else:
                    if tokens[index] == ("mark", ";"):
                        index += 1
                    group.attributes[name] = names
            else:
                raise ValueError(f"unexpected {tokens[index][1]} after {name} in {path}")
        index += 1
        return group

    kind = tokens[0][1]
    index = 2
    names = values_until(")")
    index += 1
    return body(Group(kind, names))


def numbers(text_list):
    return [float(value) for text in text_list for value in text.split(",") if value.strip()]


class Table:
    """One lookup table, read at given values of its template's variables"""

    def __init__(self, group, templates):
        template = templates.get(group.names[0]) if group.names else None
        self.variables = []
        self.axes = []
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}") if template else None
            if variable is None:
                break
            axis = group.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
            self.variables.append(variable)
            self.axes.append(numbers(axis))
        values = numbers(group.attributes["values"])
        if len(self.axes) == 2:
            width = len(self.axes[1])
            self.values = [values[row * width:(row + 1) * width] for row in range(len(self.axes[0]))]
        else:
            self.values = values

    @staticmethod
    def weights(axis, point):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_right(axis, point), 1), len(axis) - 1)
        lower = upper - 1
        return lower, upper, (point - axis[lower]) / (axis[upper] - axis[lower])

    def lookup(self, point):
        if not self.axes:
            return self.values[0]
        row_low, row_high, row_weight = self.weights(self.axes[0], point[self.variables[0]])
        if len(self.axes) == 1:
            return self.values[row_low] + row_weight * (self.values[row_high] - self.values[row_low])
        column_low, column_high, column_weight = self.weights(self.axes[1], point[self.variables[1]])
        rows = []
        for row in (row_low, row_high):
            low, high = self.values[row][column_low], self.values[row][column_high]
            rows.append(low + column_weight * (high - low))
        return rows[0] + row_weight * (rows[1] - rows[0])


def view_arcs(path):
    """{(kind, port, clock, edge): Table} and {port: capacitance} of the cell"""
    library = parse_liberty(path)
    templates = {group.names[0]: group for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.names == [CELL]]
    if len(cells) != 1:
        raise ValueError(f"{path} holds no cell {CELL}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))
    arcs = {}
    capacitances = {}
    for pin in pins:
        port = pin.names[0]
        capacitances[port] = float(pin.attributes.get("capacitance", "0"))
        for timing in pin.children("timing"):
            timing_type = timing.attributes.get("timing_type", "")
            clock = timing.attributes.get("related_pin", "")
            if timing_type in ("setup_rising", "hold_rising"):
                kind = timing_type.split("_")[0]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif timing_type == "rising_edge":
                kind = "output_min" if "sdf_cond" in timing.attributes else "output_max"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            elif timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                kind = timing_type.split("_")[0] + "_tree"
                clock = port
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                continue
            for edge, table_kind in tables.items():
                for table in timing.children(table_kind):
                    arcs[(kind, port, clock, edge)] = Table(table, templates)
    return arcs, capacitances


# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------

# The values of every setup table of one pin move by 0.1 ns.
if args.shift:
    source, port, output = args.shift
    text = open(source).read()
    start = text.find(f'pin("{port}")')
    if start < 0:
        sys.exit(f"FAIL: no pin {port} in {source}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    pin_text = text[start:end]
    shifted = 0
    for match in list(re.finditer(r"timing_type : setup_rising;.*?\n      \}", pin_text, re.S)):
        block = match.group(0)
        new_block = re.sub(r"-?\d+\.\d+(?:e-?\d+)?",
                           lambda number: f"{float(number.group(0)) + 0.1:.5f}", block)
        pin_text = pin_text.replace(block, new_block)
        shifted += 1
    if not shifted:
        sys.exit(f"FAIL: no setup arc of {port} in {source}")
    open(output, "w").write(text[:start] + pin_text + text[end:])
    print(f"Shifted {shifted} setup arc(s) of {port} by 0.1 ns, wrote {output}")
    sys.exit(0)

# ----------------------------------------------------------------------------
# Flat arcs
# ----------------------------------------------------------------------------


def flat_arcs(path):
    arcs = {}
    loads = {}
    clock_trees = {}
    header = {}
    complete = False
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind in ("setup", "hold", "output_max", "output_min") and len(fields) == 5:
            arcs[(kind, fields[1], fields[2], fields[3])] = float(fields[4])
        elif kind == "load" and len(fields) == 3:
            loads[fields[1]] = float(fields[2])
        elif kind == "clock_tree" and len(fields) == 8:
            clock_trees[fields[1]] = [int(fields[2])] + [float(value) for value in fields[3:]]
        elif kind in ("corner", "liberty", "parasitics") and len(fields) == 2:
            header[kind] = fields[1]
        elif kind == "run" and len(fields) == 3:
            header[f"run {fields[1]}"] = fields[2]
        elif kind == "end" and len(fields) == 1:
            complete = True
        else:
            raise ValueError(f"{path}:{number}: unread line {line.strip()}")
    if not complete:
        raise ValueError(f"{path} is cut short")
    return header, arcs, loads, clock_trees


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

ARC_NAMES = {
    "setup": "setup",
    "hold": "hold",
    "output_max": "clock to output, late",
    "output_min": "clock to output, early",
}

views = {corner: os.path.join(args.views_dir, f"{CELL}_{corner}.lib") for corner in CORNERS}
for entry in args.view:
    corner, path = entry.split("=", 1)
    if corner not in views:
        sys.exit(f"FAIL: unknown corner {corner}")
    views[corner] = path

faults = []
for corner in CORNERS:
    arcs_path = os.path.join(args.arcs_dir, f"flat_{corner}_{args.arcs}.tsv")
    try:
        header, flat, loads, clock_trees = flat_arcs(arcs_path)
        model, capacitances = view_arcs(views[corner])
    except (OSError, ValueError, KeyError, IndexError) as error:
        faults.append(f"{corner}: {error}")
        continue
    if header.get("corner") != corner:
        faults.append(f"{corner}: {arcs_path} holds corner {header.get('corner')}")
        continue
    print(f"Corner {corner}: view {views[corner]}")
    print(f"  flat arcs {arcs_path}")
    print(f"  {header.get('parasitics')} parasitics, cell Liberty {header.get('liberty')}")

    # Every arc is read at the flat run's conditions: ideal edges at the
    # input ports, and at the outputs the SDC's load plus the view's own pin
    # capacitance, which a top adds to the net.
    worst = {}
    over = []
    for key, flat_value in sorted(flat.items()):
        kind, port, clock, edge = key
        if key not in model:
            faults.append(f"{corner}: the view has no {ARC_NAMES[kind]} arc of {port} {edge} against {clock}")
            continue
        point = {
            "related_pin_transition": 0.0,
            "constrained_pin_transition": 0.0,
            "input_net_transition": 0.0,
            "total_output_net_capacitance": loads.get(port, 0.0) + capacitances.get(port, 0.0),
        }
        try:
            model_value = model[key].lookup(point)
        except KeyError as error:
            faults.append(f"{corner}: {port} {kind} table has an unknown variable {error}")
            continue
        difference = model_value - flat_value
        tolerance = TOLERANCE_NS + TOLERANCE_FRACTION * abs(flat_value)
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, port, edge, model_value, flat_value)
        if abs(difference) > tolerance:
            over.append((kind, port, clock, edge, model_value, flat_value, difference, tolerance))
    for key in sorted(set(model) - set(flat)):
        kind, port, clock, edge = key
        if kind in ARC_NAMES:
            faults.append(f"{corner}: the flat run has no {ARC_NAMES[kind]} path of {port} {edge} against {clock}")

    for kind in ARC_NAMES:
        count = sum(1 for key in flat if key[0] == kind)
        if kind not in worst:
            faults.append(f"{corner}: no {ARC_NAMES[kind]} arc compared")
            continue
        difference, port, edge, model_value, flat_value = worst[kind]
        line = (f"  {ARC_NAMES[kind]:<24} {count:4d} arcs  worst {difference * 1000:+7.1f} ps at {port} {edge}"
                f" (view {model_value:.4f}, flat {flat_value:.4f} ns)")
        print(line)
    for kind, port, clock, edge, model_value, flat_value, difference, tolerance in over:
        message = (f"{corner}: {ARC_NAMES[kind]} of {port} {edge} against {clock}: view {model_value:.4f} ns,"
                   f" flat {flat_value:.4f} ns, {difference * 1000:+.1f} ps over a tolerance of {tolerance * 1000:.1f} ps")
        faults.append(message)

    # Insertion delay, reported beside the view's clock tree arcs
    for clock, (count, early_min, early_max, late_min, late_max, mean) in sorted(clock_trees.items()):
        view_min = model.get(("min_tree", clock, clock, "rise"))
        view_max = model.get(("max_tree", clock, clock, "rise"))
        point = {"input_net_transition": 0.0}
        view_text = "no clock tree arcs in the view"
        if view_min and view_max:
            view_text = f"view {view_min.lookup(point):.3f} to {view_max.lookup(point):.3f}"
        print(f"  insertion {clock:<9} {count:5d} pins  early {early_min:.3f} to {early_max:.3f},"
              f" late {late_min:.3f} to {late_max:.3f}, mean {mean:.3f} ns; {view_text} ns")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

print()
print(f"Tolerance: {TOLERANCE_NS * 1000:.0f} ps + {TOLERANCE_FRACTION * 100:.1f}% of the arc")
for fault in faults:
    print(f"MISS  {fault}")
if faults:
    print(f"VIEWS FAIL: {len(faults)} misses")
    sys.exit(1)
print("VIEWS PASS")
