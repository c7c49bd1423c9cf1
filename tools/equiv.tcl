# Equivalence of a level's last netlist with its RTL: reference, job and run
# tclsh tools/equiv.tcl, with the level described in the environment (see
# the equiv rule of tools/tools.mk)

set level    $::env(EQUIV_LEVEL)
set netlist  [file normalize $::env(EQUIV_NETLIST)]
set stages   [file normalize $::env(EQUIV_STAGES)]
set sources  [lmap file $::env(EQUIV_SOURCES) {file normalize $file}]
set libs     [lmap file $::env(EQUIV_LIBS) {file normalize $file}]
set boxes    $::env(EQUIV_BOXES)
set clocks   $::env(EQUIV_CLOCKS)
set rewires  $::env(EQUIV_REWIRES)

# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with its inputs one folder below.
set work [file join [file normalize [file dirname $::env(EQUIV_WORK)]] [file tail $::env(EQUIV_WORK)]]
file delete -force $work
file mkdir $work/in
set work [exec realpath $work]
cd $work

# Reference
# The scan outputs carry the chains, which the RTL ties low.
set command [list gatesyn ref --top $level -o in/ref.v --findings in/ref.findings --remove-port scan_out]
foreach lib $libs {
  lappend command --lib $lib
}
foreach box $boxes {
  lappend command --blackbox $box
}
if {[catch {exec {*}$command {*}$sources >& ref.log}]} {
  puts [exec tail -20 ref.log]
  exit 1
}

# Netlist copy without the scan outputs
# Where the RTL feeds a hardened block's scan input from a port, the layout
# puts the level's own flops in between; the copy takes the port again.
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> ports]} {
  puts "equiv: no module header in $netlist"
  exit 1
}
set names [lmap name [split [string range $text {*}$ports] ,] {string trim $name}]
if {"scan_out" ni $names} {
  puts "equiv: no scan_out port in $netlist"
  exit 1
}
set names [lsearch -all -inline -not -exact $names scan_out]
set text [string replace $text {*}$ports [join $names ",\n    "]]
regsub {output\s+(\[[0-9]+:[0-9]+\]\s+)?scan_out\s*;} $text {wire \1scan_out;} text
foreach {pin source} $rewires {
  lassign [split $pin /] inst port
  set pattern "(\\m[string map {. \\.} $inst]\\s*\\(\[^;\]*?\\.$port\\s*)\\((\[^()\]*)\\)"
  if {![regsub $pattern $text "\\1($source)" text]} {
    puts "equiv: no pin $pin in $netlist"
    exit 1
  }
}
set channel [open in/net.v w]
puts -nonewline $channel $text
close $channel
file copy $stages in/stages

# Job
# The phases and clocks are several, so the rule against pulses on clocks
# and clears is off, and crossings stay unchecked here. scan_en holds at 0,
# where the scan muxes and clock gate test enables pass the functional path.
proc yaml_list {items} {
  return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}
set job [open job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: [yaml_list $libs]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [yaml_list $clocks]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $::env(EQUIV_THREADS)"
puts $job "budget_wall_s: $::env(EQUIV_WALL_S)"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# Only a proof passes. Exit 2 (no answer) fails like a difference.
set status [catch {exec eqcheck --config job.yaml >& run.log} result options]
set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
puts [exec tail -5 run.log]
if {$code ne "0"} {
  puts "equiv: $level is not proved equal (eqcheck exit $code), see $work/run.log"
  exit 1
}
puts "equiv: $level proved equal to its RTL"
