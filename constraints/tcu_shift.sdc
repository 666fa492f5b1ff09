# Tag check unit, scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram macros have a typical view only, so their delays carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Core domain ports
set core_inputs [get_ports {req*_valid req*_word[*] req*_opclass[*] req*_ptr_tag[*] \
  req*_val_tag[*] req*_id[*] line_fill_valid line_fill_index[*] line_fill_tags[*] \
  line_evict_valid line_evict_index[*] line_evict_tags_ready pol_miss_credit \
  pol_fill_valid pol_fill_data[*] scan_in[*]}]
set core_outputs [get_ports {req*_ready rsp* line_fill_ready line_evict_ready \
  line_evict_tags_valid line_evict_tags[*] pol_miss_valid pol_miss_data[*] \
  pol_fill_credit scan_out[*]}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# APB domain ports
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] \
  apb_pstrb[*] apb_pprot[*] scan_apb_in}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_apb_out}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan enable
# scan_en is timed as data in this mode, from its port to the scan flops' SE pins and
# the clock gates' test enables, so that the change between shift and capture is
# checked. Its budget is against clk, and the tester pulses both shift clocks on one
# edge, so the APB domain's scan flops take it against that edge too. The capture
# pulses of clk and pclk come in separate tester cycles.
set_input_delay {*}$core_clock -max 4000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# Resets
# OpenSTA takes an endpoint as constrained only when its start has a clock, so each
# reset is referred to the clock of its own synchronizer.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$apb_clock 0 [get_ports presetn]
# rst_n and presetn are asynchronous and enter only their own reset synchronizers.
# Bound each to one core period from its pin to the first synchronizer stage.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock crossings
# The APB request level enters the core domain through a tcu_sync synchronizer, and
# its payload is held while the level is up. Bound these paths to one core period so
# that the payload settles before the synchronized level can use it.
set_max_delay 1111 -ignore_clock_latency -from [all_registers -clock pclk] -to [get_clocks clk]
# Capture pulses clk and pclk in separate tester cycles, and every chain stays in one
# domain, so no register takes data launched by the other clock's edge on that edge.
set_false_path -hold -from [all_registers -clock pclk] -to [get_clocks clk]
# The acknowledge level and the core-ready status enter the APB domain through tcu_sync
# synchronizers, and the read data is held while the acknowledge is up. Bound these
# paths to one core period, for the same reason.
set_max_delay 1111 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks pclk]
# No hold check in this direction either, for the same reason.
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks pclk]

# The crossing exceptions start at registers, so that they leave scan_en, which
# reaches the registers of both domains, to its own checks.
