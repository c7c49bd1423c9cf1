# Partition power grid: met1 rails and met4 straps, which are its supply pins

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect

# Straps
# One VDD and one VSS strap for each group of 16 columns (about 141.7 um),
# so every group sees the same grid and the top can drop vias from met5 onto
# any strap. A rail then runs at most about 71 um to the nearest strap of its
# net, which keeps its drop far below the partition's 1% share of IR drop.
set block [ord::get_db_block]
set columns [llength [get_ports col_cmp*]]
set die_width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set grid 0.46
set strap_pitch [expr {round($strap_columns * $die_width / $columns / $grid) * $grid}]
set strap_offset [expr {round($strap_pitch / 4 / $grid) * $grid}]

set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core -pins met4 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
pdngen
