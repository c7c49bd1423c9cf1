# Phase trunks before routing: one layer range and matched lengths
# The phase trees are alike only if their wires are, so the nets of each
# trunk level (the same name but for the phase digit) are routed on the
# level's trunk layers to within a few microns of the same length.
if {[info exists clock_matched_nets]} {
  set groups {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    foreach pattern $clock_matched_nets {
      if {[regexp $pattern $name]} {
        regsub {^clk_ph[0-3]} $name clk_ph key
        regsub {_[0-9]+$} $key {} key
        dict lappend groups $key $name
      }
    }
  }
  # Triple spacing keeps each trunk's neighbours, and with them its
  # coupling, the same in every phase. Double width as well added 0.15 ns
  # of insertion.
  create_ndr -name clock_trunk -spacing *3
  set trunk_nets {}
  dict for {key nets} $groups {
    set_net_routing -layers $clock_trunk_layers -match_length $clock_match_tolerance $nets
    foreach net $nets {
      assign_ndr -ndr clock_trunk -net $net
    }
    lappend trunk_nets {*}$nets
  }

  # The detailed router takes the trunks first and keeps other wires away
  # from them, so each phase sees neighbours alike.
  lappend detailed_route_args -first_nets $trunk_nets -no_timing
  puts "hook: [dict size $groups] trunk levels matched over phases"
}
