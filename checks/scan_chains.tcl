# Scan chains of both levels traced in the flat netlist, with their shift latency

set check_parasitics 0
source checks/flat_load.tcl

set chain_count 4
set chain_file [check_env SCAN_CHAIN_FILE]

# Capture edge of a flop in shift, as a count of half periods of scan_clk
# from its rising edge: 0 for the rising edge, 1 for the falling one.
proc capture_half {flop} {
  set pin [get_pins [get_full_name $flop]/CLK]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq "" || ![regexp { clk_scan (\^|v) \(clock} [$path tag] -> mark]} {
    check_fail "clk_scan does not reach [get_full_name $pin]"
  }
  return [expr {$mark eq "^" ? 0 : 1}]
}

# Next element of a chain from a net: the scan input of a flop, the data
# input of a lockup latch or a scan_out port. Buffers, inverters and the
# partition pins are passed through. Returns {kind object parity}.
proc chain_next {net inversions} {
  set start [get_full_name $net]
  set found {}
  set pending [list [list $net $inversions]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net parity
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1

    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      if {[string match scan_out* [get_full_name $port]]} {
        lappend found [list port $port $parity]
      }
    }

    # an output port of a partition seen from inside
    set boundary [get_pins -quiet $name]
    if {$boundary ne "" && [get_property $boundary is_hierarchical]
        && [get_property $boundary direction] eq "output"} {
      lappend pending [list [get_nets -of_objects $boundary] $parity]
    }

    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_hierarchical]} {
        lappend pending [list [get_nets [get_full_name $pin]] $parity]
        continue
      }
      set cell [get_property $pin instance]
      set master [get_property $cell ref_name]
      set port [get_property [get_property $pin liberty_port] name]
      if {[regexp {__s(e)?df} $master] && $port eq "SCD"} {
        lappend found [list flop $cell $parity]
      } elseif {[regexp {__dlxtn_} $master] && $port eq "D"} {
        lappend found [list latch $cell $parity]
      } elseif {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|dlybuf)} $master]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set net_out [get_nets -quiet -of_objects $output]
        if {$net_out ne ""} {
          lappend pending [list $net_out [expr {$parity ^ [regexp {__[a-z]*inv} $master]}]]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    set names [lmap item $found {get_full_name [lindex $item 1]}]
    check_fail "chain breaks or forks at $start: [llength $found] next elements ($names)"
  }
  return [lindex $found 0]
}

# Walk each chain
# half counts half periods of scan_clk from the rising edge after which a bit
# is driven on scan_in. Each flop captures the bit on the first edge of its
# kind after the flop before it did.
set rows {}
set channel [open $chain_file w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [get_nets -of_objects [get_ports scan_in\[$chain\]]]
  set parity 0
  set half 0
  set flops 0
  set latches 0
  set falling 0
  set parts {}
  while {1} {
    lassign [chain_next $net $parity] kind object parity
    if {$kind eq "port"} {
      if {[get_full_name $object] ne "scan_out\[$chain\]"} {
        check_fail "chain $chain ends on [get_full_name $object]"
      }
      break
    }
    set name [get_full_name $object]
    if {$kind eq "flop"} {
      set edge [capture_half $object]
      incr half
      if {$half % 2 != $edge} {
        incr half
      }
      incr flops
      incr falling $edge
      if {[regexp {^(u_part\d)/} $name -> part]} {
        dict incr parts $part
      } else {
        dict incr parts top
      }
    } else {
      incr latches
    }
    set net [get_nets -quiet -of_objects [get_pins $name/Q]]
    if {$net eq ""} {
      check_fail "chain $chain stops at $name/Q"
    }
    if {$flops > 100000} {
      check_fail "chain $chain does not end"
    }
  }

  # scan_out is read a quarter period before a rising edge. A bit that the
  # last flop takes at half 2n (rising) or 2n + 1 (falling) is read before
  # rising edge n + 1, counted from the edge after which it was driven.
  set latency [expr {$half / 2 + 1}]
  puts $channel "+latency$chain=$latency"
  puts $channel "+invert$chain=$parity"
  lappend rows [list $chain $flops $falling $latches $parity $latency $parts]
}
close $channel

check_puts [format "%-6s %7s %8s %8s %7s %8s  %s" chain flops falling lockups invert latency "flops by level"]
foreach row $rows {
  lassign $row chain flops falling latches parity latency parts
  check_puts [format "%-6d %7d %8d %8d %7d %8d  %s" $chain $flops $falling $latches $parity $latency $parts]
}
foreach row $rows {
  set parts [lindex $row 6]
  foreach level {top u_part0 u_part1 u_part2 u_part3} {
    if {![dict exists $parts $level]} {
      check_fail "chain [lindex $row 0] does not pass $level"
    }
  }
}
check_pass
