set platform $::env(PLATFORM_DIR)
set mode $::env(LEVELS_MODE)
set corners $::env(LEVELS_CORNERS)
set report_file $::env(LEVELS_REPORT)
set partition $::env(LEVELS_PARTITION)
sta::set_thread_count $::env(THREADS)
file delete -force $report_file $report_file.tmp

# INPUTS
set top_netlist $::env(LEVELS_TOP_NETLIST)
set top_spef $::env(LEVELS_TOP_SPEF)
set partition_netlist $::env(LEVELS_PARTITION_NETLIST)
set partition_spef $::env(LEVELS_PARTITION_SPEF)
set sdc $::env(LEVELS_CONSTRAINTS)/$mode.sdc
foreach file [list $top_netlist $top_spef $partition_netlist $partition_spef $sdc] {
  if {$file eq "" || ![file readable $file]} {
    error "missing input '$file'"
  }
}

# LIBRARIES
# The slack sessions load one corner each. The clock session loads both, each with its own libraries
# and parasitics.
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
proc corner_option {corner} {
  expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}
}
foreach corner $corners {
  set corner_option [corner_option $corner]
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram7_64x256 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
}

# NETLISTS
# Fillers and taps have no Liberty view and are linked as empty boxes.
read_verilog $top_netlist
read_verilog $partition_netlist
link_design $::env(LEVELS_TOP)

set partition_cells [get_cells -quiet -filter "ref_name == $partition" *]
if {![llength $partition_cells]} {
  error "no instance of $partition in $::env(LEVELS_TOP)"
}
set instances [lmap cell $partition_cells { get_full_name $cell }]

# PARASITICS
# The top's SPEF covers the nets up to the partition pins, and each instance gets the partition's own
# SPEF below its path.
foreach corner $corners {
  set corner_option [corner_option $corner]
  read_spef {*}$corner_option $top_spef
  foreach instance $instances {
    read_spef {*}$corner_option -path $instance $partition_spef
  }
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival of the built tree, so the constraints come after
# the parasitics.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ANNOTATION
# A driver without parasitics counts only if a wire leaves it, because the unused outputs of full adders
# and memories carry none. The report lists drivers one space in.
proc has_load {pin} {
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL" || $vertex eq ""} continue
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial {}
set found ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set found [expr {$part eq "" ? "unannotated" : "partial"}]
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {$found eq ""} {
    error "unexpected annotation report line '$line'"
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [has_load $pin]} {
    lappend $found $name
  }
}
if {[info exists ::levels_design_only]} {
  return
}

proc picoseconds {seconds} {
  if {abs($seconds) > 1.0} {
    return [expr {$seconds > 0 ? "inf" : "-inf"}]
  }
  format %.1f [expr {1e12 * $seconds}]
}

# SLACK
set slack_rows {}
foreach delay {max min} check {setup hold} {
  lappend slack_rows [list $check [picoseconds [sta::worst_slack_cmd $delay]] \
    [picoseconds [sta::total_negative_slack_cmd $delay]] [sta::endpoint_violation_count $delay]]
}

# PARTITION BOUNDARY
# Paths through the input pins of an instance go into it, paths through its output pins come out of it.
# The five worst endpoints each way, over every path group.
proc worst_paths {through delay count} {
  set found {}
  foreach end [find_timing_paths -through $through -path_delay $delay -group_path_count $count -endpoint_path_count 1] {
    lappend found [list [$end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  set rows {}
  foreach row [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {
    lassign $row slack start end
    lappend rows [list [picoseconds $slack] $start $end]
  }
  return $rows
}

set boundary_rows {}
set scan_rows {}
foreach cell $partition_cells instance $instances {
  set pins(into) {}
  set pins(out) {}
  set scan_inputs {}
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      lappend pins(into) $pin
      if {[string match scan_in* [string range [get_full_name $pin] [string length $instance/] end]]} {
        lappend scan_inputs $pin
      }
    } elseif {$direction eq "output"} {
      lappend pins(out) $pin
    }
  }
  foreach direction {into out} {
    if {![llength $pins($direction)]} {
      error "$instance has no pin for paths $direction"
    }
    foreach delay {max min} check {setup hold} {
      foreach row [worst_paths $pins($direction) $delay 5] {
        lappend boundary_rows [list $check $instance $direction {*}$row]
      }
    }
  }

  # Shift hold at the scan inputs, which the partition's views cannot show (design review P3).
  if {$mode eq "shift"} {
    if {![llength $scan_inputs]} {
      error "$instance has no scan_in pin"
    }
    set rows [worst_paths $scan_inputs min 1]
    if {![llength $rows]} {
      error "no timed path through the scan inputs of $instance"
    }
    lappend scan_rows [list $instance {*}[lindex $rows 0]]
  }
}

# REPORT
# Written under a temporary name and closed by a line "end", so a session that stops halfway leaves no
# report.
set out [open $report_file.tmp w]
puts $out "mode\t$mode"
puts $out "corner\t[lindex $corners 0]"
puts $out "top\t$top_netlist\t$top_spef"
puts $out "partition\t$partition_netlist\t$partition_spef"
foreach instance $instances {
  puts $out "instance\t$instance"
}
foreach row $slack_rows {
  puts $out "slack\t[join $row \t]"
}
puts $out "unannotated\t[llength $unannotated]"
puts $out "partial\t[llength $partial]"
foreach name [lrange $unannotated 0 19] {
  puts $out "unannotated_pin\t$name"
}
foreach name [lrange $partial 0 19] {
  puts $out "partial_pin\t$name"
}
foreach row $boundary_rows {
  puts $out "boundary\t[join $row \t]"
}
foreach row $scan_rows {
  puts $out "scan_hold\t[join $row \t]"
}
puts $out end
close $out
file rename -force $report_file.tmp $report_file
