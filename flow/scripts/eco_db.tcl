# Metal-only ECO: the database of the patched DEF

source flow/scripts/common.tcl
source flow/scripts/eco_edits.tcl
read_routed_def $::env(ECO_DEF_IN)

check_antennas -report_file $report_dir/eco_antennas.rpt
write_db $::env(RESULT).odb
