# Trunk layer report
# report_net_routing -violators lists the nets of set_net_routing that miss
# their layers or lengths. The stage keeps that list and writes a summary in
# the flow's own words beside it, which flow/check_route.py reads. An
# unknown line leaves the summary without its count lines, so the check
# fails rather than passing a report that it did not understand.
proc report_trunk_layers {stage} {
  global report_dir
  set report $report_dir/${stage}_trunks.rpt
  report_net_routing -violators > $report
  set channel [open $report]
  set lines [split [string trim [read $channel]] \n]
  close $channel

  set off_layers {}
  set off_lengths 0
  set total ""
  set unknown {}
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    if {$line eq "net layers off_layers length least greatest group verdict"} {
      continue
    } elseif {[regexp {^(\d+) of (\d+) nets miss\.$} $line -> missing total]} {
      continue
    } elseif {[llength $fields] == 8 && [string is double -strict [lindex $fields 2]]} {
      lassign $fields net layers off length
      if {$off > 0 || [lindex $fields 7] eq "off_layers"} {
        lappend off_layers [format "off layers: %s %s %.3f um of %.3f um" $net $layers $off $length]
      } else {
        incr off_lengths
      }
    } else {
      lappend unknown $line
    }
  }

  set channel [open $report_dir/${stage}_trunks.txt w]
  if {$total eq ""} {
    puts $channel "trunk report not understood: no summary line"
  } elseif {[llength $unknown]} {
    puts $channel "trunk report not understood: [lindex $unknown 0]"
  } else {
    puts $channel "trunk nets off their layers: [llength $off_layers] of $total"
    puts $channel "trunk nets off their lengths: $off_lengths of $total"
    foreach line $off_layers {
      puts $channel $line
    }
  }
  close $channel
  puts "trunks: [llength $off_layers] of $total nets off their layers at $stage"
}
