# Load and transition of each PLL output in the routed top, at one corner

source flow/scripts/common.tcl
load_clocked_design
lassign $corners corner name
read_spef -corner $corner $::env(PARASITICS).$name.spef

set plls [get_cells -hierarchical -filter "ref_name == $pll_cell" *]
if {[llength $plls] != 1} {
  error "the top holds [llength $plls] instances of $pll_cell, not one"
}
set pll [lindex $plls 0]

proc capacitance {report label} {
  if {![regexp "$label capacitance: (\[0-9.\]+)(?:-(\[0-9.\]+))?" $report -> low high]} {
    error "report_net gives no $label capacitance"
  }
  expr {($high eq "" ? $low : max($low, $high)) * 1000.0}
}

set items {}
foreach pin [get_pins -of_objects $pll -filter "direction == output"] {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    error "[get_full_name $pin] drives no net"
  }
  with_output_to_variable report {report_net -corner $corner -digits 5 $net}
  set pin_fF [capacitance $report Pin]
  set wire_fF [capacitance $report Wire]

  set loads [get_pins -of_objects $net -filter "direction == input"]
  set load_slew 0.0
  set load_names {}
  foreach load $loads {
    set load_slew [expr {max($load_slew, [get_property $load slew_max])}]
    lappend load_names "\"[get_full_name $load]\""
  }
  lappend items [format "\"%s\": {\"net\": \"%s\", \"pin_fF\": %.3f, \"wire_fF\": %.3f, \"driver_slew\": %.4f, \"load_slew\": %.4f, \"loads\": \[%s\]}" \
    [get_name [get_property $pin liberty_port]] [get_full_name $net] $pin_fF $wire_fF \
    [get_property $pin slew_max] $load_slew [join $load_names ", "]]
}

set result [open $::env(RESULT) w]
puts $result "\{\"corner\": \"$name\", \"instance\": \"[get_full_name $pll]\", \"outputs\": \{[join $items ",\n"]\}\}"
close $result
