set levels_design_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set skew_limit $::env(SKEW_LIMIT)
set insertion_limit $::env(INSERTION_LIMIT)
set arrival_tolerance $::env(LEVELS_ARRIVAL_TOLERANCE)
set key_name $::env(LEVELS_TOP)-clock-levels

# PENDING LIST
# Rows as sign-off reads them: NAME:CHECK or NAME:CHECK:ITEM, with * allowed in NAME and ITEM.
set pending {}
set handle [open $::env(LEVELS_PENDING)]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend pending [lindex [split $line] 0]
  }
}
close $handle

proc listed {key} {
  lassign [split $key :] name check
  set item [join [lrange [split $key :] 2 end] :]
  foreach row $::pending {
    set parts [split $row :]
    if {[llength $parts] < 2 || [lindex $parts 1] ne $check} continue
    set row_name [lindex $parts 0]
    if {![string match $row_name $name] && ![string match $row_name-* $name]} continue
    if {[llength $parts] == 2 || [string match [join [lrange $parts 2 end] :] $item]} {
      return 1
    }
  }
  return 0
}

set misses {}
set excused {}
proc judge {key text} {
  if {[listed $key]} {
    lappend ::excused "$key: $text"
  } else {
    lappend ::misses "$key: $text"
  }
}

# ARRIVALS
# report_arrival prints "(clock ^) r early:late f early:late" for each clock edge that reaches the pin.
proc pin_arrival {pin clock edge corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head [expr {$edge eq "rise" ? "($clock ^) r " : "($clock v) f "}]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

proc level_of {name} {
  foreach instance $::instances {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return top
}

# PARTITION CLOCK PINS
# The timer keeps no arrival at a hierarchical pin, so each partition's clock pin is read at the cell
# inputs of its port net inside, the root of its own tree.
set clock_port $::env(LEVELS_PARTITION_CLOCK)
foreach instance $instances {
  set pattern [string map {[ \\[ ] \\]} $instance]/$clock_port
  set clock_entry($instance) {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $pattern]] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      lappend clock_entry($instance) $pin
    }
  }
  if {![llength $clock_entry($instance)]} {
    error "no cell input on the net of $instance/$clock_port"
  }
}

# PARTITION VIEWS
# Each view's .arrival file holds the mean register arrival from the partition's clock pin, the mean of
# early and late, which the top's tree must allow for.
foreach corner $corners {
  set file $::env(LEVELS_ARRIVALS)/${partition}_$corner.arrival
  set handle [open $file]
  set text [string trim [read $handle]]
  close $handle
  if {![string is double -strict $text]} {
    error "$file holds '$text', not one arrival in ps"
  }
  set view_arrival($corner) $text
}

