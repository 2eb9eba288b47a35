#!/usr/bin/env python3
import bisect
import gzip
import math
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBRARIES = [
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
]

LATE_DERATE = 1.05
INSERTION_LIMITS = {"clk_dpd": 350.0, "clk_obs": 420.0, "clk_cfg": 420.0}

# routing adds this much to every tree between the tree stage and the routed database (run f07)
ROUTING_ALLOWANCE = 8.0

# planned stages towards the latest register of each clock
# Each cell drives a net on which the latest register's branch is a path of path_um, with its next
# cell at the end. The other loads, their pins and the wire off the path (net_um less path_um) hang
# at side_um along the path. A cell that sits at the middle of its loads has half of them behind it,
# off the path, so the rest of its net is taken at a quarter of the path. The port's 10 fF comes
# from the environment constraints.
STAGES = {
    "port and root mux": [
        # cell, input pin, output pin, layer, path_um, net_um, side_um, next cell and pin, other pins, extra fF
        ("BUFx4_ASAP7_75t_R", "A", "Y", "M5", 8, 8, 0, ("AO21x2_ASAP7_75t_L", "A1"), [], 10.0),
        ("AO21x2_ASAP7_75t_L", "A1", "Y", "M5", 10, 10, 0, ("BUFx16f_ASAP7_75t_L", "A"), [], 0.0),
    ],
    "trunk": [
        # the root drives the two halves' middle and divided buffers, the latest at the middle
        ("BUFx16f_ASAP7_75t_L", "A", "Y", "M5", 141, 145, 100,
         ("BUFx16f_ASAP7_75t_L", "A"), [("BUFx16f_ASAP7_75t_L", "A")] * 3, 0.0),
        ("BUFx16f_ASAP7_75t_L", "A", "Y", "M5", 32, 64, 16,
         ("BUFx16f_ASAP7_75t_L", "A"), [("BUFx16f_ASAP7_75t_L", "A")], 0.0),
    ],
    "divided trunk": [
        ("BUFx16f_ASAP7_75t_L", "A", "Y", "M5", 141, 145, 100,
         ("BUFx16f_ASAP7_75t_L", "A"), [("BUFx16f_ASAP7_75t_L", "A")] * 3, 0.0),
        # the divided branch drives the copies of its half, which stand together beside it
        ("BUFx16f_ASAP7_75t_L", "A", "Y", "M5", 5, 30, 2,
         ("ICGx4_ASAP7_75t_L", "CLK"), [("ICGx4_ASAP7_75t_L", "CLK")] * 15, 0.0),
    ],
    "group root": [
        # the group buffer drives the tree builder's root buffer beside it
        ("BUFx12f_ASAP7_75t_L", "A", "Y", "M5", 2, 2, 0,
         ("BUFx12f_ASAP7_75t_L", "A"), [], 0.0),
        ("BUFx12f_ASAP7_75t_L", "A", "Y", "M5", 30, 60, 30 / 4,
         ("BUFx12f_ASAP7_75t_L", "A"), [("BUFx12f_ASAP7_75t_L", "A")] * 3, 0.0),
    ],
    "local tree": [
        ("BUFx12f_ASAP7_75t_L", "A", "Y", "M5", 15, 30, 15 / 4,
         ("BUFx8_ASAP7_75t_L", "A"), [("BUFx8_ASAP7_75t_L", "A")] * 3, 0.0),
        ("BUFx8_ASAP7_75t_L", "A", "Y", "M5", 10, 40, 10 / 4,
         ("SDFHx1_ASAP7_75t_L", "CLK"), [("SDFHx1_ASAP7_75t_L", "CLK")] * 19, 0.0),
    ],
}

# the quarter buffer closes the trunk and drives 10 to 12 loads spread over 64 um by 60 um. The
# latest load is taken at the end of the spine (30 um) and 16 um off it, the mean x offset of such
# a spread. The group cells sit at the middle of their rows near the tap's x, so the net is a spine
# of 60 um with branches of about 5 um.
QUARTER_LOADS = 11
QUARTER_PATH = 30 + 16
QUARTER_NET = 60 + QUARTER_LOADS * 5


def quarter(next_cell):
    others = [("BUFx12f_ASAP7_75t_L", "A")] * (QUARTER_LOADS - 1)
    return ("BUFx16f_ASAP7_75t_L", "A", "Y", "M5", QUARTER_PATH, QUARTER_NET, QUARTER_PATH / 4,
            next_cell, others, 0.0)


