source [file join [file dirname [info script]] setup.tcl]
read_stage 4_1_cts

# PORT BUDGETS BEHIND THE TREE
# The port delays count from the mean clock arrival once the tree exists, so the constraints are read again.
set ::clock_tree_built 1
read_constraints {func capture}
read_repair_budgets
estimate_parasitics -placement
report_timing_summary $reports/4_1_cts_timing.txt

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at the fast corner of func and capture together.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# The DFI inputs are timed from the dfi_clk pin, so their hold is bought with delay cells after the tree.
repair_hold
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_timing_summary $reports/4_2_repair_timing.txt
report_clock_latency -clocks {core_clk dfi_clk} -digits 1
report_checks -path_delay max -scenes SS
report_checks -path_delay min -scenes FF
report_design_area

write_stage 4_2_repair
