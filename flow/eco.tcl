source [file join [file dirname [info script]] setup.tcl]
set stage_in $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)
read_stage $stage_in
set ::clock_tree_built 1
read_constraints $::env(ECO_MODES)

read_repair_budgets

# PORT BUFFERS
# An input whose net meets logic (a gate other than a buffer, inverter, delay cell or register) gets a buffer
# again beside its pin before the repair, which then times it (the hold repair behind the tree took
# the buffer of the partition input wb_valid[2]).
# The nets of the buffer and of every cell that its legalization moves are routed again.
set block [ord::get_db_block]
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set loads [$net getITerms]
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp {^(BUF|INV|HB|S?DF|DH|DL|ICG)} [$master getName]]} {
      lappend unbuffered [list $bterm $net $loads]
      break
    }
  }
}
if {[llength $unbuffered]} {
  set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  set touched [dict create]
  global_route -start_incremental
  foreach item $unbuffered {
    lassign $item bterm net loads
    regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ suffix
    set buffer [odb::dbInst_create $block $port_master "port_buffer_$suffix"]
    set inner [odb::dbNet_create $block "port_buffer_net_$suffix"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    dict set touched [$net getName] 1
    dict set touched [$inner getName] 1
    puts "port buffer put back on [$bterm getName]"
  }
  global_connect
  detailed_placement
  check_placement -verbose
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/${stage_out}_port_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $::env(DROUTE_END_ITER)
  puts "port buffers: [llength $unbuffered] put back, [dict size $touched] nets routed again"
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
