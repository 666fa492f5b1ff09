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
