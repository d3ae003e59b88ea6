# MODE
# Scan shift holds the scan enable high, and the top's controller passes scan_clk to the clock pin.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
if {[llength $scan_flops]} {
  # The value is set on the scan flip-flops' SE pins rather than on scan_en, so that the enable's
  # buffer tree still switches in the timer and every repair holds its slew to the limit.
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
} else {
  # Before the scan flip-flops are swapped in, the port itself is held.
  set_case_analysis 1 [get_ports scan_en]
}

# CLOCK
set partition_clock scan_clk
set partition_period 10000
set partition_setup_uncertainty 300

source [file join [file dirname [info script]] common.tcl]

# FUNCTIONAL PORTS
# With scan_en held high every scan flip-flop takes its scan input, so the functional inputs are captured
# nowhere while shifting, and the top reads only the chain outputs.
set_false_path -from [get_ports {rst_n acc_* wb_* rq_ready ret_ready log_enable log_rd_valid log_rd_index*}]
set_false_path -to [get_ports {alloc_base* slot_ok slot_gen* rq_valid rq_cmd* half_* log_rd_done log_rd_data* log_count* events*}]
