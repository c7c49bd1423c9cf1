# Flat timing through every partition pin, for the port budget table

source checks/flat_load.tcl

set result [open $::env(HANDOFF_RESULT) w]
set partitions [lsort [lmap instance $partitions {get_full_name $instance}]]

# Mean clock arrival of each partition's rising-edge registers, midway
# between early and late, which the partition's port budgets count from
puts $result "\{\"latency\": \{"
set instance_items {}
foreach instance $partitions {
  set clock_items {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {![string match $instance/* [get_full_name $pin]]} {
        continue
      }
      set late [clock_insertion $pin $clock rise max]
      set early [clock_insertion $pin $clock rise min]
      if {$late eq "" || $early eq ""} {
        continue
      }
      set sum [expr {$sum + ($late + $early) / 2.0}]
      incr count
    }
    if {$count} {
      lappend clock_items [format "\"%s\": %.4f" $name [expr {$sum / $count}]]
    }
  }
  lappend instance_items "\"$instance\": \{[join $clock_items {, }]\}"
}
puts $result "[join $instance_items ",\n"]\},"

proc pin_report {pin} {
  with_output_to_variable text {
    report_checks -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1 \
      -unconstrained -format json
  }
  return $text
}

proc is_constrained {text} {
  regexp {"type": "(check|path_delay|output_delay|gated_clock|data_check)"} $text
}

# Paths through each pin
# Flat timing leaves a path unconstrained where the top's bound ends at a
# partition pin (col_cmp), since that pin is hierarchical here. A loose
# bound through such pins only makes their reports carry the endpoint's
# setup time, which the budget table needs.
set reports {}
set loose {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    set text [pin_report $pin]
    dict set reports [get_full_name $pin] $text
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock] && ![is_constrained $text]
        && [regexp {"type": "unconstrained"} $text]} {
      lappend loose $pin
    }
  }
}
if {[llength $loose]} {
  set_max_delay 1000.0 -ignore_clock_latency -through $loose
  foreach pin $loose {
    dict set reports [get_full_name $pin] [pin_report $pin]
  }
}
puts "port paths: [dict size $reports] pins, [llength $loose] bounded loosely"

set items {}
dict for {name text} $reports {
  set text [string trim $text]
  if {$text eq ""} {
    set text "\{\"checks\": \[\]\}"
  }
  lappend items "\"$name\": $text"
}
puts $result "\"pins\": \{[join $items ",\n"]\}\}"
close $result
