# CLOCKS
create_clock -name core_clk -period 740.7 [get_ports core_clk]
create_clock -name dfi_clk -period 1000 [get_ports dfi_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 22.23 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks dfi_clk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk dfi_clk apb_clk scan_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have one Liberty view for every corner, so they carry the wider derate of a typical-only view.
set memory_cells [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram7_256x32 */fakeram_256x64 */fakeregfile_64x64}]
if {[llength $memory_cells]} {
  set_timing_derate -early -cell_delay 0.90 $memory_cells
  set_timing_derate -late -cell_delay 1.10 $memory_cells
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CLOCK CONTROLLERS
# Enable pins of the clock gates under one controller instance that take their clock from one port.
proc source_gate_enables {controller port} {
  set enables {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" ${controller}*] {
    set name [get_full_name $cell]
    set feeds [lmap pin [get_fanin -to [get_pins $name/CLK] -flat -startpoints_only] { get_full_name $pin }]
    if {$port in $feeds} {
      lappend enables [get_pins $name/ENA]
    }
  }
  return $enables
}

# Each mode names the idle source of every controller before this file is read.
# The core clock controller passes no clock through a gate whose enable is held at 0.
set_case_analysis 0 [source_gate_enables u_core_occ $core_idle_source]
# The dfi clock controller passes no clock through a gate whose enable is held at 0.
set_case_analysis 0 [source_gate_enables u_dfi_occ $dfi_idle_source]
# The test clock mux passes no clock through a gate whose enable is held at 0.
set_case_analysis 0 [source_gate_enables u_apb_clock_mux $apb_idle_source]

# Port budgets are read after the case analysis above, so the mean arrival comes from the active clock.
source /opt/signoff/sdc.tcl

# DFI READ DATA
set dfi_inputs [get_ports dfi_rd*]
# The PHY forwards dfi_clk with the data, so the budget counts from the dfi_clk pin with no latency credit.
# Hold on these inputs is then met with delay cells in the layout.
set_input_delay -clock $dfi_port_clock -max 350 $dfi_inputs
set_input_delay -clock $dfi_port_clock -min 0 $dfi_inputs

# SCHEDULER
set outside [at_mean_arrival $core_port_clock]
set scheduler_inputs [get_ports {sch_iss*_valid sch_iss*_cmd* sch_rpl_ready}]
set scheduler_outputs [get_ports {sch_iss*_ready sch_iss*_slot_ok sch_rpl_valid sch_rpl_cmd*}]
set_input_delay {*}$outside -max 330 $scheduler_inputs
set_input_delay {*}$outside -min 0 $scheduler_inputs
set_output_delay {*}$outside -max 330 $scheduler_outputs
set_output_delay {*}$outside -min 0 $scheduler_outputs

# RETURN PORT
set return_inputs [get_ports ret_ready]
set return_outputs [get_ports {ret_valid ret_data* ret_sector_valid* ret_tag* ret_status*}]
set_input_delay {*}$outside -max 400 $return_inputs
set_input_delay {*}$outside -min 0 $return_inputs
set_output_delay {*}$outside -max 400 $return_outputs
set_output_delay {*}$outside -min 0 $return_outputs

# APB
set outside [at_mean_arrival $apb_port_clock]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$outside -max 2500 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 2500 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# TEST PORTS
set outside [at_mean_arrival scan_clk]
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 3000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 3000 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# RESETS
set reset_inputs [get_ports {core_rst_n dfi_rst_n apb_rst_n}]
set_input_delay -clock $core_port_clock 0 [get_ports core_rst_n]
set_input_delay -clock $dfi_port_clock 0 [get_ports dfi_rst_n]
set_input_delay -clock $apb_port_clock 0 [get_ports apb_rst_n]
# The resets are asynchronous and enter the reset synchronizers at their data inputs, so they get a bound and no
# hold check.
set_max_delay 740 -ignore_clock_latency -from $reset_inputs
# The reset synchronizers sample both edges of each pin, so hold from the reset pins has no meaning.
set_false_path -hold -from $reset_inputs

# CROSSINGS
# The FIFO write pointer (gray coded) and overflow flag reach the core domain only through synchronizers.
set_max_delay 740 -ignore_clock_latency -from [get_clocks dfi_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning for a synchronizer input.
set_false_path -hold -from [get_clocks dfi_clk] -to [get_clocks core_clk]
# The FIFO read pointer (gray coded) reaches the dfi domain only through a synchronizer.
set_max_delay 740 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dfi_clk]
# Hold between asynchronous clocks has no meaning for a synchronizer input.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dfi_clk]

# CLOCK SWITCH HANDSHAKE
# Each clock mux passes its busy flags between the functional clock and scan_clk through two-flop synchronizers.
# In capture the APB domain also runs on scan_clk, so its toggles with the core are bounded by the same pair.
set_max_delay 740 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks scan_clk]
# Hold between asynchronous clocks has no meaning for a synchronizer input.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks scan_clk]
# The scan-side busy flag, and in capture the APB request toggle, cross into core_clk through synchronizers.
set_max_delay 740 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks core_clk]
# Hold between asynchronous clocks has no meaning for a synchronizer input.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks core_clk]
# The dfi clock mux passes its busy flag to the scan_clk side through a synchronizer.
set_max_delay 740 -ignore_clock_latency -from [get_clocks dfi_clk] -to [get_clocks scan_clk]
# Hold between asynchronous clocks has no meaning for a synchronizer input.
set_false_path -hold -from [get_clocks dfi_clk] -to [get_clocks scan_clk]
# The dfi clock mux passes its scan-side busy flag to dfi_clk through a synchronizer.
set_max_delay 740 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks dfi_clk]
# Hold between asynchronous clocks has no meaning for a synchronizer input.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks dfi_clk]
# The test clock mux passes its busy flag to the scan_clk side through a synchronizer.
set_max_delay 740 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks scan_clk]
# Hold between asynchronous clocks has no meaning for a synchronizer input.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks scan_clk]
# The test clock mux passes its scan-side busy flag to apb_clk through a synchronizer.
set_max_delay 740 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks apb_clk]
# Hold between asynchronous clocks has no meaning for a synchronizer input.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks apb_clk]