# SKEW AND INSERTION PER DOMAIN
# Insertion is the latest late arrival from the clock port, skew the spread of late arrivals over the
# domain's flip-flop and memory clock pins of both levels. A fall-edge sink counts half a period less.
set summary {}
set detail {}
set extremes {}
foreach clock {core_clk dfi_clk} {
  set period [get_property [get_clocks $clock] period]
  set sinks {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      lappend sinks $pin $edge
    }
  }
  if {![llength $sinks]} {
    lappend misses "$clock clocks no register"
    continue
  }

  foreach corner $corners {
    set latest {}
    set earliest {}
    set count 0
    set unreached {}
    foreach level [concat top $instances] {
      set flops($level) 0
      set memories($level) 0
      set late_sum($level) 0.0
      set middle_sum($level) 0.0
    }
    foreach {pin edge} $sinks {
      set name [get_full_name $pin]
      set arrival [pin_arrival $pin $clock $edge $corner]
      if {![llength $arrival]} {
        lappend unreached $name
        continue
      }
      lassign $arrival early late
      if {$edge eq "fall"} {
        set early [expr {$early - $period / 2}]
        set late [expr {$late - $period / 2}]
      }
      incr count
      if {![llength $latest] || $late > [lindex $latest 0]} {
        set latest [list $late $name]
      }
      if {![llength $earliest] || $late < [lindex $earliest 0]} {
        set earliest [list $late $name]
      }
      set level [level_of $name]
      if {[string match fake* [get_property [get_property $pin instance] ref_name]]} {
        incr memories($level)
      } else {
        incr flops($level)
      }
      set late_sum($level) [expr {$late_sum($level) + $late}]
      set middle_sum($level) [expr {$middle_sum($level) + ($early + $late) / 2}]
    }
    if {[llength $unreached]} {
      lappend misses "$clock $corner: [llength $unreached] clock pins have no arrival (first [lindex $unreached 0])"
    }
    if {!$count} {
      lappend summary [list $clock $corner 0 - - - fail]
      continue
    }

    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    set status pass
    if {$skew > $skew_limit} {
      judge "$key_name:$clock:$corner:skew" [format "%.1f ps over %s ps" $skew $skew_limit]
      set status fail
    }
    if {$insertion > $insertion_limit} {
      judge "$key_name:$clock:$corner:insertion" [format "%.1f ps over %s ps" $insertion $insertion_limit]
      set status fail
    }
    lappend summary [list $clock $corner $count [format %.1f $insertion] [format %.1f $skew] $status]
    lappend extremes "$clock $corner latest [format %.1f [lindex $latest 0]] [lindex $latest 1]"
    lappend extremes "$clock $corner earliest [format %.1f [lindex $earliest 0]] [lindex $earliest 1]"

    # A partition's own tree is the view's mean arrival from its pin, within the tolerance.
    foreach level [concat top $instances] {
      set sinks_here [expr {$flops($level) + $memories($level)}]
      set mean -
      if {$sinks_here} {
        set mean [format %.1f [expr {$late_sum($level) / $sinks_here}]]
      }
      set at_pin -
      set own -
      set view -
      if {$level ne "top" && $sinks_here} {
        set reached {}
        foreach pin $clock_entry($level) {
          set arrival [pin_arrival $pin $clock rise $corner]
          if {[llength $arrival]} {
            lappend reached [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
          }
        }
        if {![llength $reached]} {
          lappend misses "$clock $corner: $level has clocked registers but no arrival at its clock pin"
        } else {
          set pin_middle [tcl::mathfunc::max {*}$reached]
          set at_pin [format %.1f $pin_middle]
          set own [format %.1f [expr {$middle_sum($level) / $sinks_here - $pin_middle}]]
          set view $view_arrival($corner)
          if {abs($own - $view) > $arrival_tolerance} {
            lappend misses "$clock $corner: $level registers at $own ps from its clock pin, its view says $view ps (tolerance $arrival_tolerance ps)"
          }
        }
      } elseif {$level eq "top" && !$flops($level)} {
        lappend misses "$clock $corner reaches none of the top's flip-flops"
      }
      lappend detail [list $clock $corner $level $flops($level) $memories($level) $mean $at_pin $own $view]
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
puts $out "Clock arrivals over both levels in func, limits $skew_limit ps skew and $insertion_limit ps insertion"
puts $out "top $top_netlist $top_spef"
puts $out "partition $partition_netlist $partition_spef"
puts $out ""
table $out {clock corner sinks "insertion ps" "skew ps" status} $summary
puts $out ""
puts $out "Per level: mean late arrival, the mean of early and late at the partition's clock pin, and the"
puts $out "partition's own tree (mean of early and late from its pin) against its view's .arrival"
table $out {clock corner level flip-flops memories "mean ps" "pin ps" "own tree ps" "view ps"} $detail
puts $out ""
foreach line $extremes {
  puts $out $line
}
puts $out ""
foreach line $excused {
  puts $out "pending $line"
}
foreach miss $misses {
  puts $out "fail: $miss"
}
puts $out "CLOCK LEVELS [expr {[llength $misses] ? "FAIL" : [llength $excused] ? "OPEN" : "PASS"}]"
close $out
file rename -force $report_file.tmp $report_file
puts [exec cat $report_file]
