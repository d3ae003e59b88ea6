# REPAIR BUDGETS OF THE PORTS THAT CROSS THE TOP
# Read after the mode's own constraints in the repairs from placement on. The partition's constraints keep
# the budgets that sign-off judges, and these ask the repair for the time that the top's wires take:
# slot_ok crosses the die from channel 1's copy to the west-edge sch_iss1_slot_ok pin (about 320 um,
# 206 ps), half_valid feeds the return arbiter before ret_valid, and alloc_base and slot_gen the far
# core front's registers (run record "Partition outputs").
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 540 [get_ports slot_ok]
set_output_delay {*}$outside -max 500 [get_ports half_valid]
set_output_delay {*}$outside -max 420 [get_ports alloc_base*]
set_output_delay {*}$outside -max 390 [get_ports slot_gen*]

# ret_ready reaches the partition pins through 61 ps of the top's port buffers against the 40 ps in
# the partition's constraints, and the partitions' registers sit up to 29 ps ahead of the top's mean
# once the top is routed (run record "Resets and error log").
set_input_delay {*}$outside -max 500 [get_ports ret_ready]
