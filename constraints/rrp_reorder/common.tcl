# CLOCK
create_clock -name $partition_clock -period $partition_period [get_ports clk]
set_clock_uncertainty -setup $partition_setup_uncertainty [get_clocks $partition_clock]
set_clock_uncertainty -hold 8 [get_clocks $partition_clock]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have one Liberty view for every corner, so they carry the wider derate of a typical-only view.
set memory_cells [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram7_256x32 */fakeram_256x64}]
if {[llength $memory_cells]} {
  set_timing_derate -early -cell_delay 0.90 $memory_cells
  set_timing_derate -late -cell_delay 1.10 $memory_cells
}

# DRIVERS AND LOADS
# Every input is driven by a top-level buffer and every output drives the top's wire and first gate.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the partition's registers, never from the clock pin,
# because the top balances its own registers to that arrival (design plan, Levels).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $partition_clock]

# BANK WRITES
# The write-back's bank write registers sit under the south edge, so the top spends only clock-to-output
# and a short route. The slot, generation and status bits feed the slot state lookup and the event
# counters, which take most of the cycle inside; the data goes straight to the bank pins.
set bank_writes [get_ports {wb_valid* wb_slot* wb_meta* wb_corrected* wb_uncorrectable*}]
set_input_delay {*}$outside -max 120 $bank_writes
set_input_delay {*}$outside -min 0 $bank_writes
set bank_data [get_ports {wb_data*}]
set_input_delay {*}$outside -max 180 $bank_data
set_input_delay {*}$outside -min 0 $bank_data

# ACCEPTED READS, RESET AND CONTROL
# These come from the core fronts, the reset synchronizer, the replay unit and the registers, each a
# register with a long route to the partition's edge.
set control_inputs [get_ports {acc_* rst_n rq_ready log_enable log_rd_valid log_rd_index*}]
set_input_delay {*}$outside -max 250 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# RETURN PORT
# ret_ready arrives at the top's pin 400 ps after the clock and crosses the top's port buffer.
set_input_delay {*}$outside -max 440 [get_ports ret_ready]
set_input_delay {*}$outside -min 0 [get_ports ret_ready]
set return_outputs [get_ports {half_*}]
set_output_delay {*}$outside -max 440 $return_outputs
set_output_delay {*}$outside -min 0 $return_outputs

# SLOT STATE, REISSUE AND LOG OUTPUTS
# The core fronts, the replay unit and the registers select among these bits before their own registers.
set state_outputs [get_ports {alloc_base* slot_ok slot_gen* rq_valid rq_cmd* log_rd_done log_rd_data* log_count* events*}]
set_output_delay {*}$outside -max 360 $state_outputs
set_output_delay {*}$outside -min 0 $state_outputs

# SCAN PORTS
# The chain ends are joined straight to the top's scan pins, whose budget is 3 ns on scan_clk.
set scan_ports [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -max 3100 $scan_ports
set_input_delay {*}$outside -min 0 $scan_ports
set_output_delay {*}$outside -max 3100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
