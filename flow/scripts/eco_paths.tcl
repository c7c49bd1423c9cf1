# Slack at the registers that an ECO changes, and the slew and the worst
# slack through each net it rewires, in the routed top at one corner in
# functional mode. A tie net carries no path.

source flow/scripts/common.tcl
load_clocked_design
lassign $corners corner name
read_spef -corner $corner $::env(PARASITICS).$name.spef

set channel [open $::env(ECO_NETS)]
set nets [split [string trim [read $channel]] \n]
close $channel

set lines {}
foreach register $::env(ECO_REGISTERS) {
  set pin [get_pins -quiet "$register/D"]
  if {[llength $pin] != 1} {
    error "eco paths: no D pin of $register"
  }
  foreach check {max min} {
    set path [lindex [find_timing_paths -to $pin -path_delay $check] 0]
    if {$path eq ""} {
      error "eco paths: no $check path to $register/D"
    }
    lappend lines [format "slack %-5s %-45s %8.3f" [expr {$check eq "max" ? "setup" : "hold"}] \
      [string map {\\ {}} $register] [get_property $path slack]]
  }
}
foreach net_name $nets {
  set net [get_nets -quiet [string map {\\ {}} $net_name]]
  if {![llength $net]} {
    lappend lines [format "net   %-45s %s" $net_name "not in this layout"]
    continue
  }
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  set slacks {}
  foreach check {max min} {
    set path [lindex [find_timing_paths -through $net -path_delay $check] 0]
    lappend slacks [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
  }
  lappend lines [format "net   %-45s slew %6.3f  setup %7s  hold %7s" [get_full_name $net] $worst {*}$slacks]
}

set channel [open $::env(RESULT) w]
puts $channel "corner $name"
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
