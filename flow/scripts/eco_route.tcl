# Metal-only ECO: the changed connections routed alone, around every other
# wire of the routed level

source flow/scripts/common.tcl
source flow/scripts/eco_edits.tcl

read_routed_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]

set changed [lsort [apply_eco_edits $::env(ECO_EDITS)]]

# Held wiring
# The router rips up and reroutes every regular net it is given, FIXED or
# not, and moves neighbours of the nets it routes. So every other net's
# wires become special wiring here, which it only routes around, and this
# session's database serves only to route the changed nets.
proc hold_wiring {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

# Nets without wires (single pins, unused macro outputs) are set aside too.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    $net setSpecial
    continue
  }
  hold_wiring $net
  incr held
}
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] nets to route, $held held as they are"

# Routing
lassign [split $::env(ECO_LAYERS) -] bottom top
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $report_dir/eco_metal_drc.rpt -verbose 1

set violations 0
if {[file exists $report_dir/eco_metal_drc.rpt]} {
  set channel [open $report_dir/eco_metal_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set unrouted [lmap name $changed {
  if {[[$block findNet $name] getWire] eq "NULL"} {set name} else continue
}]

# Only the changed nets leave this session, so the held wiring goes before
# the DEF is written. Its patches, kept as special boxes, are too small for
# the writer.
foreach net [$block getNets] {
  if {[$net getName] ni $changed} {
    foreach swire [$net getSWires] {
      if {[$net getSigType] ni {POWER GROUND}} {
        odb::dbSWire_destroy $swire
      }
    }
  }
}

set channel [open $::env(ECO_NETS) w]
puts $channel [join $changed \n]
close $channel
write_def $::env(ECO_ROUTED)

puts "eco: [llength $changed] nets routed on $bottom to $top, $violations routing violations, [llength $unrouted] unrouted"
if {$violations || [llength $unrouted]} {
  error "eco: routing left $violations violations and [llength $unrouted] unrouted nets ($unrouted)"
}
