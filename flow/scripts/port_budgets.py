#!/usr/bin/env python3
"""Partition port budgets beside the slack that flat timing measures on both
sides of each pin."""

import argparse
import json
import re
import subprocess
import sys
import textwrap
from fnmatch import fnmatchcase
from pathlib import Path

from handoff_lef import pin_sides, read_macros
from rst_table import table

# Stand-ins for the timer's commands, so that tclsh runs an SDC and prints
# the constraints that the table needs, one per line.
SDC_STUBS = r"""
set ::env(SIGNOFF_MODE) [lindex $argv 1]
set value_flags {-clock -reference_pin -name -period -waveform -from -to -through
  -rise_from -fall_from -rise_to -fall_to -source -master_clock -divide_by -lib_cell -pin}
proc split_args {arguments} {
  set flags {}
  set positional {}
  while {[llength $arguments]} {
    set arguments [lassign $arguments word]
    if {[string match -* $word] && ![string is double -strict $word]} {
      if {$word in $::value_flags} {
        set arguments [lassign $arguments value]
        dict set flags $word $value
      } else {
        dict set flags $word 1
      }
    } else {
      lappend positional $word
    }
  }
  list $flags $positional
}
proc objects {list} {
  if {[llength $list] && [lindex $list 0] in {ports pins clocks}} {
    return $list
  }
  return [list none]
}
proc get_ports {args} { list ports {*}[lindex [split_args $args] 1 0] }
proc get_pins {args} { list pins {*}[lindex [split_args $args] 1 0] }
proc get_clocks {args} { list clocks {*}[lindex [split_args $args] 1 0] }
proc get_cells {args} { list cells {*}[lindex [split_args $args] 1 0] }
proc get_lib_cells {args} { list lib_cells {*}[lindex [split_args $args] 1 0] }
proc current_design {args} { list design }
proc all_clocks {} { list clocks * }
proc at_mean_arrival {clock} { list -clock $clock }
proc mean_clock_arrival {args} { return 0.0 }
rename source tcl_source
proc source {path} {
  if {[file tail $path] ne "sdc.tcl"} { uplevel 1 [list tcl_source $path] }
}
proc create_clock {args} {
  lassign [split_args $args] flags positional
  puts [list clock [dict get $flags -name] [dict get $flags -period] {*}[objects [lindex $positional 0]]]
}
proc set_clock_uncertainty {args} {
  lassign [split_args $args] flags positional
  if {[dict exists $flags -from] || [dict exists $flags -to]} return
  set side [expr {[dict exists $flags -hold] ? "hold" : "setup"}]
  puts [list uncertainty $side [lindex $positional 0] {*}[objects [lindex $positional 1]]]
}
foreach command {set_input_delay set_output_delay} {
  proc $command {args} [string map [list COMMAND $command] {
    lassign [split_args $args] flags positional
    set side [expr {[dict exists $flags -min] ? "min" : "max"}]
    puts [list COMMAND $side [lindex $positional 0] [dict get $flags -clock] {*}[objects [lindex $positional 1]]]
  }]
}
proc set_max_delay {args} {
  lassign [split_args $args] flags positional
  foreach key {-from -to -through} {
    if {[dict exists $flags $key]} {
      puts [list max_delay [lindex $positional 0] [string range $key 1 end] {*}[objects [dict get $flags $key]]]
    }
  }
}
proc set_case_analysis {value objects} { puts [list case $value {*}[objects $objects]] }
foreach command {create_generated_clock set_false_path set_driving_cell set_load set_timing_derate
    set_max_transition set_propagated_clock set_clock_latency set_clock_groups set_multicycle_path
    set_input_transition set_disable_timing} {
  proc $command {args} {}
}
source [lindex $argv 0]
"""

SPEC = "*Column ADC back end: plan*"
KIND_ORDER = ["clock", "input", "output", "async input", "async output", "static"]


