source [file join [file dirname [info script]] .. flow setup.tcl]
set stage $::env(CLOCK_STAGE)
read_stage $stage
set ::clock_tree_built 1
read_constraints {func shift}
set_mode func
set_propagated_clock [all_clocks]
if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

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

# MACRO CLOCK PINS
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^(clk|wclk|rclk)$} [[$iterm getMTerm] getName]]} {
      lappend macro_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

# SKEW AND INSERTION PER DOMAIN
# Insertion is the latest late arrival from the clock pin. Skew is the spread of late arrivals over the
# domain's register and macro clock pins. The spread from the latest late to the earliest early arrival,
# which also holds the OCV derate of the common path, is printed beside it. The mean late arrival is
# what the port budgets of the domain count from. scan_clk is measured in shift, where it clocks every
# domain, and only core_clk and dfi_clk have limits.
set report [open $reports/clock_report.txt w]
set misses 0
foreach {clock mode limited} {core_clk func 1 dfi_clk func 1 apb_clk func 0 scan_clk shift 0} {
  set_mode $mode
  set period [get_property [get_clocks $clock] period]
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    lappend sinks $pin rise register
  }
  foreach pin [all_registers -fall_clock $clock -clock_pins] {
    lappend sinks $pin fall register
  }
  foreach pin $macro_pins {
    lappend sinks $pin rise macro
  }
  foreach scene [mode_scenes $mode] corner {SS FF} {
    set latest ""
    set earliest ""
    set first_early ""
    set registers 0
    set macros 0
    set total 0.0
    foreach {pin edge kind} $sinks {
      set arrival [pin_arrival $pin $clock $edge $scene]
      if {![llength $arrival]} continue
      lassign $arrival early late
      if {$edge eq "fall"} {
        set early [expr {$early - $period / 2}]
        set late [expr {$late - $period / 2}]
      }
      if {$kind eq "macro"} {
        incr macros
      } else {
        incr registers
      }
      set total [expr {$total + $late}]
      set name [get_full_name $pin]
      if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late $name] }
      if {$earliest eq "" || $late < [lindex $earliest 0]} { set earliest [list $late $name] }
      if {$first_early eq "" || $early < [lindex $first_early 0]} { set first_early [list $early $name] }
    }
    if {$registers + $macros == 0} {
      puts $report "clock $clock corner $corner mode $mode no clock pin reached fail"
      incr misses
      continue
    }
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    set skew_ocv [expr {$insertion - [lindex $first_early 0]}]
    set mean [expr {$total / ($registers + $macros)}]
    if {!$limited} {
      set limits none
      set status measured
    } else {
      set limits $::env(SKEW_LIMIT)/$::env(INSERTION_LIMIT)
      set status pass
      if {$skew > $::env(SKEW_LIMIT) || $insertion > $::env(INSERTION_LIMIT)} {
        set status fail
        incr misses
      }
    }
    puts $report [format "clock %s corner %s mode %s registers %d macro_pins %d insertion_ps %.1f mean_ps %.1f earliest_ps %.1f skew_ps %.1f skew_ocv_ps %.1f limits %s %s" \
      $clock $corner $mode $registers $macros $insertion $mean [lindex $earliest 0] $skew $skew_ocv $limits $status]
    puts $report "  latest [lindex $latest 1]"
    puts $report "  earliest [lindex $earliest 1]"
  }
}
set_mode func

# UTILIZATION AND THRESHOLD MIX
# Fillers, taps and decaps are left out; utilization counts cells and macros over the core area.
set cells 0
set slvt 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set slvt_share [expr {100.0 * $slvt / $cells}]
set status [expr {$slvt_share > $::env(SLVT_LIMIT) ? "fail" : "pass"}]
if {$status eq "fail"} {
  incr misses
}
puts $report [format "stage %s cells %d utilization_pct %.1f slvt_cells %d slvt_pct %.1f limit %s %s" \
  $stage $cells [expr {100.0 * $cell_area / $core_area}] $slvt $slvt_share $::env(SLVT_LIMIT) $status]
close $report
puts [exec cat $reports/clock_report.txt]
exit [expr {$misses > 0}]
