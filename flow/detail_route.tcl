source [file join [file dirname [info script]] setup.tcl]
read_stage 5_1_grt
set ::clock_tree_built 1
read_constraints

# DETAILED ROUTE
set_thread_count $::env(THREADS)
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

# LEFTOVER VIOLATIONS
# A few shorts can survive the last iteration at the bank channel's mouth, and extraction refuses a
# layout with any. The nets named in the report lose their wires and are routed again from their
# guides, in up to three rounds.
proc violating_nets {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS}} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
  set names [violating_nets $reports/5_2_route_drc.rpt]
  if {![llength $names]} break
  puts "reroute round $round: [llength $names] nets"
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
}
check_antennas -report_file $reports/5_2_antenna.rpt

write_stage 5_2_route
