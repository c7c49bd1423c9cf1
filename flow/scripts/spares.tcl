# Spare cells: kits placed beside the logic that a fix is likely to touch

set spare_prefix spare_

# Planned spares
# Each cluster of spare_clusters holds the kit of spare_kit and one tie cell,
# named spare_<cluster>_<kind>_<n>.
proc spare_plan {} {
  global spare_clusters spare_kit spare_prefix tie_cell
  set plan {}
  foreach cluster [dict keys $spare_clusters] {
    foreach {kind master count} $spare_kit {
      for {set index 0} {$index < $count} {incr index} {
        dict set plan $spare_prefix${cluster}_${kind}_$index [list $cluster $kind $master]
      }
    }
    dict set plan $spare_prefix${cluster}_tie_0 [list $cluster tie $tie_cell]
  }
  return $plan
}

# Members of a cluster
# A name matches the cluster's pattern, and where the pattern captures an
# index (a column), that index lies in the cluster's range.
proc spare_members {pattern {low ""} {high ""}} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    set captures [regexp -inline $pattern [string map {\\ {}} [$inst getName]]]
    if {![llength $captures] || ![$inst isPlaced]} {
      continue
    }
    if {$low ne "" && ([lindex $captures 1] < $low || [lindex $captures 1] > $high)} {
      continue
    }
    lappend members $inst
  }
  return $members
}

# Place of a cluster
# The spares go to the member nearest the members' centroid, so they land
# among the unit's own cells even where the unit is split, as the row buffer
# control is by the PLL keep-out. Where most members stand in one fence,
# only those count and the spares join that fence; otherwise members inside
# fences (the sampler bands, the broadcast fences) are left out.
proc spare_site {members} {
  set fenced {}
  foreach inst $members {
    dict lappend fenced [$inst getGroup] $inst
  }
  set group NULL
  set most 0
  dict for {candidate insts} $fenced {
    if {[llength $insts] > $most} {
      set group $candidate
      set most [llength $insts]
    }
  }
  if {$group ne "NULL" && $most * 2 < [llength $members]} {
    set group NULL
  }
  if {$group eq "NULL" && ![dict exists $fenced NULL]} {
    error "spares: every member stands in a fence, none of them the majority's"
  }
  set members [dict get $fenced $group]

  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set nearest ""
  foreach inst $members {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  list {*}[$nearest getLocation] $group
}

# Tie of a spare input
# Active-low resets and sets are held high, every other input low, so a
# spare flop holds no clock, scan path or data.
proc spare_tie_pin {pin} {
  expr {[regexp {^(RESET|SET)_B$} $pin] ? "HI" : "LO"}
}

proc place_spares {} {
  global spare_clusters spare_prefix
  set block [ord::get_db_block]
  set db [ord::get_db]
  set plan [spare_plan]
  set keep {}
  set kept_nets {}

  dict for {cluster spec} $spare_clusters {
    set members [spare_members {*}$spec]
    if {![llength $members]} {
      error "spares: no instance matches the cluster $cluster"
    }
    lassign [spare_site $members] x y group

    set tie [odb::dbInst_create $block [$db findMaster $::tie_cell] $spare_prefix${cluster}_tie_0]
    set nets {}
    foreach level {LO HI} {
      dict set nets $level [odb::dbNet_create $block $spare_prefix${cluster}_[string tolower $level]]
      [$tie findITerm $level] connect [dict get $nets $level]
    }
    set cells [list $tie]
    dict for {name entry} $plan {
      lassign $entry owner kind master
      if {$owner ne $cluster || $kind eq "tie"} {
        continue
      }
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect [dict get $nets [spare_tie_pin [$mterm getName]]]
        }
      }
      lappend cells $inst
      if {![regexp {__s?e?df} $master]} {
        lappend keep $name
      }
    }
    lappend keep [$tie getName]

    foreach inst $cells {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$group ne "NULL"} {
        $group addInst $inst
      }
    }
    foreach level {LO HI} {
      set net [dict get $nets $level]
      if {[llength [$net getITerms]] < 2} {
        [$tie findITerm $level] disconnect
        odb::dbNet_destroy $net
      } else {
        lappend kept_nets [$net getName]
      }
    }
    set units [$block getDbUnitsPerMicron]
    puts [format "spares: %s, %d cells at %.1f %.1f um%s" $cluster [llength $cells] \
      [expr {$x / double($units)}] [expr {$y / double($units)}] \
      [expr {$group eq "NULL" ? "" : " in fence [$group getName]"}]]
  }

  # Repair would size or remove the gates and buffer the tie nets. The flops
  # stay free, since a kept flop stops the clock tree builder.
  set_dont_touch [get_cells $keep]
  set_dont_touch [get_nets $kept_nets]
}

# Spares found by query
# Every planned spare must be there, and each input of it on its cluster's
# tie net at the planned level. The report gives the count by kind.
# Spares that an ECO has taken into the logic are counted, and their inputs
# are no longer tied.
proc check_spares {stage {used {}}} {
  global report_dir spare_prefix
  set block [ord::get_db_block]
  set plan [spare_plan]
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }

  set missing {}
  set loose {}
  set counts {}
  dict for {name entry} $plan {
    lassign $entry cluster kind master
    if {![dict exists $found $name]} {
      lappend missing $name
      continue
    }
    dict incr counts $kind
    if {$kind eq "tie" || $name in $used} {
      continue
    }
    foreach iterm [[dict get $found $name] getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set tie [$block findInst $spare_prefix${cluster}_tie_0]
      set level [spare_tie_pin [$mterm getName]]
      if {$net eq "NULL" || $tie eq "NULL" || [[$tie findITerm $level] getNet] ne $net} {
        lappend loose $name/[$mterm getName]
      }
    }
  }

  set channel [open $report_dir/${stage}_spares.txt w]
  puts $channel [format "spares planned %d, found %d" [dict size $plan] [expr {[dict size $plan] - [llength $missing]}]]
  dict for {kind count} $counts {
    puts $channel [format "spares %-6s %4d" $kind $count]
  }
  puts $channel "spares missing: [llength $missing] [lrange $missing 0 4]"
  puts $channel "spare inputs not tied: [llength $loose] [lrange $loose 0 4]"
  if {[llength $used]} {
    puts $channel "spares used by the ECO: [llength $used] $used"
  }
  close $channel
  puts "spares: $stage, [expr {[dict size $plan] - [llength $missing]}] of [dict size $plan] found, [llength $loose] inputs not tied"
  if {[llength $missing] || [llength $loose]} {
    error "spares: $stage lost [llength $missing] spares ([lrange $missing 0 4]) and left [llength $loose] inputs untied"
  }
}
