# Netlist and estimated parasitics of a placed level, for checks before routing

set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set def_file $::env(CHECK_DEF)
if {![file exists $def_file]} {
  puts "FAIL $def_file is missing"
  exit 1
}

read_lef $kit_dir/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit_dir/lef/sky130_fd_sc_hd.lef
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_liberty $kit_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $def_file

# Wires on the layers that the router prefers for each kind of net
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
write_verilog $::env(CHECK_NETLIST)
puts "estimated [llength [get_nets *]] nets of [file tail $def_file]"
