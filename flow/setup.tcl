set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $::env(THREADS)

# LIBRARIES
set vt_flavors {R RVT L LVT SL SLVT}
set macro_masters {fakeram7_64x256 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach {flavor vt} $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# HARDENED PARTITIONS
# The top reads each partition's abstract, and its timing view of each corner, written in a session of its own.
set partitions [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : ""}]
foreach partition $partitions {
  read_lef $::env(PARTITION_VIEWS)/$partition.lef
}

# CORNERS
# The memories have a single Liberty view, which both corners read.
define_corners SS FF
foreach corner {SS FF} {
  set corner_libs($corner) {}
  foreach {flavor vt} $vt_flavors {
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      lappend corner_libs($corner) $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    lappend corner_libs($corner) $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    lappend corner_libs($corner) $platform/lib/NLDM/$macro.lib
  }
  foreach partition $partitions {
    lappend corner_libs($corner) $::env(PARTITION_VIEWS)/${partition}_$corner.lib
  }
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# CELL CHOICE
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG*_ASAP7_75t_*}

# RC ESTIMATES
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the grid analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# Clock nets are estimated on M5, which has under half the resistance of the platform's mean clock wire.
set_wire_rc -clock -layer M5

# STAGE HELPERS
proc read_stage {name} {
  read_db $::results/$name.odb
  set_routing_layers -signal M2-M7 -clock M4-M7
}

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  write_verilog $::results/$name.v
}

# MODES
# func is read first and keeps the corner scenes SS and FF; a test mode read beside it gets scenes of its own.
# The port budgets count from the mean clock arrival over the registers of every scene loaded, and shift
# clocks every register from scan_clk, so shift and capture are never loaded together.
proc read_constraints {{modes func}} {
  set ::modes $modes
  foreach mode $modes {
    if {$mode ne "func"} {
      set_mode $mode
      foreach corner {SS FF} {
        define_scene ${mode}_$corner -mode $mode -liberty $::corner_libs($corner)
      }
    }
    read_sdc -mode $mode $::env(CONSTRAINTS_DIR)/$mode.sdc
    if {[info exists ::clock_tree_built]} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

# PORT BUFFERS
# The setup repairs remove buffers where a net is faster without them, and sign-off's electrical check
# wants one on every port that meets logic. The placement repair keeps them, and the routed repair puts
# one back on an input that a later repair left without.
proc port_buffers {} {
  set block [ord::get_db_block]
  set buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend buffers [$inst getName]
      }
    }
  }
  return $buffers
}

# REPAIR BUDGETS
# A level may ask its repairs for more time on some ports than its own constraints give, where the
# other level's wires need it. They apply in the modes that time those ports, from placement on.
proc read_repair_budgets {} {
  if {![info exists ::env(ECO_CONSTRAINTS)] || $::env(ECO_CONSTRAINTS) eq ""} {
    return
  }
  foreach mode $::modes {
    if {$mode eq "shift"} continue
    set_mode $mode
    source $::env(ECO_CONSTRAINTS)
  }
  set_mode func
}

proc mode_scenes {mode} {
  if {$mode eq "func"} {
    return {SS FF}
  }
  return [list ${mode}_SS ${mode}_FF]
}

proc report_timing_summary {file} {
  set out [open $file w]
  foreach mode $::modes {
    foreach scene [mode_scenes $mode] delay {max min} check {setup hold} {
      set found [sta::find_scene $scene]
      puts $out [format "%-8s %-10s %s wns_ps %.1f tns_ps %.1f" $mode $scene $check \
        [expr {1e12 * [sta::worst_slack_scene $found $delay]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $found $delay]}]]
    }
  }
  foreach mode $::modes {
    foreach scene [mode_scenes $mode] delay {max min} {
      with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -group_path_count 1 -format end]
      puts $out "\n$mode $scene $delay, worst endpoint per path group$text"
    }
  }
  close $out
  puts [exec cat $file]
}

# HOLD REPAIR
# The kit's delay cells are barred for logic but buy hold with far fewer cells than buffers, so they are
# released for hold repair alone. The DFI inputs need most of them.
proc repair_hold {} {
  unset_dont_use {HB*xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
  set_dont_use {HB*xp67_ASAP7_75t_*}
}

# STAND-IN BUMPS
# VDD and VSS each on a 50 um grid under 16 um pads, VSS offset by half a pitch in both directions. The
# columns of both rails interleave at 25 um, as many as the die holds with VSS on both outer ones, and the
# array is centred on the die. Gives the pad centres of each net as a flat list of x y.
set bump_pitch 50.0
set bump_offset 25.0
set pad_half 8.0
proc bump_sites {die_width die_height} {
  set columns [expr {int(($die_width - 2 * $::pad_half) / $::bump_offset) + 1}]
  if {$columns % 2 == 0} {
    incr columns -1
  }
  set rows [expr {int(($die_height - 2 * $::pad_half - $::bump_offset) / $::bump_pitch) + 1}]
  set first_x [expr {($die_width - ($columns - 1) * $::bump_offset) / 2}]
  set first_y [expr {($die_height - $::bump_offset - ($rows - 1) * $::bump_pitch) / 2}]
  set sites [dict create VDD {} VSS {}]
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {$column % 2 ? "VDD" : "VSS"}]
    set x [expr {$first_x + $column * $::bump_offset}]
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$first_y + $row * $::bump_pitch + ($net eq "VSS" ? $::bump_offset : 0.0)}]
      dict lappend sites $net $x $y
    }
  }
  return $sites
}
