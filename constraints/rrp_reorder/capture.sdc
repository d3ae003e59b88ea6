# MODE
# Capture holds the scan enable low, and the top's controller passes two core_clk pulses to the clock pin.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
if {[llength $scan_flops]} {
  # The value is set on the scan flip-flops' SE pins rather than on scan_en, so that the enable's
  # buffer tree still switches in the timer and every repair holds its slew to the limit.
  set_case_analysis 0 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
} else {
  # Before the scan flip-flops are swapped in, the port itself is held.
  set_case_analysis 0 [get_ports scan_en]
}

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
