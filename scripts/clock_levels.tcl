set levels_design_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# ARRIVALS
# report_arrival prints "(clock ^) r early:late f early:late" for each clock edge that reaches the pin.
proc pin_arrival {pin clock edge scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head [expr {$edge eq "rise" ? "($clock ^) r " : "($clock v) f "}]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

proc level_of {name} {
  if {[regexp {^(g_channel\[[0-9]+\]\.u_reorder)[./]} $name -> instance]} {
    return $instance
  }
  return top
}

# MEMORY CLOCK PINS
set memory_masters {fakeram7_64x256 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64}
set memory_pins [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  if {[get_property $cell ref_name] ni $memory_masters} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[regexp {^(clk|wclk|rclk)$} [get_property $pin lib_pin_name]]} {
      dict set memory_pins [get_full_name $pin] $pin
    }
  }
}

# PARTITION CLOCK PINS
# The timer has no arrival at a hierarchical pin, so the partition's clock pin is read at the cell
# inputs that its port net drives inside (the root buffer of the partition's tree).
set levels [concat top $instances]
foreach instance $instances {
  set clock_entry($instance) {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      lappend clock_entry($instance) $pin
    }
  }
}

# SKEW AND INSERTION PER DOMAIN
# Insertion is the latest late arrival from the clock port, skew the spread of late arrivals over the
# domain's flip-flop and memory clock pins in both levels, and the mean the average late arrival. The
# means of each level count flip-flops only.
set skew_limit $::env(SKEW_LIMIT)
set insertion_limit $::env(INSERTION_LIMIT)
set misses {}
set summary {}
set detail {}
set extremes {}
foreach clock {core_clk dfi_clk} {
  set period [get_property [get_clocks $clock] period]
  set sinks [dict create]
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      dict set sinks [get_full_name $pin] [list $pin $edge]
    }
  }
  dict for {name pin} $memory_pins {
    if {![dict exists $sinks $name]} {
      dict set sinks $name [list $pin rise]
    }
  }

  foreach corner $corners {
    set latest {}
    set earliest {}
    set count 0
    set total 0.0
    foreach level $levels {
      set level_count($level) 0
      set level_total($level) 0.0
      set level_memories($level) 0
    }
    dict for {name sink} $sinks {
      lassign $sink pin edge
      set arrival [pin_arrival $pin $clock $edge $corner]
      if {![llength $arrival]} continue
      set late [lindex $arrival 1]
      if {$edge eq "fall"} {
        set late [expr {$late - $period / 2}]
      }
      incr count
      set total [expr {$total + $late}]
      if {![llength $latest] || $late > [lindex $latest 0]} {
        set latest [list $late $name]
      }
      if {![llength $earliest] || $late < [lindex $earliest 0]} {
        set earliest [list $late $name]
      }
      set level [level_of $name]
      if {$level ni $levels} {
        lappend levels $level
        set clock_entry($level) {}
        set level_count($level) 0
        set level_total($level) 0.0
        set level_memories($level) 0
      }
      if {[dict exists $memory_pins $name]} {
        incr level_memories($level)
      } else {
        incr level_count($level)
        set level_total($level) [expr {$level_total($level) + $late}]
      }
    }

    if {!$count} {
      lappend misses "$clock $corner reaches no clock pin"
      lappend summary [list $clock $corner 0 - - - fail]
      continue
    }
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    set status pass
    if {$skew > $skew_limit} {
      lappend misses [format "%s %s skew %.1f ps over %s ps" $clock $corner $skew $skew_limit]
      set status fail
    }
    if {$insertion > $insertion_limit} {
      lappend misses [format "%s %s insertion %.1f ps over %s ps" $clock $corner $insertion $insertion_limit]
      set status fail
    }
    lappend summary [list $clock $corner $count [format %.1f $insertion] [format %.1f $skew] \
      [format %.1f [expr {$total / $count}]] $status]
    lappend extremes "$clock $corner latest [lindex $latest 1]" "$clock $corner earliest [lindex $earliest 1]"

    # The partition's flip-flops and its clock pin are required wherever the clock reaches either.
    foreach level $levels {
      set mean -
      if {$level_count($level)} {
        set mean [format %.1f [expr {$level_total($level) / $level_count($level)}]]
      }
      set at_pin -
      if {$level ne "top"} {
        set reached {}
        foreach pin $clock_entry($level) {
          set arrival [pin_arrival $pin $clock rise $corner]
          if {[llength $arrival]} {
            lappend reached [lindex $arrival 1]
          }
        }
        if {[llength $reached]} {
          set at_pin [format %.1f [tcl::mathfunc::max {*}$reached]]
        }
        if {$level_count($level) && $at_pin eq "-"} {
          lappend misses "$clock $corner no arrival at the clock pin of $level"
        }
        if {!$level_count($level) && $at_pin ne "-"} {
          lappend misses "$clock $corner reaches the clock pin of $level but none of its flip-flops"
        }
      } elseif {!$level_count($level)} {
        lappend misses "$clock $corner reaches none of the top's flip-flops"
      }
      lappend detail [list $clock $corner $level $level_count($level) $level_memories($level) $mean $at_pin]
    }
  }
}

# Every partition must be clocked by one of the clocks measured.
foreach instance $instances {
  set clocked 0
  foreach row $detail {
    if {[lindex $row 2] eq $instance && [lindex $row 3] > 0} {
      set clocked 1
    }
  }
  if {!$clocked} {
    lappend misses "no measured clock reaches the flip-flops of $instance"
  }
}
if {![llength $instances]} {
  lappend misses "no partition instance of $::env(LEVELS_PARTITION), so no partition figures"
}
if {[llength $unannotated] || [llength $partial]} {
  lappend misses "[llength $unannotated] loaded nets without parasitics and [llength $partial] in part (first: [join [lrange [concat $unannotated $partial] 0 2] {, }])"
}

# REPORT
proc table {out header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  foreach row [concat [list $header] $rows] {
    set line {}
    foreach cell $row width $widths {
      lappend line [format "%-*s" $width $cell]
    }
    puts $out [string trimright [join $line "  "]]
  }
}

set out [open $report_file.tmp w]
puts $out "Clock arrivals over both levels in func mode, limits $skew_limit ps skew and $insertion_limit ps insertion"
puts $out "top\t$top_netlist\t$top_spef"
puts $out "partition\t$partition_netlist\t$partition_spef"
puts $out ""
table $out {clock corner sinks "insertion ps" "skew ps" "mean ps" status} $summary
puts $out ""
table $out {clock corner level flip-flops memories "mean ps" "clock pin ps"} $detail
puts $out ""
foreach line $extremes {
  puts $out $line
}
puts $out ""
foreach miss $misses {
  puts $out "fail: $miss"
}
puts $out [expr {[llength $misses] ? "CLOCK LEVELS FAIL" : "CLOCK LEVELS PASS"}]
close $out
file rename -force $report_file.tmp $report_file
puts [exec cat $report_file]
