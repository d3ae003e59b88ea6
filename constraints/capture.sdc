# MODE
# Capture runs in test mode.
set_case_analysis 1 [get_ports test_mode]
# Capture holds the scan enable low, so the clock controllers give their at-speed pulses.
set_case_analysis 0 [get_ports scan_en]

# CLOCK SOURCES
set core_idle_source scan_clk
set dfi_idle_source scan_clk
set apb_idle_source apb_clk
set dfi_port_clock dfi_clk
set core_port_clock core_clk
set apb_port_clock scan_clk

source [file join [file dirname [info script]] common.tcl]