TREES = {
    "clk_dpd": [
        ("port and root mux", STAGES["port and root mux"]),
        ("trunk", STAGES["trunk"] + [quarter(("BUFx12f_ASAP7_75t_L", "A"))]),
        ("group root", STAGES["group root"]),
        ("local tree", STAGES["local tree"]),
    ],
    "divided": [
        ("port and root mux", STAGES["port and root mux"]),
        ("trunk", STAGES["divided trunk"]),
        # each copy drives one wire to its unit gate, up to 100 um in the far quarter
        ("divider copy", [("ICGx4_ASAP7_75t_L", "CLK", "GCLK", "M5", 100, 100, 0, ("ICGx2_ASAP7_75t_L", "CLK"), [], 0.0)]),
        ("unit gate", [("ICGx2_ASAP7_75t_L", "CLK", "GCLK", "M5", 2, 2, 0, ("BUFx12f_ASAP7_75t_L", "A"), [], 0.0)]),
        # a unit gate drives the tree builder's root buffer itself
        ("group root", STAGES["group root"][1:]),
        ("local tree", STAGES["local tree"]),
    ],
}
CLOCK_TREES = {"clk_dpd": "clk_dpd", "clk_obs": "divided", "clk_cfg": "divided"}
SEGMENTS = ["port and root mux", "trunk", "divider copy", "unit gate", "group root", "local tree"]


# liberty
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.replace("\\\n", " ")


