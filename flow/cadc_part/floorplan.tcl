# Partition floorplan: outline, pins, sampler bands and taps

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site_width 0.46
set row_height 2.72

# Width
# The partition sits under its own columns at the top comparator pitch, less
# the gap to its neighbour, so 9N - 20 um.
set columns [llength [get_ports col_cmp*]]
set die_width [expr {$column_pitch_top * $columns - $partition_gap}]
set column_pitch [expr {$die_width / $columns}]

# Height
# The core holds the synthesized cells after the scan swap and the taps at
# the target utilization. Taps stand one per two tap distances in each row.
set cell_area 0.0
set sampler_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master $twin
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $sampler_pattern [string map {\\ {}} [$inst getName]]]} {
    set sampler_area [expr {$sampler_area + $area}]
  }
}
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_share [expr {double([$tap_master getWidth]) / $units / (2 * $tap_distance)}]
set core_width [expr {floor(($die_width - 2 * $core_margin_x) / $site_width) * $site_width}]
set core_height [expr {$cell_area / ($core_utilization - $tap_share) / $core_width}]
set rows [expr {int(ceil($core_height / $row_height / 2.0)) * 2}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_x [expr {floor(($die_width - $core_width) / 2 / $site_width) * $site_width}]
puts [format "floorplan: %d columns, cells %.0f um2 with scan, taps %.2f%%" \
  $columns $cell_area [expr {100 * $tap_share}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %d rows" \
  $die_width $die_height $core_width $core_height $rows]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_margin_y [expr {$core_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_tracks

# Comparator pins
# Each col_cmp pin stands above its column at the partition's column pitch.
for {set column 0} {$column < $columns} {incr column} {
  place_pin -pin_name "col_cmp\[$column\]" -layer $pin_layer -force_to_die_boundary \
    -location [list [expr {($column + 0.5) * $column_pitch}] $die_height]
}

# Bottom edge pins
# The four clocks sit side by side at the centre and the control, readout
# and test pins follow to their right in interface order.
set centre [expr {$die_width / 2}]
set x [expr {$centre - 1.5 * $clock_pin_pitch}]
foreach clock {clk_ph0 clk_ph1 clk_ph2 clk_ph3} {
  place_pin -pin_name $clock -layer $pin_layer -force_to_die_boundary -location [list $x 0]
  set x [expr {$x + $clock_pin_pitch}]
}
set x [expr {$x + $clock_pin_pitch}]
foreach bus {rst_n win_cmd rd_en rd_addr rd_data test_mode scan_en scan_in scan_out} {
  set ports [get_ports $bus*]
  set names [lsort -dictionary [lmap port $ports {get_name $port}]]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -force_to_die_boundary -location [list $x 0]
    set x [expr {$x + $pin_pitch}]
  }
  set x [expr {$x + $pin_pitch}]
}

# Sampler bands
# The samplers and retiming flops of each group of 16 columns go into a band
# at the top edge under the group's pins, sized for the band density. The
# rest of a column follows its samplers in global placement. Channels
# between the bands take the buffers that placement adds.
set groups [expr {$columns / $columns_per_group}]
set group_width [expr {$columns_per_group * $column_pitch}]
set band_height [expr {$sampler_area / $groups / $sampler_density / ($group_width - $group_channel)}]
set band_height [expr {ceil($band_height / $row_height) * $row_height}]
set core_top [expr {$core_margin_y + $core_height}]
set band_bottom [expr {$core_top - $band_height}]
puts [format "floorplan: sampler bands %.2f um high" $band_height]

set bands {}
for {set group 0} {$group < $groups} {incr group} {
  set x0 [expr {$group * $group_width + $group_channel / 2}]
  set x1 [expr {($group + 1) * $group_width - $group_channel / 2}]
  set region [odb::dbRegion_create $block band_$group]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $units)}] [expr {round($band_bottom * $units)}] \
    [expr {round($x1 * $units)}] [expr {round($core_top * $units)}]
  lappend bands [odb::dbGroup_create $region band_$group]
}
foreach inst [$block getInsts] {
  if {[regexp $sampler_pattern [string map {\\ {}} [$inst getName]] -> column]} {
    [lindex $bands [expr {$column / $columns_per_group}]] addInst $inst
  }
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell
