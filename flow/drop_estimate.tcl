# Static drop estimate of one rail with the layout tool's grid analysis, used to rank grid changes
# between sign-off runs. Inputs come from scripts/drop_inputs.py in DROP_DIR.
# LAYOUT
# A flow stage's DEF, with the kit's and the partitions' abstracts, stands in for sign-off's database
# before any sign-off run exists.
if {[info exists ::env(DROP_DEF)]} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro {fakeram7_64x256 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
  }
  foreach lef [expr {[info exists ::env(DROP_LEFS)] ? $::env(DROP_LEFS) : ""}] {
    read_lef $lef
  }
  read_def $::env(DROP_DEF)
} else {
  read_db $::env(DROP_ODB)
}
set block [ord::get_db_block]

# CELL PLACEMENT
# A floorplan has no cells in place, and the analysis draws a cell's current only where it sits on the
# rails, so DROP_PLACE_DENSITY places the cells plainly, without timing, and DROP_PLACED_DEF keeps the
# result for the other rail's session.
if {[info exists ::env(DROP_PLACE_DENSITY)]} {
  global_placement -skip_io -density $::env(DROP_PLACE_DENSITY)
  detailed_placement
  if {[info exists ::env(DROP_PLACED_DEF)]} {
    write_def $::env(DROP_PLACED_DEF)
  }
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net_name $::env(DROP_NET)
set tag [expr {[info exists ::env(DROP_TAG)] ? $::env(DROP_TAG) : $net_name}]
set zero [expr {[info exists ::env(DROP_ZERO)] ? $::env(DROP_ZERO) : ""}]
set idle [expr {[info exists ::env(DROP_IDLE)] ? $::env(DROP_IDLE) : ""}]

# LAYER RESISTANCE
# Sheet and via resistances as sign-off's drop run sets them. A layer named in DROP_ZERO is made
# nearly ideal, so the fall in drop against the full run is that layer's share.
foreach {layer ohms} {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
                      V9 6.3 Pad 0.401} {
  if {$layer in $zero} {
    set ohms 1e-5
  }
  [$tech findLayer $layer] setResistance $ohms
}

# GRID CHANGES
proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

proc top_vias {net} {
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "M8"} {
        lappend vias $box
      }
    }
  }
  return $vias
}

# Under a pad, the other net's M9 straps are cut 1 um clear of the pad and the pad's net takes their
# tracks, with vias to its own M8 straps. A cut strap keeps only the pieces that still reach its M8.
proc land_pad {net other center_x center_y half} {
  set dbu [[$net getBlock] getDbUnitsPerMicron]
  set gap [expr {round(1.0 * $dbu)}]
  set x0 [expr {round(($center_x - $half) * $dbu)}]
  set x1 [expr {round(($center_x + $half) * $dbu)}]
  set y0 [expr {round(($center_y - $half) * $dbu)}]
  set y1 [expr {round(($center_y + $half) * $dbu)}]
  set cut_y0 [expr {$y0 - $gap}]
  set cut_y1 [expr {$y1 + $gap}]
  set template [lindex [top_vias $net] 0]
  set via [$template getBlockVia]
  if {$via eq "NULL"} {
    set via [$template getTechVia]
  }
  set swire [$template getSWire]
  set own_m8 [strap_boxes $net M8]
  set other_vias [top_vias $other]
  foreach box [strap_boxes $other M9] {
    set mid [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$mid < $x0 || $mid > $x1} continue
    if {[$box yMax] <= $cut_y0 || [$box yMin] >= $cut_y1} continue
    set other_swire [$box getSWire]
    set layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
    set below 0
    set above 0
    foreach strap_via $other_vias {
      lassign [$strap_via getViaXY] vx vy
      if {$vx < $bx0 || $vx > $bx1 || $vy < $by0 || $vy > $by1} continue
      if {$vy > $cut_y0 - $gap && $vy < $cut_y1 + $gap} {
        odb::dbSBox_destroy $strap_via
      } elseif {$vy <= $cut_y0 - $gap} {
        incr below
      } else {
        incr above
      }
    }
    odb::dbSBox_destroy $box
    if {$below > 0} {
      odb::dbSBox_create $other_swire $layer $bx0 $by0 $bx1 $cut_y0 STRIPE
    }
    if {$above > 0} {
      odb::dbSBox_create $other_swire $layer $bx0 $cut_y1 $bx1 $by1 STRIPE
    }
    set segment_y0 [expr {max($by0, $y0)}]
    set segment_y1 [expr {min($by1, $y1)}]
    odb::dbSBox_create $swire $layer $bx0 $segment_y0 $bx1 $segment_y1 STRIPE
    foreach m8 $own_m8 {
      if {[$m8 yMin] < $segment_y0 || [$m8 yMax] > $segment_y1} continue
      if {[$m8 xMin] > $mid || [$m8 xMax] < $mid} continue
      odb::dbSBox_create $swire $via $mid [expr {([$m8 yMin] + [$m8 yMax]) / 2}] STRIPE
    }
  }
}

