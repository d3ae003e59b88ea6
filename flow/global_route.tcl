source [file join [file dirname [info script]] setup.tcl]
read_stage 4_cts
set ::clock_tree_built 1
read_constraints {func capture}
read_repair_budgets

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 $::env(ROUTING_ADJUSTMENT)
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 100 -congestion_report_file $reports/5_1_congestion.rpt -allow_congestion

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
report_timing_summary $reports/5_1_grt_before_repair.txt
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_after_repair.rpt
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
report_timing_summary $reports/5_1_grt_timing.txt
report_design_area

write_stage 5_1_grt
