# MODE
# Scan shift runs in test mode.
set_case_analysis 1 [get_ports test_mode]
# Scan shift holds the scan enable high, so the chains shift.
set_case_analysis 1 [get_ports scan_en]

# CLOCK SOURCES
set core_idle_source core_clk
set dfi_idle_source dfi_clk
set apb_idle_source apb_clk
set dfi_port_clock scan_clk
set core_port_clock scan_clk
set apb_port_clock scan_clk

source [file join [file dirname [info script]] common.tcl]
