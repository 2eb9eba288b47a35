#!/usr/bin/env python3
import argparse
import csv
import os
import textwrap

RUNS_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "runs")
SEGMENTS_FILE = os.path.join(RUNS_DIR, "clock_segments.csv")

TARGETS = {"clk_dpd": 340.0, "clk_obs": 410.0, "clk_cfg": 410.0}

# the balance may slow a clk_dpd group only while its latest register stays below this at the tree stage
BALANCE_CEILING = 334.0

# a segment sum further than this from the whole clock gets a line of its own
TOLERANCE = 0.5

RELEASE_1_1_RUNS = ["f08", "f09", "f10"]
RELEASE_1_2_TREE = "h04"

# segments of clk_dpd that the release 1.2 tree changed, taken from its tree stage
CHANGED = {"trunk", "group root"}

SEGMENTS = ["port and root mux", "trunk", "divider copy", "unit gate", "group root", "local tree"]

# each derivative's budget comes from the tree stage of one try on its own placed database
DERIVATIVES = {
    "taps3": {
        "name": "the derivative at three taps",
        "segments": "clock_segments_taps3.csv",
        "tree": "t04",
        "runs": {
            "t01": "release 1.3's tree on run d01's placement, with every clock net above the leaves estimated at M5",
            "t02": "the tree with the clock nets above the leaves on M6 and M7, on the same placement",
            "t03": "t02's tree on run d02's placement, the derivative's",
            "t04": ("t03's tree with the balance kept within the skew step's rule and the register-file pins tried "
                    "on every branch, on the same placement"),
        },
    },
}
LABELS = {"group root": "group cell and root buffer"}
DIVIDED_LABELS = {"group root": "root buffer"}


class Column:
    def __init__(self, run, stage, path):
        self.run = run
        self.stage = stage
        self.path = path

    def title(self):
        return "%s %s" % (self.run, "tree stage" if self.stage == "tree" else self.stage)


def read_segments(path):
    paths = {}
    whole = {}
    latest = {}
    with open(path) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            key = (row["run"], row["stage"], row["clock"])
            if row["segment"] == "whole clock":
                whole[key] = float(row["total"])
                continue
            if row["path"] == "latest":
                latest[key] = row["register"]
            paths.setdefault(key + (row["register"],), {})[row["segment"]] = float(row["total"])
    return paths, whole, latest


