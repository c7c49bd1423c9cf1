# Comparator port buffers
# Each col_cmp port loads only a partition pin, so buffer_inputs passes it by,
# but sign-off wants a buffer at every switching port. A buf_4 just inside the
# pin drives the 30 um jog down to the partition.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {col_cmp*} $name]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {[$box yMin] / double($units) - 5.0}]
  set_dont_touch [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $name -location [list $x $y] \
    -buffer_name column_port -net_name column_port]
  incr count
}
puts "place_pre: $count comparator port buffers"
