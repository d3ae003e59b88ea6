# MODE
# The timing views are written with scan_en free, so that they hold the functional arcs and the scan arcs
# that the top's three modes need.

# CLOCK
set partition_clock core_clk
set partition_period 740.7
set partition_setup_uncertainty 22.23

source [file join [file dirname [info script]] common.tcl]