# DROP_LANDING = "x y net ..." lands the pads centred there (16 um). Each pad of the analysed net
# then feeds every strap of its net under it, at three points 6 um apart, as the flow's list does.
if {[info exists ::env(DROP_LANDING)]} {
  foreach {x y pad_net} $::env(DROP_LANDING) {
    set other [expr {$pad_net eq "VDD" ? "VSS" : "VDD"}]
    land_pad [$block findNet $pad_net] [$block findNet $other] $x $y 8.0
  }
  set ::env(DROP_SOURCES) $::env(DROP_DIR)/$tag.vsrc
  set feeds [open $::env(DROP_SOURCES) w]
  set volts [expr {$net_name eq "VDD" ? 0.7 : 0.0}]
  foreach {x y pad_net} $::env(DROP_LANDING) {
    if {$pad_net ne $net_name} continue
    foreach box [strap_boxes [$block findNet $net_name] M9] {
      set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {abs($strap_x - $x) > 8.0} continue
      foreach dy {-6.0 0.0 6.0} {
        set feed_y [expr {$y + $dy}]
        if {$feed_y * $dbu >= [$box yMin] && $feed_y * $dbu <= [$box yMax]} {
          puts $feeds "$strap_x, $feed_y, 2.0, $volts"
        }
      }
    }
  }
  close $feeds
}

# DROP_STRAPS = "x_limit y_limit vss_width vdd_width" redraws the M9 straps west of x_limit and the
# M8 straps south of y_limit about their centres. Widths over 2 um break the kit's M8 and M9 rules,
# so this bounds what a new share of the top tracks between the rails could give.
if {[info exists ::env(DROP_STRAPS)]} {
  lassign $::env(DROP_STRAPS) x_limit y_limit vss_width vdd_width
  foreach {strap_net width} [list VSS $vss_width VDD $vdd_width] {
    set half [expr {round($width * $dbu / 2.0)}]
    foreach box [concat [strap_boxes [$block findNet $strap_net] M9] [strap_boxes [$block findNet $strap_net] M8]] {
      set swire [$box getSWire]
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      if {[$layer getName] eq "M9" && [expr {($x0 + $x1) / 2}] < $x_limit * $dbu} {
        set mid [expr {($x0 + $x1) / 2}]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer [expr {$mid - $half}] $y0 [expr {$mid + $half}] $y1 STRIPE
      } elseif {[$layer getName] eq "M8" && [expr {($y0 + $y1) / 2}] < $y_limit * $dbu} {
        set mid [expr {($y0 + $y1) / 2}]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer $x0 [expr {$mid - $half}] $x1 [expr {$mid + $half}] STRIPE
      }
    }
  }
}

