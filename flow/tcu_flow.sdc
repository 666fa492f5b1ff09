# Tag check unit, flow constraints

# Read the functional constraints
source [file join [file dirname [file normalize [info script]]] .. constraints tcu_func.sdc]

# Free the scan enable
# The flow then times the shift paths from each QN to the next SI as well, at the
# core period, so that the scan hops get their hold repair. Sign-off times each mode
# with scan_en held.
unset_case_analysis [get_ports scan_en]

# Scan enable budget
# scan_en switches only between shift and capture at the 10 ns shift period, after
# its 4 ns input delay. Timed against the core clock, it is given the same 6 ns by
# an arrival 4889 ps ahead of the launching edge, so that repair leaves its tree alone.
set_input_delay {*}$core_clock -max -4889 [get_ports scan_en]

# Interface hold margin
# Repair on placement parasitics reads the hold of a port path up to 15 ps higher
# than sign-off does on the routed block, most on the long scan input wires from
# the southwest corner. The integration notes promise the top the hold slack of
# release 1.0 at each interface, so repair asks a little more there than inside:
# 4 ps more on the data inputs and 10 ps more on the scan inputs. Sign-off reads
# the block's own constraints, not these.
set_input_delay {*}$core_clock -min -4 [concat $lane_inputs $line_inputs $policy_inputs]
set_input_delay {*}$apb_clock -min -4 $apb_inputs
set_input_delay {*}$core_clock -min -10 [get_ports {scan_in[*]}]
set_input_delay {*}$apb_clock -min -10 [get_ports scan_apb_in]
