# Picture of a placed level

set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $kit_dir/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit_dir/lef/sky130_fd_sc_hd.lef
if {$::env(LEVEL) eq "cadc_top"} {
  read_lef $::env(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
  read_lef views/pll/pll_4ph.lef
  read_lef $::env(PART_DIR)/cadc_part.lef
}
read_def $::env(DEF)

# Cells and macros only; the supply straps would hide them.
save_image -width 2400 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
