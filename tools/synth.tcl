set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/rrp"}]
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "rrp"}]
set constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
set platform /opt/orfs/flow/platforms/asap7
file mkdir $results
set_thread_count $threads

# LIBRARIES
# The slow corner in three thresholds, RVT first, and the memories last because their Liberty is in ns.
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend cell_libs [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
  lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $cell_libs
read_liberty [lmap macro {fakeram7_64x256 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
  string cat $platform/lib/NLDM/$macro.lib
}]
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# CELL CHOICE
# The platform bars the fractional-drive cells. DFFHQx4 has no scan twin, and scan cells come from the layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
# Registers keep their names, count and polarity, so that the equivalence and RTL checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off
# The lane result queues in the write-back are flip-flop arrays of 256-bit words, over the default limit from four lanes.
set_memory_limit 8192

# RTL
set sources [list rtl/rrp_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
set parameters {}
foreach word $argv {
  if {[regexp {^[A-Z_]+=[0-9]+$} $word]} {
    lappend parameters -parameter $word
  }
}
# The top keeps each hardened reorder partition as an instance of its own.
set boxes {}
if {$design eq "rrp"} {
  set boxes {-blackbox rrp_reorder}
}
read_rtl -top $design {*}$parameters {*}$boxes $sources
link_design $design

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $constraints/func.sdc
# Synthesis still passes a clock through a gate whose enable is held at 0, so scan_clk would reach every register.
# Shift at 10 ns needs no effort here, so its paths are left out of the build.
if {[llength [get_clocks -quiet scan_clk]]} {
  set_false_path -from [get_clocks scan_clk]
  set_false_path -to [get_clocks scan_clk]
}
# The instantiated clock gates stay, including those whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# SYNTHESIS
# The stages hold the synthesis steps that the equivalence proof takes as hints.
synthesize -effort medium -stages $results/stages

# REPORTS
report_results
report_checks -path_count 5 -digits 1
report_cell_usage
write_netlist $results/1_synth.v
# The counter cannot read a black box, so the top's count comes from the cell usage report above.
if {![llength $boxes]} {
  write_cell_counts -netlist $results/1_synth.v -top $design \
    -macro_lib $platform/lib/NLDM/fakeram7_64x256.lib \
    $results/synth_cells.txt
}
