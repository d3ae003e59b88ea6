source [file join [file dirname [info script]] setup.tcl]
set stage_in $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)
read_stage $stage_in
set ::clock_tree_built 1
read_constraints $::env(ECO_MODES)

# REPAIR BUDGETS
# A level may ask its routed repair for more time on some ports than its own constraints give, where the
# other level's wires need it. They apply in the modes that time those ports.
if {[info exists ::env(ECO_CONSTRAINTS)] && $::env(ECO_CONSTRAINTS) ne ""} {
  foreach mode $::modes {
    if {$mode eq "shift"} continue
    set_mode $mode
    source $::env(ECO_CONSTRAINTS)
  }
  set_mode func
}

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage_in.spef
read_spef $results/$stage_in.spef
report_timing_summary $reports/${stage_out}_before.txt

# ROUTED REPAIR
# The repair of a routed design is tool specific, so it comes from the hook that the make include names.
if {$::env(ECO_HOOK) ne ""} {
  source $::env(ECO_HOOK)
}

# The database is written before extraction, which drops the router's patches.
write_stage $stage_out

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_timing_summary $reports/${stage_out}_timing.txt