def list_table(title, widths, header, rows):
    lines = [".. list-table:: " + title, "   :header-rows: 1", "   :widths: " + " ".join(map(str, widths)), ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend(("     - " + value).rstrip() for value in row[1:])
    return "\n".join(lines)


def paragraph(text):
    print(textwrap.fill(text, width=100, break_on_hyphens=False))
    print()


def heading(text, underline):
    print(text)
    print(underline * len(text))
    print()


def joined(words):
    words = list(words)
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


def figure(value):
    return "" if value is None else "%.1f" % value


def signed(value):
    return "%+.1f" % value


class Budget:
    def __init__(self, path):
        self.paths, self.whole, self.latest = read_segments(path)
        self.runs = list(dict.fromkeys(key[0] for key in self.whole))

    def path_of(self, column, clock, register=None):
        register = register or self.latest.get((column.run, column.stage, clock))
        found = self.paths.get((column.run, column.stage, clock, register))
        if found is None:
            raise SystemExit("%s is not walked in %s; run scripts/clock_segments.tcl with FOLLOW set to it"
                             % (register, column.title()))
        return found

    # the clk_dpd group figure leaves out what release 1.1's means step added
    def segment(self, column, clock, segment):
        found = self.path_of(column, clock, column.path)
        value = found.get(segment)
        if value is not None and segment == "group root" and "means delay" in found:
            value -= found["means delay"]
        return value

    def column_sum(self, column, clock):
        found = self.path_of(column, clock, column.path)
        return sum(self.segment(column, clock, segment) or 0.0 for segment in SEGMENTS) + found.get("means delay", 0.0)

    # largest move of whole-clock insertion from the tree stage to the routed database
    def routing_moves(self, clock):
        return [(run, self.whole[(run, "routed", clock)] - self.whole[(run, "tree", clock)])
                for run in RELEASE_1_1_RUNS]

    def routing_allowance(self, clock):
        return round(max(move for _, move in self.routing_moves(clock)), 1)

    def table(self, clock, columns, budgets, sources, basis):
        labels = LABELS if clock == "clk_dpd" else DIVIDED_LABELS
        body = []
        blank = [""] * len(columns)

        def line(label, budget, values, source=""):
            cells = [label, budget] + ([source] if sources else []) + values
            body.append(cells)

        for segment in SEGMENTS:
            if segment not in budgets:
                continue
            line(labels.get(segment, segment), figure(budgets[segment]),
                 [figure(self.segment(column, clock, segment)) for column in columns], sources.get(segment, ""))
        means = [self.path_of(column, clock, column.path).get("means delay") for column in columns]
        if any(value is not None for value in means):
            line("means delay of release 1.1", "", [figure(value) for value in means])

        segment_sum = round(sum(budgets.values()), 1)
        sums = [round(self.column_sum(column, clock), 1) for column in columns]
        wholes = [self.whole[(column.run, column.stage, clock)] for column in columns]
        line("segment sum", figure(segment_sum), [figure(value) for value in sums])
        line("whole clock", figure(basis), [figure(value) for value in wholes])
        differences = [round(whole - total, 1) for whole, total in zip(wholes, sums)]
        budget_difference = round(basis - segment_sum, 1)
        if abs(budget_difference) > TOLERANCE or any(abs(value) > TOLERANCE for value in differences):
            line("whole clock less segment sum",
                 signed(budget_difference) if abs(budget_difference) > TOLERANCE else "",
                 [signed(value) if abs(value) > TOLERANCE else "" for value in differences])

        tree_total = max(segment_sum, basis)
        line("tree-stage total", figure(tree_total), blank)
        total = tree_total
        allowance = None
        if clock == "clk_dpd":
            allowance = max(0.0, round(BALANCE_CEILING - tree_total, 1))
            total += allowance
            line("balance allowance", figure(allowance), blank)
        routing = self.routing_allowance(clock)
        total += routing
        line("routing allowance", signed(routing), blank)
        line("total", figure(total), blank)
        line("target", "%.0f" % TARGETS[clock], blank)

        header = ["Segment", "Budget"] + (["Source"] if sources else []) + [column.title() for column in columns]
        widths = [22, 9] + ([12] if sources else []) + [9] * len(columns)
        print(list_table("Insertion budget of %s at SS (ps)" % clock, widths, header, body))
        print()
        return segment_sum, tree_total, allowance, total, differences

    def verdict(self, clock, tree_total, allowance, total):
        target = TARGETS[clock]
        text = ""
        if clock == "clk_dpd":
            if tree_total > BALANCE_CEILING:
                text += ("The tree-stage total is %.1f ps over the ceiling of %.1f ps, so the balance allowance "
                         "is 0 and the balance can slow no group on this path. " % (tree_total - BALANCE_CEILING,
                                                                                 BALANCE_CEILING))
            elif allowance == 0.0:
                text += ("The tree-stage total equals the ceiling of %.1f ps, so it meets the ceiling with nothing "
                         "to spare, the balance allowance is 0 and the balance can slow no group on this path "
                         "further. " % BALANCE_CEILING)
            else:
                text += ("The balance allowance is the %.1f ps left between the tree-stage total and the ceiling "
                         "of %.1f ps. " % (allowance, BALANCE_CEILING))
        text += ("The budget of ``%s`` sums to %.1f ps against its target of %.0f ps, so it %s (%+.1f ps)."
                 % (clock, total, target, "closes" if total <= target else "does not close", target - total))
        paragraph(text)

    def release_1_2_budget(self, clock):
        tree = Column(RELEASE_1_2_TREE, "tree", None)
        register = self.latest[(RELEASE_1_2_TREE, "tree", clock)]
        calibration = [Column(run, "tree", register) for run in RELEASE_1_1_RUNS]
        budgets = {}
        sources = {}
        for segment in SEGMENTS:
            if self.path_of(tree, clock).get(segment) is None:
                continue
            if clock == "clk_dpd" and segment in CHANGED:
                budgets[segment] = self.segment(tree, clock, segment)
                sources[segment] = RELEASE_1_2_TREE
            else:
                budgets[segment] = max(self.segment(column, clock, segment) for column in calibration)
                sources[segment] = "%s to %s" % (RELEASE_1_1_RUNS[0], RELEASE_1_1_RUNS[-1])
        return register, calibration, budgets, sources

    def release_1_2(self):
        tree = Column(RELEASE_1_2_TREE, "tree", None)
        later = [Column(run, stage, None) for run in self.runs if run not in RELEASE_1_1_RUNS + [RELEASE_1_2_TREE]
                 for stage in ("tree", "routed") if (run, stage, "clk_dpd") in self.whole]
        heading("Release 1.2", "-")
        text = ("The release 1.2 tree moves the register-file clock pins of each quarter to a buffer of their own "
                "beside the quarter buffer and chooses each ``clk_dpd`` group cell from the crossing paths, "
                "without release 1.1's means step. Try %s is that tree on run f10's placement. Each budget "
                "follows the latest register of the clock in %s. The trunk and the group cell and root buffer "
                "of ``clk_dpd`` come from %s, as the new tree changed them. Every other segment is the largest "
                "figure of runs %s on the same register, which is the latest in those runs for the divided "
                "clocks but not for ``clk_dpd``."
                % (RELEASE_1_2_TREE, RELEASE_1_2_TREE, RELEASE_1_2_TREE, joined(RELEASE_1_1_RUNS)))
        if not later:
            text += " No routed database of release 1.2 has been timed yet."
        elif len(later) == 1:
            text += " The %s column follows the latest register of its database." % later[0].title()
        elif later:
            text += (" The %s columns follow the latest register of each database."
                     % joined(column.title() for column in later))
        paragraph(text)

        for clock in TARGETS:
            register, calibration, budgets, sources = self.release_1_2_budget(clock)
            basis = self.whole[(RELEASE_1_2_TREE, "tree", clock)]
            paragraph("``%s`` follows ``%s``." % (clock, register))
            segment_sum, tree_total, allowance, total, differences = self.table(
                clock, calibration + [tree] + later, budgets, sources, basis)
            notes = []
            if abs(basis - segment_sum) > TOLERANCE:
                above = []
                for segment, budget in budgets.items():
                    measured = self.segment(tree, clock, segment)
                    if budget - measured > 0.05:
                        run = next(column.run for column in calibration
                                   if abs(self.segment(column, clock, segment) - budget) < 0.05)
                        above.append("%s's %s (%.1f ps against %.1f)" % (run, segment, budget, measured))
                notes.append("The segment sum lies %.1f ps %s the whole clock of %s%s."
                             % (abs(basis - segment_sum), "above" if segment_sum > basis else "below",
                                RELEASE_1_2_TREE, ", from " + joined(above) if above else ""))
            if any(abs(value) > TOLERANCE for value in differences[:len(calibration)]):
                notes.append("In runs %s the register followed is not the latest, so their whole clock lies above "
                             "their segment sum." % joined(RELEASE_1_1_RUNS))
            if notes:
                paragraph(" ".join(notes))
            self.verdict(clock, tree_total, allowance, total)

    def release_1_1(self):
        columns = [Column(run, "tree", None) for run in RELEASE_1_1_RUNS]
        columns += [Column(run, "routed", None) for run in RELEASE_1_1_RUNS]
        heading("Release 1.1", "-")
        paragraph("The release 1.1 budget follows the latest register of each clock at the tree stage of runs %s, "
                  "and each segment's budget is the largest of its three figures. The routed columns follow the "
                  "latest register of each routed database, which need not be the same register. The budget "
                  "describes the tree without release 1.1's means step, so its whole clock is that of copies of "
                  "the tree-stage databases with the step undone, and the ``clk_dpd`` group figure leaves out the "
                  "delay the step added to the group on the path." % joined(RELEASE_1_1_RUNS))
        for clock in TARGETS:
            budgets = {}
            for segment in SEGMENTS:
                values = [self.segment(column, clock, segment) for column in columns if column.stage == "tree"]
                if any(value is not None for value in values):
                    budgets[segment] = max(value for value in values if value is not None)
            reverted = [self.whole[(run, "reverted", clock)] for run in RELEASE_1_1_RUNS]
            basis = max(reverted)
            segment_sum, tree_total, allowance, total, _ = self.table(clock, columns, budgets, {}, basis)
            if clock == "clk_dpd":
                paragraph("With the means step undone the whole clock reads %s ps in runs %s, up to %.1f ps above "
                          "the segment sum. The ``BUFx12f_ASAP7_75t_L`` group buffers load the quarter nets more "
                          "than the means step's cells do, and in f09 and f10 the latest register then lies in "
                          "``clocks_group_1_dpd_2`` instead of ``clocks_group_2_dpd``. The tree-stage total "
                          "therefore takes the whole clock."
                          % (joined("%.1f" % value for value in reverted), joined(RELEASE_1_1_RUNS),
                             basis - segment_sum))
            self.verdict(clock, tree_total, allowance, total)

    def report(self):
        print(".. generated by python3 scripts/clock_budget.py from runs/clock_segments.csv")
        print()
        heading("Clock latency budget", "=")
        paragraph("Each budget is a sum of segments timed by ``scripts/clock_segments.tcl`` at SS on the path to "
                  "one register, at the tree stage with placement parasitics. The whole clock is the timer's "
                  "latest arrival over every sink of the clock on the same database, register-file clock pins "
                  "included, and the tree-stage total is the larger of the segment sum and the whole clock. "
                  "Where a segment sum lies more than %.1f ps from the whole clock, the difference has a line "
                  "of its own." % TOLERANCE)
        moves = []
        for clock in TARGETS:
            moves.append("``%s`` %s ps, so %s" % (clock, joined(signed(move) for _, move in self.routing_moves(clock)),
                                                   signed(self.routing_allowance(clock))))
        text = ("The routing allowance of each clock is the largest move of its whole-clock insertion from the "
                "tree stage to the routed database in runs %s: %s." % (joined(RELEASE_1_1_RUNS), "; ".join(moves)))
        earlier = ["``%s``" % clock for clock in TARGETS if self.routing_allowance(clock) < 0]
        if earlier:
            text += (" Routing made %s earlier in every run, so %s allowance is negative and is taken as it stands."
                     % (joined(earlier), "its" if len(earlier) == 1 else "their"))
        paragraph(text)
        self.release_1_2()
        self.release_1_1()


class Derivative:
    def __init__(self, base, config):
        self.base = base
        self.config = config
        self.settings = DERIVATIVES[config]
        self.paths, self.whole, self.latest = read_segments(os.path.join(RUNS_DIR, self.settings["segments"]))
        self.tree = self.settings["tree"]
        self.runs = [run for run in dict.fromkeys(key[0] for key in self.whole) if (run, "tree", "clk_dpd") in self.whole]
        for run in [self.tree] + list(self.settings["runs"]):
            if run not in self.runs:
                raise SystemExit("%s has no tree stage in runs/%s" % (run, self.settings["segments"]))

    def path(self, run, clock):
        return self.paths[(run, "tree", clock, self.latest[(run, "tree", clock)])]

    def table(self, clock, budgets, basis, reference):
        labels = LABELS if clock == "clk_dpd" else DIVIDED_LABELS
        columns = [run for run in self.runs if run != self.tree] + [self.tree]
        body = []
        blank = [""] * (len(columns) + 1)

        def line(label, budget, values):
            body.append([label, budget] + values)

        for segment in SEGMENTS:
            if segment not in budgets and segment not in reference:
                continue
            line(labels.get(segment, segment), figure(budgets.get(segment)),
                 [figure(reference.get(segment))] + [figure(self.path(run, clock).get(segment)) for run in columns])
        segment_sum = round(sum(budgets.values()), 1)
        sums = [round(sum(self.path(run, clock).get(segment, 0.0) for segment in SEGMENTS), 1) for run in columns]
        wholes = [self.whole[(run, "tree", clock)] for run in columns]
        line("segment sum", figure(segment_sum), [figure(round(sum(reference.values()), 1))] +
             [figure(value) for value in sums])
        line("whole clock", figure(basis), [""] + [figure(value) for value in wholes])
        differences = [round(whole - total, 1) for whole, total in zip(wholes, sums)]
        budget_difference = round(basis - segment_sum, 1)
        if abs(budget_difference) > TOLERANCE or any(abs(value) > TOLERANCE for value in differences):
            line("whole clock less segment sum",
                 signed(budget_difference) if abs(budget_difference) > TOLERANCE else "",
                 [""] + [signed(value) if abs(value) > TOLERANCE else "" for value in differences])

        tree_total = max(segment_sum, basis)
        line("tree-stage total", figure(tree_total), blank)
        total = tree_total
        allowance = None
        if clock == "clk_dpd":
            allowance = max(0.0, round(BALANCE_CEILING - tree_total, 1))
            total += allowance
            line("balance allowance", figure(allowance), blank)
        routing = self.base.routing_allowance(clock)
        total += routing
        line("routing allowance", signed(routing), blank)
        line("total", figure(total), blank)
        line("target", "%.0f" % TARGETS[clock], blank)

        header = ["Segment", "Budget", "release 1.2 budget"] + ["%s tree stage" % run for run in columns]
        widths = [22, 9, 11] + [9] * len(columns)
        print(list_table("Insertion budget of %s at SS (ps)" % clock, widths, header, body))
        print()
        return tree_total, allowance, total

    def report(self):
        print(".. generated by python3 scripts/clock_budget.py --config %s from runs/%s and runs/clock_segments.csv,"
              " the tree stage of try %s" % (self.config, self.settings["segments"], self.tree))
        print()
        heading("Clock latency budget of %s" % self.settings["name"], "=")
        paragraph("Each budget is the sum of the segments that ``scripts/clock_segments.tcl`` times at SS on the "
                  "path to the latest register of the clock in try %s, the tree stage on the derivative's own "
                  "placed database with placement parasitics. The clock nets above the leaves are estimated on "
                  "the trunk layers that global route keeps them on. The whole clock is the timer's latest "
                  "arrival over every sink of the clock on the same database, register-file clock pins "
                  "included, and the tree-stage total is the larger of the segment sum and the whole clock."
                  % self.tree)
        moves = []
        for clock in TARGETS:
            moves.append("``%s`` %s" % (clock, signed(self.base.routing_allowance(clock))))
        paragraph("No derivative has been routed yet, so the routing allowance of each clock is release 1.2's, the "
                  "largest move from the tree stage to the routed database in runs %s: %s ps. The balance "
                  "allowance of ``clk_dpd`` is what is left up to the tree-stage ceiling of %.1f ps."
                  % (joined(RELEASE_1_1_RUNS), ", ".join(moves), BALANCE_CEILING))
        paragraph(" ".join("Try %s is %s." % (run, self.settings["runs"][run]) for run in self.runs) +
                  " Each try's column follows the latest register of its own database, and the release 1.2 budget "
                  "column is the base's budget of ``runs/clock_budget.rst``.")
        for clock in TARGETS:
            register = self.latest[(self.tree, "tree", clock)]
            budgets = {segment: value for segment, value in self.path(self.tree, clock).items() if segment in SEGMENTS}
            reference = self.base.release_1_2_budget(clock)[2]
            basis = self.whole[(self.tree, "tree", clock)]
            text = "In %s ``%s`` follows ``%s``" % (self.tree, clock, register)
            others = {}
            for run in self.runs:
                if run != self.tree and self.latest[(run, "tree", clock)] != register:
                    others.setdefault(self.latest[(run, "tree", clock)], []).append(run)
            if others:
                text += ", and %s" % joined("%s %s ``%s``" % (joined(runs), "follows" if len(runs) == 1 else "follow",
                                                             other) for other, runs in others.items())
            paragraph(text + ".")
            tree_total, allowance, total = self.table(clock, budgets, basis, reference)
            changes = []
            for segment in SEGMENTS:
                if segment in budgets and segment in reference and abs(budgets[segment] - reference[segment]) >= 1.0:
                    changes.append("%s %s" % ((LABELS if clock == "clk_dpd" else DIVIDED_LABELS).get(segment, segment),
                                             signed(budgets[segment] - reference[segment])))
            if changes:
                paragraph("Against release 1.2's budget, by segment of 1 ps or more: %s ps." % ", ".join(changes))
            self.base.verdict(clock, tree_total, allowance, total)


def main():
    parser = argparse.ArgumentParser(description="Write a clock latency budget to stdout, release 1.3's by default.")
    parser.add_argument("--config", choices=sorted(DERIVATIVES), help="the budget of a derivative configuration")
    arguments = parser.parse_args()
    base = Budget(SEGMENTS_FILE)
    if arguments.config:
        Derivative(base, arguments.config).report()
    else:
        base.report()


if __name__ == "__main__":
    main()