def block_at(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", start) + 1:position]
    raise ValueError("unbalanced braces")


def groups(text, kind):
    found = []
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{" % kind, text):
        body = block_at(text, match.start())
        found.append((match.group(1).strip(), body))
    return found


def top_level(text):
    # the text with every nested group removed, leaving the group's own attributes
    depth = 0
    kept = []
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def attribute(text, name):
    match = re.search(r"\b%s\s*:\s*\"?([^;\"]+)\"?\s*;" % name, top_level(text))
    return match.group(1).strip() if match else None


def numbers(text, name):
    match = re.search(r"\b%s\s*\(([^)]*)\)" % name, text)
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", match.group(1))]


def table(body):
    slews = numbers(body, "index_1")
    loads = numbers(body, "index_2")
    values = numbers(body, "values")
    rows = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
    return slews, loads, rows


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.capacitance = {}
        self.arcs = {}
        for pin, pin_body in groups(body, "pin"):
            if attribute(pin_body, "direction") == "input":
                value = attribute(pin_body, "rise_capacitance") or attribute(pin_body, "capacitance")
                self.capacitance[pin] = float(value)
                continue
            for _, timing_body in groups(pin_body, "timing"):
                related = attribute(timing_body, "related_pin")
                rises = groups(timing_body, "cell_rise")
                if rises and (related, pin) not in self.arcs:
                    self.arcs[(related, pin)] = (table(rises[0][1]), table(groups(timing_body, "rise_transition")[0][1]))


def read_cells(names):
    cells = {}
    for library in LIBRARIES:
        text = read_text(os.path.join(PLATFORM, "lib", "NLDM", library))
        for name in names - set(cells):
            match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
            if match:
                cells[name] = Cell(name, block_at(text, match.start()))
    missing = names - set(cells)
    if missing:
        sys.exit("not in the libraries: " + ", ".join(sorted(missing)))
    return cells


# values beyond the index are extrapolated from the last two points, as the timer does
def bracket(index, value):
    position = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return position - 1, position, (value - low) / (high - low)


def lookup(lut, slew, load):
    slews, loads, rows = lut
    row_low, row_high, row_part = bracket(slews, slew)
    column_low, column_high, column_part = bracket(loads, load)
    low = rows[row_low][column_low] + column_part * (rows[row_low][column_high] - rows[row_low][column_low])
    high = rows[row_high][column_low] + column_part * (rows[row_high][column_high] - rows[row_high][column_low])
    return low + row_part * (high - low)


# layer rc in kohm and fF per um
def layer_rc(layers):
    rc = {}
    with open(os.path.join(PLATFORM, "setRC.tcl")) as handle:
        for line in handle:
            match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
            if match and match.group(1) in layers:
                rc[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return rc


# stage model
# The cell sees the whole net capacitance, with no shielding by the wire resistance. The wire delay
# is the Elmore delay of the path, a distributed line with the next pin at its end and the rest of
# the net lumped at side_um. The slew at the next pin is sqrt(s^2 + (ln 9 * Elmore)^2), a ramp
# of the driver's slew through one pole at the Elmore delay. Both delays carry the late derate,
# the slews none.
def stage(cells, rc, slew, entry, port=False):
    master, input_pin, output_pin, layer, path_um, net_um, side_um, (next_cell, next_pin), others, extra = entry
    resistance, capacitance = rc[layer]
    sink = cells[next_cell].capacitance[next_pin]
    side = sum(cells[cell].capacitance[pin] for cell, pin in others) + capacitance * (net_um - path_um)
    load = capacitance * path_um + sink + side + extra
    delay_table, slew_table = cells[master].arcs[(input_pin, output_pin)]
    cell_delay = LATE_DERATE * lookup(delay_table, slew, load)
    # the timer adds a port's driving cell only above its delay at no load, so the budget does too
    if port:
        cell_delay -= LATE_DERATE * lookup(delay_table, slew, 0.0)
    out_slew = lookup(slew_table, slew, load)
    elmore = resistance * path_um * (capacitance * path_um / 2 + sink) + resistance * side_um * (side + extra)
    wire_delay = LATE_DERATE * elmore
    far_slew = math.sqrt(out_slew ** 2 + (math.log(9) * elmore) ** 2)
    return {"cell": master, "load": load, "slew": slew, "cell_delay": cell_delay,
            "wire_delay": wire_delay, "path_um": path_um, "far_slew": far_slew}


def budget(cells, rc, tree):
    # the driving cell of the port sees no input transition
    slew = 0.0
    rows = []
    for segment, entries in tree:
        for entry in entries:
            row = stage(cells, rc, slew, entry, port=not rows)
            row["segment"] = segment
            rows.append(row)
            slew = row["far_slew"]
    return rows


def list_table(title, widths, header, rows):
    lines = [".. list-table:: " + title, "   :header-rows: 1", "   :widths: " + " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + value for value in row[1:])
    return "\n".join(lines)


def main():
    names = set()
    for tree in TREES.values():
        for _, entries in tree:
            for entry in entries:
                names.add(entry[0])
                names.add(entry[7][0])
                names.update(cell for cell, _ in entry[8])
    cells = read_cells(names)
    rc = layer_rc({"M5", "M7"})

    results = {name: budget(cells, rc, tree) for name, tree in TREES.items()}
    tables = []
    for name, rows in results.items():
        title = "clk_dpd" if name == "clk_dpd" else "clk_obs and clk_cfg"
        body = []
        for row in rows:
            body.append([row["segment"], "``%s``" % row["cell"], "%.1f" % row["load"], "%.1f" % row["slew"],
                         "%.1f" % row["cell_delay"], "%d" % row["path_um"], "%.1f" % row["wire_delay"],
                         "%.1f" % (row["cell_delay"] + row["wire_delay"])])
        total = sum(row["cell_delay"] + row["wire_delay"] for row in rows)
        body.append(["tree stage total", "", "", "", "", "", "", "%.1f" % total])
        tables.append(list_table("Insertion budget of %s at SS, late derate %.2f (ps)" % (title, LATE_DERATE),
                                 [16, 22, 9, 9, 9, 9, 9, 9],
                                 ["Segment", "Cell", "Load (fF)", "Input slew", "Cell delay", "Path (um)",
                                  "Wire delay", "Stage"], body))

    header = ["Segment"] + list(INSERTION_LIMITS)
    body = []
    for segment in SEGMENTS:
        figures = []
        for clock in INSERTION_LIMITS:
            total = sum(row["cell_delay"] + row["wire_delay"] for row in results[CLOCK_TREES[clock]]
                        if row["segment"] == segment)
            present = any(row["segment"] == segment for row in results[CLOCK_TREES[clock]])
            figures.append("%.1f" % total if present else "")
        body.append([segment] + figures)
    body.append(["routing"] + ["%.1f" % ROUTING_ALLOWANCE] * len(INSERTION_LIMITS))
    insertions = []
    for clock in INSERTION_LIMITS:
        insertions.append(sum(row["cell_delay"] + row["wire_delay"] for row in results[CLOCK_TREES[clock]])
                          + ROUTING_ALLOWANCE)
    body.append(["insertion"] + ["%.1f" % value for value in insertions])
    body.append(["limit"] + ["%.0f" % value for value in INSERTION_LIMITS.values()])
    body.append(["margin"] + ["%.1f" % (limit - value) for limit, value in zip(INSERTION_LIMITS.values(), insertions)])
    tables.append(list_table("Insertion budget per segment at SS (ps)", [30, 20, 20, 20], header, body))
    print("\n\n".join(tables))


if __name__ == "__main__":
    main()