def run_sdc(path, mode):
    """Constraints of an SDC in one mode, as lists of words."""
    result = subprocess.run(["tclsh", "/dev/stdin", str(path), mode], input=SDC_STUBS,
                            capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"port_budgets: {path} in mode {mode}: {result.stderr.strip()}")
    return [line.split() for line in result.stdout.splitlines() if line.strip()]


def matches(name, record, kind):
    """True where the object list at the end of a record names this port or pin."""
    if record[0] != kind:
        return False
    return any(fnmatchcase(name, pattern) for pattern in record[1:])


def port_budget(port, constraints):
    """Timing class and budget of a partition port in one mode."""
    clocks = {record[1]: float(record[2]) for record in constraints if record[0] == "clock"}
    uncertainty = {}
    for record in constraints:
        if record[0] == "uncertainty" and record[1] == "setup" and record[3] == "clocks":
            for clock in clocks:
                if any(fnmatchcase(clock, pattern) for pattern in record[4:]):
                    uncertainty[clock] = float(record[2])
    for record in constraints:
        if record[0] == "clock" and matches(port, record[3:], "ports"):
            return {"kind": "clock"}
        if record[0] == "case" and matches(port, record[2:], "ports"):
            return {"kind": "static", "value": record[1]}
    for record in constraints:
        if record[0] in ("set_input_delay", "set_output_delay") and record[1] == "max" \
                and matches(port, record[4:], "ports"):
            clock = record[3]
            return {"kind": "input" if record[0] == "set_input_delay" else "output",
                    "delay": float(record[2]), "clock": clock, "period": clocks[clock],
                    "uncertainty": uncertainty.get(clock, 0.0)}
        if record[0] == "max_delay" and record[2] in ("from", "to") and matches(port, record[3:], "ports"):
            return {"kind": "async input" if record[2] == "from" else "async output",
                    "bound": float(record[1])}
    return {"kind": "untimed"}


def top_bound(pin, constraints):
    """The top's own bound on a path that ends at a partition pin, if any."""
    for record in constraints:
        if record[0] == "max_delay" and record[2] == "to" and matches(pin, record[3:], "pins"):
            return float(record[1])
    return None


def worst_check(report, pin):
    """The constrained path through a pin with the least slack."""
    checks = [check for check in report["checks"] if check["type"] != "unconstrained"]
    if not checks:
        sys.exit(f"port_budgets: no timed path through {pin} in the flat run")
    return min(checks, key=lambda check: check["slack"])


def boundary_arrival(check, instance, direction):
    """Arrival in ns where the path crosses the partition's edge: at the first
    pin inside for an input, at the last one for an output."""
    inside = [point for point in check["source_path"] if point["pin"].startswith(instance + "/")]
    if not inside:
        sys.exit(f"port_budgets: the path {check['startpoint']} -> {check['endpoint']} "
                 f"does not enter {instance}")
    point = inside[0] if direction == "input" else inside[-1]
    return point["arrival"] * 1e9


def split_slack(budget, bound_at_pin, check, instance, latency):
    """Slack on the top's side and inside the partition, in ns."""
    kind = budget["kind"]
    slack = check["slack"] * 1e9
    margin = check.get("margin", 0.0) * 1e9
    clock_path = check.get("source_clock_path", [])
    launch = clock_path[0]["arrival"] * 1e9 if clock_path else 0.0
    launch_pin = clock_path[-1]["arrival"] * 1e9 if clock_path else 0.0
    end = check["data_arrival_time"] * 1e9
    loose = check["required_time"] * 1e9 > 500.0

    if kind == "input":
        crossing = boundary_arrival(check, instance, "input")
        top = launch + latency[budget["clock"]] + budget["delay"] - crossing
        return top, slack - top
    if kind == "output":
        crossing = boundary_arrival(check, instance, "output")
        inside = (launch + latency[budget["clock"]] + budget["period"] - budget["delay"]
                  - budget["uncertainty"] - crossing)
        return slack - inside, inside
    if kind == "async input":
        crossing = boundary_arrival(check, instance, "input")
        inside = budget["bound"] - (end - crossing) - margin
        if bound_at_pin is not None:
            return bound_at_pin - (crossing - launch_pin), inside
        return (None if loose else slack), inside
    if kind == "async output":
        crossing = boundary_arrival(check, instance, "output")
        return (None if loose else slack), budget["bound"] - (crossing - launch_pin)
    raise ValueError(kind)


