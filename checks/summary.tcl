# Verdicts of several check runs: tclsh checks/summary.tcl CHECK NAME LOG ...

set check [lindex $argv 0]
set failed {}
set rows {}
foreach {name log} [lrange $argv 1 end] {
  set verdict ""
  if {[file readable $log]} {
    set channel [open $log]
    foreach line [split [read $channel] \n] {
      if {[regexp {^(?:BENCH )?(PASS|FAIL)(?:\s+(.*))?$} [string trim $line] -> word reason]} {
        set verdict [list $word $reason]
      }
    }
    close $channel
  } else {
    set verdict [list FAIL "$log is missing"]
  }
  if {$verdict eq ""} {
    set verdict [list FAIL "no verdict in $log"]
  }
  lassign $verdict word reason
  lappend rows [format "%-28s %-5s %s" $name $word $reason]
  if {$word ne "PASS"} {
    lappend failed $name
  }
}
if {![llength $rows]} {
  puts "FAIL $check: nothing was run"
  exit 1
}

puts [format "%-28s %-5s %s" $check verdict detail]
puts [join $rows \n]
if {[llength $failed]} {
  puts "FAIL $check: [join $failed {, }]"
  exit 1
}
puts PASS
