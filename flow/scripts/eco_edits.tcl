# Connections of a metal-only ECO, from an edit list

# A routed level from its DEF, which the ECO's sessions start from
proc read_routed_def {path} {
  global tech_lef cell_lef macro_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $path
}

# Applies each line of the list and returns the nets whose pins changed,
# those that lost a pin as well as those that gained one.
proc apply_eco_edits {path} {
  set block [ord::get_db_block]
  set changed {}
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel

  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3} {
      error "eco: unreadable edit '$line'"
    }
    lassign $line inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "eco: $inst_name has no pin $pin_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      puts "eco: new net $net_name"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {$old eq $net} {
        error "eco: $inst_name/$pin_name is already on $net_name"
      }
      dict set changed [$old getName] 1
      $iterm disconnect
    }
    $iterm connect $net
    dict set changed [$net getName] 1
    puts "eco: $inst_name/$pin_name from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
  }
  return [dict keys $changed]
}

# Spare cells that an edit list uses
proc eco_spares {path} {
  global spare_prefix
  set used {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    set inst [lindex [string trim $line] 0]
    if {[string match $spare_prefix* $inst] && $inst ni $used} {
      lappend used $inst
    }
  }
  close $channel
  return $used
}
