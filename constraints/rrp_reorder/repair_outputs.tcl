# REPAIR BUDGETS OF THE OUTPUTS THAT CROSS THE TOP
# Read after the mode's own constraints in the routed repair alone. The partition's constraints keep
# the budgets that sign-off judges, and these ask the repair for the time that the top's wires take:
# slot_ok crosses the die from channel 1's copy to the west-edge sch_iss1_slot_ok pin (about 320 um,
# 206 ps), half_valid feeds the return arbiter before ret_valid, and alloc_base the far core front's
# registers (run record "Partition outputs").
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 540 [get_ports slot_ok]
set_output_delay {*}$outside -max 500 [get_ports half_valid]
set_output_delay {*}$outside -max 400 [get_ports alloc_base*]
