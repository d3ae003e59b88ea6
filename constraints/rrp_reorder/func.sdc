# MODE
# Functional operation holds scan shift off.
set_case_analysis 0 [get_ports scan_en]

# CLOCK
set partition_clock core_clk
set partition_period 740.7
set partition_setup_uncertainty 22.23

source [file join [file dirname [info script]] common.tcl]

# SCAN PORTS
# The scan inputs are held steady outside shift, so they start no path (scan_en is low and no scan
# flip-flop takes its scan input).
set_case_analysis 0 [get_ports scan_in*]
# The tester strobes the chain outputs only while shifting.
set_false_path -to [get_ports scan_out*]
