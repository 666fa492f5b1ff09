# Placed timing

# Read the placed design with the functional constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)
read_sdc $::env(TCU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summarize setup and hold
# Clocks are still ideal, so hold is shown for reference only.
puts "placed_timing: functional mode, setup at the slow corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# List the worst core paths, from ports and between registers
puts "placed_timing: worst core paths"
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -path_group clk -format summary
puts "placed_timing: worst core paths between registers"
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_group clk -format summary

# Write the worst endpoints and full paths of every group
set report $::env(REPORTS_DIR)/placed_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 >> $report
puts "placed_timing: wrote $report"
