set platform $::env(PLATFORM_DIR)
set mode $::env(LEVELS_MODE)
set corners $::env(LEVELS_CORNERS)
set report_file $::env(LEVELS_REPORT)
sta::set_thread_count $::env(THREADS)
file delete -force $report_file $report_file.tmp

# INPUTS
# An empty partition netlist times a flat layout, whose partitions are already inlined.
set top_netlist $::env(LEVELS_TOP_NETLIST)
set top_spef $::env(LEVELS_TOP_SPEF)
set partition_netlist $::env(LEVELS_PARTITION_NETLIST)
set partition_spef $::env(LEVELS_PARTITION_SPEF)
set sdc $::env(LEVELS_CONSTRAINTS)/$mode.sdc
foreach file [list $top_netlist $top_spef $partition_netlist $partition_spef $sdc] {
  if {$file ne "" && ![file readable $file]} {
    error "missing input $file"
  }
}

# LIBRARIES
# Flat timing loads one corner per session, as the routed reports do. With several corners each gets
# its own libraries and parasitics.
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
if {$partition_netlist ne ""} {
  read_verilog $partition_netlist
}
link_design $::env(LEVELS_TOP)

# PARASITICS
# Each partition instance gets the partition's own SPEF below its path, and the top's SPEF covers the
# nets up to the partition pins.
set instances {}
if {$partition_netlist ne ""} {
  set instances [lmap cell [get_cells -quiet -filter "ref_name == $::env(LEVELS_PARTITION)" *] { get_full_name $cell }]
  if {![llength $instances]} {
    error "no instance of $::env(LEVELS_PARTITION) in $::env(LEVELS_TOP)"
  }
}
foreach corner $corners {
  set corner_option [corner_option $corner]
  read_spef {*}$corner_option $top_spef
  foreach instance $instances {
    read_spef {*}$corner_option -path $instance $partition_spef
  }
}

# CONSTRAINTS
# The port budgets follow the extracted clock tree, so the constraints are read after the parasitics.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ANNOTATION
# A driver without parasitics counts only if a wire leaves it; the floating outputs of full adders and
# memories carry none. The report lists drivers one space in and their unannotated loads two spaces in.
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
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set found [expr {$part eq "" ? "unannotated" : "partial"}]
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [has_load $pin]} {
    lappend $found $name
  }
}
if {[info exists ::levels_design_only]} {
  return
}

# SLACK
set corner [lindex $corners 0]
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$delay eq "min" ? "hold" : "setup"}]
set violations 0
foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1] {
  if {[$end slack] < 0} {
    incr violations
  }
}

# PARTITION BOUNDARY
# Paths that start outside every partition and end inside one, and the reverse. The membership is
# read from the instance name, so the flat layout, whose partition cells keep the prefix, is split the
# same way.
proc inside {name} {
  regexp {^g_channel\[[0-9]+\]\.u_reorder[./]} $name
}

set starts_inside {}
set starts_outside [all_inputs]
foreach pin [all_registers -clock_pins] {
  if {[inside [get_full_name $pin]]} {
    lappend starts_inside $pin
  } else {
    lappend starts_outside $pin
  }
}
set ends_inside {}
set ends_outside [all_outputs]
foreach pin [all_registers -data_pins] {
  if {[inside [get_full_name $pin]]} {
    lappend ends_inside $pin
  } else {
    lappend ends_outside $pin
  }
}

proc picoseconds {seconds} {
  format %.1f [expr {1e12 * $seconds}]
}

proc worst_crossing {from to delay} {
  if {![llength $from] || ![llength $to]} {
    return {}
  }
  set found {}
  foreach end [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 5 -endpoint_path_count 1] {
    lappend found [list [$end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  set rows {}
  foreach row [lrange [lsort -real -index 0 $found] 0 4] {
    lassign $row slack start end
    lappend rows [list [picoseconds $slack] $start $end]
  }
  return $rows
}

# REPORT
# Written under a temporary name and closed by a line "end", so a session that stops halfway leaves
# no report.
set out [open $report_file.tmp w]
puts $out "mode\t$mode"
puts $out "corner\t$corner"
puts $out "check\t$check"
puts $out "top\t$top_netlist\t$top_spef"
puts $out "partition\t$partition_netlist\t$partition_spef"
puts $out "instances\t[llength $instances]\t[join $instances { }]"
puts $out "worst\t[picoseconds [sta::worst_slack_cmd $delay]]"
puts $out "tns\t[picoseconds [sta::total_negative_slack_cmd $delay]]"
puts $out "violations\t$violations"
puts $out "unannotated\t[llength $unannotated]"
puts $out "partial\t[llength $partial]"
foreach name [lrange $unannotated 0 19] {
  puts $out "unannotated_pin\t$name"
}
foreach name [lrange $partial 0 19] {
  puts $out "partial_pin\t$name"
}
foreach {direction from to} [list into $starts_outside $ends_inside out $starts_inside $ends_outside] {
  foreach row [worst_crossing $from $to $delay] {
    puts $out "$direction\t[join $row \t]"
  }
}
puts $out end
close $out
file rename -force $report_file.tmp $report_file
