# Metal-only ECO: the database of the patched DEF

source flow/scripts/common.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(ECO_DEF_IN)

check_antennas -report_file $report_dir/eco_antennas.rpt
write_db $::env(RESULT).odb
