source [file join [file dirname [info script]] setup.tcl]
read_stage 5_1_grt
set ::clock_tree_built 1
read_constraints

# DETAILED ROUTE
set_thread_count $::env(THREADS)
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

# LEFTOVER VIOLATIONS
# A few shorts can survive the last iteration beside the east bank column's pin edge, and extraction
# refuses a layout with any. Every net with a pin within 3 um of a violation loses its wires and is
# routed again from its guides, so that the router can rearrange the whole spot, in up to four rounds.
proc violation_boxes {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(3.0 * $dbu)}]
for {set round 1} {$round <= 4} {incr round} {
  set windows {}
  foreach {match left bottom right top} [violation_boxes $reports/5_2_route_drc.rpt] {
    lappend windows [list [expr {round($left * $dbu) - $reach}] [expr {round($bottom * $dbu) - $reach}] \
      [expr {round($right * $dbu) + $reach}] [expr {round($top * $dbu) + $reach}]]
  }
  if {![llength $windows]} break
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window left bottom right top
      if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
      break
    }
  }
  puts "reroute round $round: [llength $windows] violations, [dict size $nets] nets"
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
}
check_antennas -report_file $reports/5_2_antenna.rpt

write_stage 5_2_route