def bus_name(port):
    match = re.fullmatch(r"(.+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def ns(value):
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def signed(value):
    return "--" if value is None else f"{value:+.2f}"


def describe(budget, test_budget, rest_at_top):
    """Budget, the owner of the rest and the source section, as table text."""
    kind = budget["kind"]
    if kind == "clock":
        return "--", "--", "Clocks and modes"
    if kind == "static":
        return f"held at {budget['value']}", "--", "Clocks and modes"
    if kind in ("input", "output"):
        share = budget["delay"] / budget["period"]
        rest = budget["period"] - budget["delay"]
        text = f"{share:.0%} outside ({ns(budget['delay'])} ns of {budget['clock']})"
        return text, f"partition, {1 - share:.0%} ({ns(rest)} ns)", "Port timing budgets"
    text = f"{ns(budget['bound'])} ns inside"
    if test_budget.get("kind") in ("input", "output"):
        share = test_budget["delay"] / test_budget["period"]
        text += f", {share:.0%} of {test_budget['clock']} outside in test"
    if rest_at_top is not None:
        rest = f"top, {ns(rest_at_top)} ns to the pin"
    else:
        rest = "top, whole path"
    return text, rest, "Port timing budgets"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-sdc", type=Path, required=True)
    parser.add_argument("--top-sdc", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True, help="the partition's LEF abstract")
    parser.add_argument("--ports", type=Path, required=True, help="flat run's paths through the partition pins")
    parser.add_argument("--corner", default="ss_100C_1v60")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--target", default="make port-budgets")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    for path in (args.part_sdc, args.top_sdc, args.lef, args.ports):
        if not path.is_file():
            sys.exit(f"port_budgets: {path} is missing")
    part_constraints = run_sdc(args.part_sdc, args.mode)
    test_constraints = run_sdc(args.part_sdc, "shift")
    top_constraints = run_sdc(args.top_sdc, args.mode)
    macro = read_macros(args.lef).get("cadc_part")
    if macro is None:
        sys.exit(f"port_budgets: {args.lef} has no macro cadc_part")
    measured = json.loads(args.ports.read_text())
    latency = measured["latency"]
    instances = sorted(latency)
    if not instances:
        sys.exit(f"port_budgets: {args.ports} names no partition")

    # Ports by bus
    groups = {}
    for port, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        name, index = bus_name(port)
        groups.setdefault(name, []).append((index, port, pin))

    rows = []
    for name, members in groups.items():
        members.sort(key=lambda member: -1 if member[0] is None else member[0])
        indices = [index for index, _port, _pin in members if index is not None]
        label = f"{name}[{max(indices)}:{min(indices)}]" if indices else name
        direction = {"INPUT": "in", "OUTPUT": "out"}.get(members[0][2]["direction"], "inout")
        sides, layers = [], []
        for _index, _port, pin in members:
            for side in pin_sides(macro["size"], pin["rects"]):
                if side not in sides:
                    sides.append(side)
            for rect in pin["rects"]:
                if rect[0] not in layers:
                    layers.append(rect[0])

        budgets = {port: port_budget(port, part_constraints) for _index, port, _pin in members}
        kinds = {budget["kind"] for budget in budgets.values()}
        if len(kinds) != 1:
            sys.exit(f"port_budgets: the members of {name} are timed differently: {sorted(kinds)}")
        budget = budgets[members[0][1]]
        if budget["kind"] == "untimed":
            sys.exit(f"port_budgets: {args.part_sdc} gives {members[0][1]} no budget")
        test_budget = port_budget(members[0][1], test_constraints)

        # Worst member over every partition
        worst = {"top": None, "inside": None, "pin": None, "least": None}
        rest_at_top = None
        if budget["kind"] not in ("clock", "static"):
            for instance in instances:
                for _index, port, _pin in members:
                    pin = f"{instance}/{port}"
                    if pin not in measured["pins"]:
                        sys.exit(f"port_budgets: {args.ports} has no paths for {pin}")
                    bound = top_bound(pin, top_constraints) if budget["kind"] == "async input" else None
                    rest_at_top = bound if bound is not None else rest_at_top
                    check = worst_check(measured["pins"][pin], pin)
                    top, inside = split_slack(budget, bound, check, instance, latency[instance])
                    if top is not None and (worst["top"] is None or top < worst["top"]):
                        worst["top"] = top
                    if worst["inside"] is None or inside < worst["inside"]:
                        worst["inside"] = inside
                    least = inside if top is None else min(top, inside)
                    if worst["least"] is None or least < worst["least"]:
                        worst["least"], worst["pin"] = least, pin

        kind = budget["kind"]
        timing = {"clock": "clock", "static": "static", "input": budget.get("clock"),
                  "output": budget.get("clock")}.get(kind, "asynchronous")
        text, rest, section = describe(budget, test_budget, rest_at_top)
        rows.append((KIND_ORDER.index(kind), name, [
            f"``{label}``", direction, timing, ", ".join(sides) + "\n" + ", ".join(layers),
            text, rest, section, signed(worst["top"]), signed(worst["inside"]),
            f"``{worst['pin']}``" if worst["pin"] else "--"]))

    rows.sort(key=lambda row: (row[0], row[1]))
    header = ["Port", "Dir", "Timing", "Edge,\nlayer", "Budget", "Rest of the period", "Derived in",
              "Top (ns)", "Inside (ns)", "Worst pin"]
    cells = [header] + [wrap_row(row[2]) for row in rows]

    intro = [
        f"Each port of ``cadc_part`` is listed with its budget from the partition's SDC and the "
        f"worst slack on the two sides of the pin, measured in flat timing of both levels' final "
        f"netlists and extracted parasitics at {args.corner} in {args.mode} mode. A bus takes one "
        f"row with its worst member over the {len(instances)} partitions, and the sections named "
        f"are those of {SPEC}.",
        "For a port timed against a clock, the budget places the data at the pin at the launching "
        "edge plus the partition's mean register clock arrival plus the outside share (for an "
        "output, one period later less the outside share and the partition's setup uncertainty). "
        "The top slack and the inside slack are measured from that point and add up to the flat "
        "slack. For an asynchronous port, the inside slack is the partition's bound less the delay "
        "from the pin to the register and its setup time. The top slack is the top's own bound to "
        "the pin less the delay up to it, or, where the top bounds the whole path through the pin "
        "instead, the flat slack of that path. The wire that crosses the partition's edge counts "
        "to the top.",
    ]
    text = "\n\n".join(
        [f".. Generated by flow/scripts/port_budgets.py ({args.target}) from the flat timing run; do not edit."]
        + [textwrap.fill(paragraph, 76) for paragraph in intro] + [table(cells)]) + "\n"
    args.out.write_text(text)
    print(f"port_budgets: {len(rows)} rows written to {args.out}")


def wrap_row(cells, width=26):
    """Wrap long cells into lines of the given width."""
    wrapped = []
    for cell in cells:
        lines = []
        for part in cell.split("\n"):
            line = ""
            for word in part.split(" "):
                if line and len(line) + 1 + len(word) > width:
                    lines.append(line)
                    line = word
                else:
                    line = f"{line} {word}" if line else word
            lines.append(line)
        wrapped.append("\n".join(lines))
    return wrapped


if __name__ == "__main__":
    main()
