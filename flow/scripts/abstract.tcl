# Partition abstract from the routed layout: its LEF, or the timing view of one corner

source flow/scripts/common.tcl
load_design

if {$::env(ABSTRACT) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULT).lef.raw

  # The abstract states no antenna values, so every input pin gets the gate
  # area of a small cell. The level above then repairs the nets that reach
  # these pins, which check_antennas would otherwise pass.
  set text [read [set channel [open $::env(RESULT).lef.raw]]]
  close $channel
  regsub -all -line {^(\s+)DIRECTION INPUT ;$} $text "&\n\\1ANTENNAGATEAREA $abstract_gate_area ;" text
  set channel [open $::env(RESULT).lef w]
  puts -nonewline $channel $text
  close $channel
  file delete $::env(RESULT).lef.raw
} else {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  foreach {corner name} $corners {
    read_spef -corner $corner $::env(PARASITICS).$name.spef
  }
  set name [file tail $::env(RESULT)]
  write_timing_model -corner [lindex [dict keys $corners] 0] -library_name $name \
    -cell_name $level $::env(RESULT).lib
}
