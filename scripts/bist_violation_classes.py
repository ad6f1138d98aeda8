#!/usr/bin/env python3

import argparse
import re
import sys
from bisect import bisect_right
from collections import Counter, defaultdict
from dataclasses import dataclass, field
from pathlib import Path

CORNERS = ("slow", "fast")
PERIODS = ("8", "10")
TOP = "pseq_chip"
SCOPE = "pseq_bist_tb.dut."

# the bench's timeline comes from each run's log; the BIST runs are four at every period
BIST_RUNS = 4
START_WINDOW = 1000.0

OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO", "p2c"}
CLOCK_THROUGH = {"A": r"sg13g2_(buf|inv|dlygate)\w*", "CLK": r"sg13g2_slgcp_\w+", "pad": r"sg13g2_IOPadIn"}


class ClassError(Exception):
    pass


@dataclass
class Timeline:
    reset_release: float
    second_edge: dict  # second rising edge at the chip's pin, by clock
    bist_starts: list


@dataclass
class Violation:
    run: str
    corner: str
    instance: str
    cell: str
    check: str
    time: float
    reference: float
    event: float
    limit: float
    short_by: float
    pins: set = field(default_factory=set)
    domain: str = ""
    window: str = ""
    reset_held: bool | None = None


@dataclass
class Rule:
    name: str
    cells: str
    pins: set
    domain: str
    windows: set
    instances: str = r".*"
    reset_held_to_release: bool = False


# where waves are given, a rule with reset_held_to_release needs the flop's reset pin low from the
# violating edge (or from its fall, where that comes later) to the reset's release
RULES = [
    Rule("Power-up data", r"sg13g2_sdfrbpq_\d", {"D", "SCD"}, "clk", {"first edge"},
         reset_held_to_release=True),
    Rule("Power-up scan enable", r"sg13g2_sdfrbpq_\d", {"SCE"}, "clk", {"first edge"},
         reset_held_to_release=True),
    # a check whose SCD and SCE limits tie, with no waves to split them, is power-up either way
    Rule("Power-up scan data or enable, limits tied", r"sg13g2_sdfrbpq_\d", {"SCD", "SCE"}, "clk",
         {"first edge"}, reset_held_to_release=True),
    Rule("Power-up gate enables", r"sg13g2_slgcp_\d", {"GATE"}, "clk", {"first edge"}),
    Rule("Power-up load domain", r"sg13g2_sdfrbpq_\d", {"D", "SCD", "SCE"}, "ld_clk", {"first edge"},
         reset_held_to_release=True),
    # with SCE low the scan input does not reach the flop, so a late SCD there is the same event
    Rule("Load-port reset at BIST start", r"sg13g2_sdfrbpq_\d", {"D", "SCD"}, "ld_clk",
         {f"start of BIST run {run}" for run in range(BIST_RUNS)}, r"u_core\.u_load_port\..*"),
    # a synchronizer's first stage takes a level from another clock by design, and its second
    # stage resolves it; the bench's own rule leaves these unjudged too
    Rule("Synchronizer first stages", r"sg13g2_sdfrbpq_\d", {"D"}, "clk",
         {"running"} | {f"start of BIST run {run}" for run in range(BIST_RUNS)}, r".*\.stage1\$.*"),
    Rule("Synchronizer first stages, load domain", r"sg13g2_sdfrbpq_\d", {"D"}, "ld_clk",
         {"running"} | {f"start of BIST run {run}" for run in range(BIST_RUNS)}, r".*\.stage1\$.*"),
]


# log lines

LOG_PATTERNS = {
    "netlist": r"netlist (\S+)",
    "clocks": r"clocks: clk ([\d.]+) ns, ld_clk ([\d.]+) ns, second rising edges at ([\d.]+) and ([\d.]+) ns, "
              r"reset released at ([\d.]+) ns",
    "bist start": r"bist run (\d+): started at ([\d.]+) ns",
    "simulator note": r"\[\w+\] .*",
    "simulator warning": r"[\w.-]+: warning: .*",
    "bist run": r"bist run \d+: .*",
    "total": r"(\d+) passed, (\d+) failed",
    "result": r"BIST (PASS|FAIL)(: .*)?",
    "delays": r"delays: (\w+) corner, (\S+), (late|early) values",
    "annotated": r"annotated: .*",
    "violations": r"timing-check violations: (\d+) on (\d+) instances",
    "judged": r"timing-check violations judged: (\d+) \(from (\d+) ns(?:, not on (.*))?\)",
}
SINGLE_LINES = ("netlist", "clocks", "result", "delays", "violations", "judged")