# INSTANCE POWER
# Sign-off's per-instance power with the macro adders, where DROP_DIR holds power.tsv. DROP_MASTER_MW
# ("master mW ...") gives every instance of a master its power, and DROP_CELL_MW spreads a total over
# the standard cells left without one, by cell area. An instance named in DROP_IDLE draws nothing.
set watts [dict create]
if {[file exists $::env(DROP_DIR)/power.tsv]} {
  set powers [open $::env(DROP_DIR)/power.tsv]
  while {[gets $powers line] >= 0} {
    lassign [split $line \t] name power
    dict set watts $name $power
  }
  close $powers
}
set master_mw [expr {[info exists ::env(DROP_MASTER_MW)] ? $::env(DROP_MASTER_MW) : ""}]
set cell_mw [expr {[info exists ::env(DROP_CELL_MW)] ? $::env(DROP_CELL_MW) : 0.0}]
set spread {}
set spread_area 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  if {[dict exists $master_mw [$master getName]]} {
    dict set watts $name [expr {[dict get $master_mw [$master getName]] / 1000.0}]
  } elseif {![dict exists $watts $name] && $cell_mw > 0 && [$master getType] eq "CORE"} {
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend spread $name $area
    set spread_area [expr {$spread_area + $area}]
  }
}
foreach {name area} $spread {
  dict set watts $name [expr {$cell_mw / 1000.0 * $area / $spread_area}]
}
puts [format "cells with spread power: %d, %.1f mW" [expr {[llength $spread] / 2}] $cell_mw]
set count 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} continue
  set power [expr {$name in $idle ? 0.0 : [dict get $watts $name]}]
  psm::set_inst_power $inst [sta::cmd_scene] $power
  set total [expr {$total + $power}]
  incr count
}
puts [format "instances with power: %d, %.1f mW" $count [expr {1000 * $total}]]
if {$count == 0} {
  error "no instance power in $::env(DROP_DIR)"
}

# FEED POINTS FROM THE GRID SCRIPT
# DROP_SOURCES_TOML names the flow's power_sources.toml, whose points of the analysed net become the
# feed list when sign-off's own list does not exist yet.
if {[info exists ::env(DROP_SOURCES_TOML)]} {
  set points [open $::env(DROP_SOURCES_TOML)]
  set text [read $points]
  close $points
  if {![regexp "sources\\.$net_name = \\\[(\[^=\]*)\\\]" $text -> listed]} {
    error "no sources of $net_name in $::env(DROP_SOURCES_TOML)"
  }
  set ::env(DROP_SOURCES) $::env(DROP_DIR)/$tag.vsrc
  set feeds [open $::env(DROP_SOURCES) w]
  set volts [expr {$net_name eq "VDD" ? 0.7 : 0.0}]
  set found 0
  foreach {match layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $listed] {
    puts $feeds "$x, $y, 2.0, $volts"
    incr found
  }
  close $feeds
  puts "feed points of $net_name: $found"
  if {$found == 0} {
    error "no feed point of $net_name in $::env(DROP_SOURCES_TOML)"
  }
}

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set sources [expr {[info exists ::env(DROP_SOURCES)] ? $::env(DROP_SOURCES) : "$::env(DROP_DIR)/$net_name.vsrc"}]
analyze_power_grid -net $net_name -vsrc $sources -voltage_file $::env(DROP_DIR)/$tag.voltage.csv

# WORST PLACES
# The worst node of any instance, and of the standard cells alone, which are the top's own.
set map [open $::env(DROP_DIR)/$tag.voltage.csv]
gets $map
set worst [dict create]
while {[gets $map line] >= 0} {
  lassign [split $line ,] name terminal layer x y volts
  set inst [$block findInst $name]
  set group [expr {$inst ne "NULL" && [[$inst getMaster] getType] eq "CORE" ? "cells" : "all"}]
  set drop [expr {$net_name eq "VDD" ? 0.7 - $volts : $volts}]
  foreach key [lsort -unique [list all $group]] {
    if {![dict exists $worst $key] || $drop > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $drop $name $x $y]
    }
  }
}
close $map
dict for {key found} $worst {
  lassign $found drop name x y
  puts [format "worst %s %s: %.2f mV, %.3f%% at %s (%s, %s)" $net_name $key [expr {1000 * $drop}] \
    [expr {100 * $drop / 0.7}] $name $x $y]
}
