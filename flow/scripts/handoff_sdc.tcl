# Resolved SDC of one mode, from a routed level and its extracted parasitics

set mode $::env(HANDOFF_MODE)
set ::env(SIGNOFF_MODE) $mode
source flow/scripts/common.tcl
load_design

# The port budgets count from the registers' mean clock arrival, so the SDC
# is read again once the tree and every corner's parasitics are in place.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
foreach {corner name} $corners {
  read_spef -corner $corner $::env(PARASITICS).$name.spef
}
read_sdc $::env(SDC_FILE)
write_sdc $::env(RESULT).raw

# The writer names the library of each corner in driving cells and derates.
# A user who reads one corner's libraries would lose those lines, so the
# names are left to whatever libraries are read.
set channel [open $::env(RESULT).raw]
set lines [split [string trimright [read $channel]] \n]
close $channel
set seen {}
set text "# $level, mode $mode\n"
foreach line $lines {
  regsub -- {-library \S+ } $line {} line
  regsub -all -- {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line
  if {[regexp {^(set_timing_derate|set_driving_cell) } $line] && [dict exists $seen $line]} {
    continue
  }
  dict set seen $line 1
  append text $line \n
}

if {[regexp -line {SIGNOFF_MODE|::env|^source } $text]} {
  error "the written SDC still reads the environment"
}
set channel [open $::env(RESULT) w]
puts -nonewline $channel $text
close $channel
file delete $::env(RESULT).raw
