source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] held_trees.tcl]
set stage_in $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)
set start_time [clock seconds]
read_stage $stage_in
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set report [open $reports/${stage_out}_held.txt w]
puts $report "stage $stage_in to $stage_out"

# EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/${stage_out}_held_in.spef
read_spef $results/${stage_out}_held_in.spef

# LIFTED TREES
# The trees are timed as if their ports switched. Their drivers are sized to the slew margin of the other
# repairs, below the Liberty limit, and to the capacitance limit itself.
set held_ports [expr {[info exists ::env(HELD_PORTS)] ? $::env(HELD_PORTS) : "test_mode scan_en"}]
set margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 20}]
set tree_pins {}
foreach port $held_ports {
  set pins [lift_held_tree $port]
  puts $report "tree $port: [llength $pins] pins"
  lappend tree_pins {*}$pins
}

# The Liberty limit comes from the worst pin of the design, which the report names even when it passes.
with_output_to_variable text { report_check_types -max_slew }
if {![regexp {\n\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+} $text -> slew_limit]} {
  error "no slew limit in the limit report"
}
set slew_target [expr {$slew_limit * (1.0 - $margin / 100.0)}]
puts $report [format "slew limit %.1f ps, target %.1f ps" $slew_limit $slew_target]

proc tree_misses {} {
  set misses [dict create]
  foreach pin $::tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $::slew_target} {
      dict set misses [get_full_name $pin] [list max_slew $slew]
    }
  }
  set names [lmap pin $::tree_pins { get_full_name $pin }]
  foreach row [limit_violators] {
    lassign $row check limit value slack name
    if {$check eq "max_capacitance" && $name in $names} {
      dict set misses $name [list $check $value]
    }
  }
  return $misses
}

proc report_misses {label misses} {
  puts $::report "$label: [dict size $misses] pins over target"
  dict for {name row} $misses {
    lassign $row check value
    puts $::report [format "  %-16s %8.1f  %s" $check $value $name]
  }
}

# The driving instance of a pin's net, or an empty string where a port drives it.
proc driver_of {name} {
  set pin [get_pins $name]
  if {[get_property $pin direction] eq "output"} {
    return [get_cells -of_objects $pin]
  }
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    return [get_cells -of_objects $other]
  }
  return ""
}

# The next stronger cell of the same function and threshold voltage, or an empty string.
proc stronger {cell} {
  set master [get_lib_cells -of_objects $cell]
  set name [get_name $master]
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} {
    return ""
  }
  set output [lindex [get_lib_pins -of_objects $master -filter "direction == output"] 0]
  set drive [get_property $output drive_resistance]
  set best ""
  foreach candidate [sta::find_equiv_cells $master] {
    set candidate_name [get_name $candidate]
    if {![string match *_ASAP7_75t_$vt $candidate_name] || [string match *xp* $candidate_name]} continue
    set candidate_output [lindex [get_lib_pins -of_objects $candidate -filter "direction == output"] 0]
    set candidate_drive [get_property $candidate_output drive_resistance]
    if {$candidate_drive >= $drive} continue
    if {$best eq "" || $candidate_drive > $best_drive} {
      set best $candidate_name
      set best_drive $candidate_drive
    }
  }
  return $best
}

# SIZING
# One step of drive at a time, each retimed, until every pin of the trees meets its target.
set touched [dict create]
proc touch_inst {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::touched [$net getName] 1
    }
  }
}

set misses [tree_misses]
report_misses before $misses
set sized 0
global_route -start_incremental
for {set step 1} {$step <= 8 && [dict size $misses]} {incr step} {
  set drivers [dict create]
  dict for {name row} $misses {
    set cell [driver_of $name]
    if {$cell ne ""} {
      dict set drivers [get_full_name $cell] $cell
    }
  }
  set changed 0
  dict for {name cell} $drivers {
    set from [get_name [get_lib_cells -of_objects $cell]]
    set to [stronger $cell]
    if {$to eq ""} {
      puts $report "  $name: no stronger cell than $from"
      continue
    }
    replace_cell $cell [get_lib_cells */$to]
    touch_inst [$block findInst $name]
    puts $report "  step $step: $name $from to $to"
    incr changed
    incr sized
  }
  if {!$changed} break
  set misses [tree_misses]
}

# PLACEMENT AND ROUTING
# Resized cells are legalized, and every cell that moves has its nets routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
if {$sized} {
  detailed_placement
  check_placement -verbose
}
set moved 0
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] ne [$inst getLocation]} {
    touch_inst $inst
    incr moved
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "$sized cells sized, $moved moved, [dict size $touched] nets routed again"
global_route -end_incremental
if {[dict size $touched]} {
  detailed_route -output_drc $reports/${stage_out}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $::env(DROUTE_END_ITER)
}
global_connect

# The database is written before extraction, which drops the router's patches.
write_stage $stage_out

# AFTER
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/${stage_out}_held_out.spef
read_spef $results/${stage_out}_held_out.spef
set misses [tree_misses]
report_misses after $misses
foreach row [limit_violators] {
  puts $report "limit [join $row]"
}
puts $report "run time [expr {[clock seconds] - $start_time}] s"
close $report

# The held trees switch in no mode, so the timing summary is taken with func's own holds again.
set_case_analysis 0 [get_ports test_mode]
hold_scan_enable 0
report_timing_summary $reports/${stage_out}_timing.txt
puts [exec cat $reports/${stage_out}_held.txt]