def read_log(path, corner, period):
    fields = {"warnings": [], "starts": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        for kind, pattern in LOG_PATTERNS.items():
            match = re.fullmatch(pattern, line)
            if match:
                break
        else:
            raise ClassError(f"{path}:{number}: line not understood: {line}")
        if kind == "simulator warning":
            fields["warnings"].append(line)
        elif kind == "bist start":
            if int(match.group(1)) != len(fields["starts"]):
                raise ClassError(f"{path}:{number}: BIST run {match.group(1)} out of order")
            fields["starts"].append(float(match.group(2)))
        elif kind in SINGLE_LINES:
            if kind in fields:
                raise ClassError(f"{path}:{number}: second '{kind}' line")
            fields[kind] = match.groups()

    for kind in SINGLE_LINES:
        if kind not in fields:
            raise ClassError(f"{path}: no '{kind}' line")
    if fields["delays"][0] != corner:
        raise ClassError(f"{path}: delays of the {fields['delays'][0]} corner, not {corner}")
    if abs(float(fields["clocks"][0]) - float(period)) > 0.0005:
        raise ClassError(f"{path}: clk at {fields['clocks'][0]} ns, not {period} ns")
    if len(fields["starts"]) != BIST_RUNS:
        raise ClassError(f"{path}: {len(fields['starts'])} BIST starts, not {BIST_RUNS}")
    clk_edge, ld_clk_edge, release = (float(value) for value in fields["clocks"][2:])
    fields["timeline"] = Timeline(release, {"clk": clk_edge, "ld_clk": ld_clk_edge}, fields["starts"])
    return fields


# violation report beside the log

REPORT_HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def read_report(path, run, corner):
    if not path.is_file():
        raise ClassError(f"{path} not found")
    rows = path.read_text().splitlines()
    if not rows or rows[0].split("\t") != REPORT_HEADER:
        raise ClassError(f"{path}: header is not {' '.join(REPORT_HEADER)}")
    violations = []
    for number, row in enumerate(rows[1:], 2):
        columns = row.split("\t")
        try:
            if len(columns) != len(REPORT_HEADER) or not columns[1].startswith(SCOPE):
                raise ValueError
            time, reference, event, limit, short_by = (int(columns[k]) / 1000 for k in (0, 4, 5, 6, 7))
        except ValueError:
            raise ClassError(f"{path}:{number}: row not understood: {row}") from None
        if time not in (reference, event):
            raise ClassError(f"{path}:{number}: time {time} is neither of its two events")
        violations.append(Violation(run, corner, columns[1][len(SCOPE):], columns[2], columns[3],
                                    time, reference, event, limit, short_by))
    return violations


def judged(violations, fields):
    _, from_ns, allow = fields["judged"]
    allow_pattern = re.compile(allow or "^$")
    return [v for v in violations if v.time >= float(from_ns) and not allow_pattern.search(SCOPE + v.instance)]


# netlist

def read_netlist(path, wanted):
    if not path.is_file():
        raise ClassError(f"{path} not found")
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    drivers = {}
    pins_of = {}
    for match in pattern.finditer(path.read_text()):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (cell, name, pins)
        if name in wanted:
            pins_of[name] = pins
    missing = wanted - pins_of.keys()
    if missing:
        raise ClassError(f"{path}: no instance {sorted(missing)[0]} ({len(missing)} missing)")
    return drivers, pins_of


def trace_back(net, drivers, test_mode):
    inverted = False
    while net in drivers:
        cell, name, pins = drivers[net]
        if re.fullmatch(r"sg13g2_mux2_\d", cell) and test_mode is not None:
            select, select_inverted = trace_back(pins["S"], drivers, None)
            if select != "test_mode":
                raise ClassError(f"clock mux {name} is selected by {select}, not test_mode")
            net = pins["A1" if test_mode != select_inverted else "A0"]
            continue
        for pin, cells in CLOCK_THROUGH.items():
            if re.fullmatch(cells, cell) and pin in pins:
                inverted ^= cell.startswith("sg13g2_inv")
                net = pins[pin]
                break
        else:
            raise ClassError(f"net {net} is driven by {cell} {name}, which the trace does not pass")
    return net, inverted


def clock_root(net, drivers):
    # the bench holds test_mode low, so clock muxes pass their functional input
    return trace_back(net, drivers, False)[0]


# setup limits of the corner's delays, to tell which pin a check was on

def read_setup_limits(path, wanted, corner):
    if not path.is_file():
        raise ClassError(f"{path} not found")
    column = 0 if corner == "fast" else 1
    check = re.compile(r"\(SETUP \((posedge|negedge) (\w+)\) \(posedge CLK\) \(([-\d.]+)::([-\d.]+)\)\)")
    limits = defaultdict(list)
    instance = None
    with path.open() as sdf:
        for line in sdf:
            if "(INSTANCE" in line:
                name = re.search(r"\(INSTANCE ?([^)]*)\)", line).group(1).replace("\\", "")
                instance = name if name in wanted else None
            elif instance and "(SETUP" in line:
                match = check.search(line)
                if not match:
                    raise ClassError(f"{path}: setup check not understood: {line.strip()}")
                limits[instance].append((match.group(2), float(match.group(3 + column))))
    return limits


def candidate_pins(violation, limits):
    pins = {pin for pin, limit in limits.get(violation.instance, []) if abs(limit - violation.limit) < 0.0005}
    if not pins:
        raise ClassError(f"{violation.run} {violation.instance}: no setup check of "
                         f"{violation.limit:.3f} ns in the delays")
    return pins


# waves of a rerun with the violated cells dumped, to split tied pins and see the reset

class Waves:
    def __init__(self, path):
        self.path = path
        names = {}
        self.changes = defaultdict(list)
        self.dumped = []
        scope = []
        time = 0
        dumping = True
        with open(path) as vcd:
            for line in vcd:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    names.setdefault(words[3], []).append(".".join(scope + [words[4]]))
                elif words[0].startswith("#"):
                    time = int(words[0][1:]) / 1000
                elif words[0] in ("$dumpoff", "$dumpon"):
                    dumping = words[0] == "$dumpon"
                    self.dumped.append((time, dumping))
                elif dumping and words[0][0] in "01xz" and len(words) == 1:
                    for name in names.get(words[0][1:], []):
                        self.changes[name].append((time, words[0][0]))
        if not names:
            raise ClassError(f"{path}: no signals")
        self.end = time

    def covers(self, start, end):
        on = True
        for time, dumping in self.dumped:
            if time <= start:
                on = dumping
            elif time <= end and not dumping:
                return False
        return on and end <= self.end

    def history(self, instance, pin):
        name = f"{SCOPE}{instance}.{pin}"
        if name not in self.changes:
            raise ClassError(f"{self.path}: {name} not dumped")
        return self.changes[name]

    def value(self, instance, pin, time):
        history = self.history(instance, pin)
        index = bisect_right([t for t, _ in history], time)
        return history[index - 1][1] if index else "x"

    def moved_at(self, instance, pin, time):
        return any(abs(t - time) < 0.0005 for t, _ in self.history(instance, pin))


def split_pins(violation, waves):
    if not waves.covers(violation.event, violation.event):
        raise ClassError(f"{waves.path}: no waves at {violation.event} ns for {violation.instance}")
    moved = {pin for pin in violation.pins if waves.moved_at(violation.instance, pin, violation.event)}
    if not moved:
        raise ClassError(f"{violation.run} {violation.instance}: none of {sorted(violation.pins)} "
                         f"moves at {violation.event} ns in the waves")
    return moved


def share_pins(violations):
    # where D and SCD share a net, two checks fire at one instant and give identical rows, so
    # such rows take one of the moved pins each
    rows = defaultdict(list)
    for violation in violations:
        rows[(violation.instance, violation.reference, violation.event, violation.limit)].append(violation)
    for group in rows.values():
        pins = group[0].pins
        if len(group) > 1 and len(pins) == len(group) and all(v.pins == pins for v in group):
            for violation, pin in zip(group, sorted(pins)):
                violation.pins = {pin}


def reset_held(violation, waves, until):
    start = violation.reference
    if not waves.covers(start, until):
        raise ClassError(f"{waves.path}: no waves from {start} to {until} ns for {violation.instance}")
    levels = [value for time, value in waves.history(violation.instance, "RESET_B") if start < time <= until]
    return waves.value(violation.instance, "RESET_B", until) == "0" and "1" not in levels


# classing

def window(violation, timeline):
    if violation.time < timeline.reset_release:
        return "first edge" if violation.reference < timeline.second_edge[violation.domain] else "under reset"
    for run, start in enumerate(timeline.bist_starts):
        if start <= violation.time < start + START_WINDOW:
            return f"start of BIST run {run}"
    return "running"


def rule_of(violation, waves, timeline):
    if violation.check != "$setup":
        return None
    for rule in RULES:
        if (re.fullmatch(rule.cells, violation.cell) and violation.pins <= rule.pins
                and violation.domain == rule.domain and violation.window in rule.windows
                and re.fullmatch(rule.instances, violation.instance)):
            if rule.reset_held_to_release and waves:
                violation.reset_held = reset_held(violation, waves, timeline.reset_release)
                if not violation.reset_held:
                    return None
            return rule
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path, help="build folder with bist_sim/ and handoff/")
    parser.add_argument("--periods", nargs="+", default=list(PERIODS), metavar="NS",
                        help="clk periods of the runs, each run in bist_sim/CORNER_PERIODns")
    parser.add_argument("--waves", action="append", default=[], metavar="RUN=VCD",
                        help="rerun's dump of the violated cells, to split pins whose limits tie")
    parser.add_argument("--list", action="store_true", help="print every violation with its class")
    args = parser.parse_args()

    runs = {f"{corner}_{period}ns": (corner, period) for period in args.periods for corner in CORNERS}
    waves = {}
    for item in args.waves:
        run, _, path = item.partition("=")
        if run not in runs or not path:
            raise ClassError(f"--waves {item}: not RUN=VCD with RUN one of {' '.join(runs)}")
        waves[run] = Waves(path)

    handoff = args.build / "handoff"
    netlist = handoff / f"{TOP}.v"
    violations = defaultdict(list)
    logs = {}
    for run, (corner, period) in runs.items():
        log = args.build / "bist_sim" / f"{run}.log"
        if not log.is_file():
            raise ClassError(f"{log} not found")
        fields = read_log(log, corner, period)
        if Path(fields["netlist"][0]).name != netlist.name:
            raise ClassError(f"{log}: netlist {fields['netlist'][0]}, not {netlist.name}")
        found = read_report(args.build / "bist_sim" / run / "violations.txt", run, corner)
        count, instances = (int(n) for n in fields["violations"])
        if len(found) != count or len({v.instance for v in found}) != instances:
            raise ClassError(f"{log}: {count} violations on {instances} instances in the log, "
                             f"{len(found)} on {len({v.instance for v in found})} in the report")
        judged_count = len(judged(found, fields))
        if judged_count != int(fields["judged"][0]):
            raise ClassError(f"{log}: {judged_count} violations are judged here, "
                             f"{fields['judged'][0]} in the log")
        logs[run] = fields
        violations[run] = found

    # pins, clock domains and windows
    drivers, pins_of = read_netlist(netlist, {v.instance for found in violations.values() for v in found})
    limits = {}
    for run, found in violations.items():
        if not found:
            continue
        corner = runs[run][0]
        if corner not in limits:
            wanted = {v.instance for other, more in violations.items() if runs[other][0] == corner for v in more}
            limits[corner] = read_setup_limits(handoff / f"{TOP}.{corner}.sdf", wanted, corner)
        timeline = logs[run]["timeline"]
        for violation in found:
            violation.pins = candidate_pins(violation, limits[corner])
            if run in waves:
                violation.pins = split_pins(violation, waves[run])
        if run in waves:
            share_pins(found)
        for violation in found:
            violation.domain = clock_root(pins_of[violation.instance]["CLK"], drivers)
            if violation.domain not in timeline.second_edge:
                raise ClassError(f"{violation.instance}: clocked from {violation.domain}, not a bench clock")
            violation.window = window(violation, timeline)

    # classes
    members = defaultdict(list)
    unclassed = []
    for run in runs:
        for violation in violations[run]:
            rule = rule_of(violation, waves.get(run), logs[run]["timeline"])
            if rule:
                members[rule.name].append(violation)
            else:
                unclassed.append(violation)
            if args.list:
                print("\t".join([run, rule.name if rule else "none", violation.instance, violation.cell,
                                 "/".join(sorted(violation.pins)), violation.domain, violation.window,
                                 f"{violation.event:.3f}", f"{violation.reference:.3f}",
                                 f"{violation.short_by:.3f}", str(violation.reset_held)]))

    for run in runs:
        fields = logs[run]
        judged_count = len(judged(violations[run], fields))
        print(f"{run}: {len(violations[run])} violations, {judged_count} judged, "
              f"BIST {fields['result'][0]}, waves {'read' if run in waves else 'not given'}")
        for warning in fields["warnings"]:
            print(f"{run}: {warning}")
    print("counts by run: " + " / ".join(runs))
    for rule in RULES:
        found = members[rule.name]
        counts = " / ".join(str(sum(v.run == run for v in found)) for run in runs)
        edges = f", edges {min(v.reference for v in found):.3f} to {max(v.reference for v in found):.3f} ns" \
            if found else ""
        reset = ""
        if rule.reset_held_to_release and found:
            checked = [v for v in found if v.reset_held is not None]
            reset = f", reset held in {len(checked)} of {len(found)}" if checked else ", reset not checked"
        cells = Counter(v.cell for v in found)
        pins = Counter("/".join(sorted(v.pins)) for v in found)
        shares = ""
        if found:
            shares = (", cells " + ", ".join(f"{cell} {count}" for cell, count in sorted(cells.items()))
                      + ", pins " + ", ".join(f"{pin} {count}" for pin, count in sorted(pins.items())))
        print(f"{rule.name}: {counts}{edges}{shares}{reset}")

    for violation in unclassed:
        print(f"no class: {violation.run} {violation.instance} {violation.cell} {violation.check} "
              f"pins {'/'.join(sorted(violation.pins))} {violation.domain} {violation.window} "
              f"event {violation.event} ns edge {violation.reference} ns", file=sys.stderr)
    return 1 if unclassed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ClassError as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
