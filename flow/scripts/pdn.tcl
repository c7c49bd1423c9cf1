# Stage 3: power grid

source flow/scripts/common.tcl
load_design
source_hook pdn_pre

source flow/$level/pdn.tcl

check_power_grid -floorplanning -net VDD
check_power_grid -floorplanning -net VSS
source_hook pdn_post
save_stage
