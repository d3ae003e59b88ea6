set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set stage $::env(REPORT_STAGE)
set report_file $::env(REPORT_FILE)
set_thread_count $::env(THREADS)

# The report is written under a temporary name and ends in a line "end", so a session that stops
# halfway leaves no report that the gate could take for a whole one.
proc open_report {} {
  file delete -force $::report_file
  return [open $::report_file.tmp w]
}

proc close_report {out} {
  puts $out end
  close $out
  file rename -force $::report_file.tmp $::report_file
  puts [exec cat $::report_file]
}

# ROUTING
# A signal net with two or more pins and no wire is unrouted. The router's checker then counts the
# violations on the final layout, fill included, which the detailed route's own report predates.
if {$::env(REPORT_TASK) eq "routing"} {
  read_db $results/$stage.odb
  set block [ord::get_db_block]
  set nets 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr nets
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
      lappend unrouted [$net getName]
    }
  }

  set drc_file $reports/${stage}_drc.rpt
  file delete -force $drc_file
  drt::check_drc -output_file $drc_file -marker_name final_check
  set markers [[$block findMarkerCategory final_check] getMarkerCount]

  set out [open_report]
  puts $out "stage\t$stage"
  puts $out "nets\t$nets"
  puts $out "unrouted\t[llength $unrouted]"
  foreach name $unrouted {
    puts $out "net\t$name"
  }
  puts $out "violations\t$markers\t$drc_file"
  close_report $out
  exit
}

# LIBRARIES
# A session loads one corner and one mode, as sign-off does. With both corners loaded, a generated
# clock's latency mixes them, and the port budgets count from the mean clock arrival over every
# scene that is loaded.
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
foreach vt {RVT LVT SLVT} {
  foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# A partition is timed by its own view of this corner, so the paths across its pins are reported too.
set partitions [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : ""}]
foreach partition $partitions {
  read_liberty $::env(PARTITION_VIEWS)/${partition}_$corner.lib
}

# EXTRACTED TIMING
# ASAP7 has one set of extraction rules, so both corners read the final stage's own SPEF. It is read
# before the constraints, whose port budgets follow the extracted clock tree.
read_db $results/$stage.odb
read_spef $results/$stage.spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

proc end_kind {end} {
  return [string map {" " _} [$end check_role]]
}

proc picoseconds {seconds} {
  return [format %.2f [expr {1e12 * $seconds}]]
}

# INPUT PORTS
# The worst setup slack from each input port that matches REPORT_PORTS, and their spread.
if {$::env(REPORT_TASK) eq "ports"} {
  set out [open_report]
  puts $out "stage\t$stage"
  puts $out "mode\t$mode"
  puts $out "corner\t$corner"
  set slacks {}
  foreach port [get_ports -filter "direction == input" $::env(REPORT_PORTS)] {
    set path [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} continue
    set name [get_full_name $port]
    lappend slacks [list [$path slack] $name]
    puts $out "port\t$name\t[picoseconds [$path slack]]\t[get_full_name [$path pin]]"
  }
  set slacks [lsort -real -index 0 $slacks]
  lassign [lindex $slacks 0] worst worst_port
  lassign [lindex $slacks end] best best_port
  puts $out "ports\t[llength $slacks]"
  puts $out "worst\t[picoseconds $worst]\t$worst_port"
  puts $out "best\t[picoseconds $best]\t$best_port"
  puts $out "spread\t[picoseconds [expr {$best - $worst}]]"
  close_report $out
  exit
}

# WORST SLACK PER CHECK
# The worst endpoints of every path group give each kind of check its worst slack. Every endpoint
# with negative slack is then listed.
array set worst {}
foreach delay {max min} {
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set kind [end_kind $end]
    set slack [$end slack]
    if {![info exists worst($kind)] || $slack < [lindex $worst($kind) 0]} {
      set worst($kind) [list $slack [get_full_name [$end pin]]]
    }
  }
}

set out [open_report]
puts $out "stage\t$stage"
puts $out "mode\t$mode"
puts $out "corner\t$corner"
puts $out "worst\tmax\t[picoseconds [sta::worst_slack_cmd max]]"
puts $out "worst\tmin\t[picoseconds [sta::worst_slack_cmd min]]"
foreach kind [lsort [array names worst]] {
  lassign $worst($kind) slack pin
  puts $out "check\t$kind\t[picoseconds $slack]\t$pin"
}
foreach delay {max min} {
  foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$end slack] < 0} {
      puts $out "fail\t[end_kind $end]\t[picoseconds [$end slack]]\t[get_full_name [$end pin]]"
    }
  }
}

# SLEW AND CAPACITANCE
# Read with the held trees lifted, as sign-off's electrical check reads every net whatever the mode
# holds. Each pin over its Liberty limit is listed with its limit and value (ps or fF).
source [file join [file dirname [info script]] held_trees.tcl]
set held_ports [expr {[info exists ::env(HELD_PORTS)] ? $::env(HELD_PORTS) : ""}]
foreach port $held_ports {
  puts $out "lifted\t$port\t[llength [lift_held_tree $port]]"
}
foreach row [limit_violators] {
  lassign $row check limit value slack pin
  puts $out "limit\t$check\t$limit\t$value\t$pin"
}
close_report $out
