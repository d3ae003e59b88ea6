source [file join [file dirname [info script]] setup.tcl]
read_stage 3_place
read_constraints
set block [ord::get_db_block]

# PARTITION CLOCK PINS OFF THE TREE
# Each partition builds its own tree from its clock pin, so the tree builder must not balance the pin as a
# sink. The pin leaves the net here and rejoins the root net after the tree is built, since it stands beside
# the controller and the partition's own insertion brings its registers in line with the top's.
set partition_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fake* [$master getName]]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lappend partition_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "partition clock: [llength $partition_clocks] pins taken off the tree"

# MEMORY CLOCK PINS OFF THE TREE
# The tree builder gives macros a tree of their own that arrives well before the registers. Their clock
# pins leave the net before the tree is built and join the leaf net of the nearest register after it.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^(clk|wclk|rclk)$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set registers {}
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getName] eq "CLK" && [string match *DF* [[[$sink getInst] getMaster] getName]]} {
        lappend registers [$sink getInst]
      }
    }
    if {![llength $registers]} {
      puts "memory clock: [$inst getName]/[[$iterm getMTerm] getName] stays on [$net getName], which drives no register"
      continue
    }
    lappend memory_clocks [list $iterm $registers]
    $iterm disconnect
  }
}
puts "memory clock: [llength $memory_clocks] pins taken off the tree"

# CLOCK TREES
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW)

# MEMORY CLOCK PINS ON THE REGISTER TREE
foreach item $memory_clocks {
  lassign $item iterm registers
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  set best 0
  foreach register $registers {
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $register
      set best $distance
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  $iterm connect $leaf
}

# PARTITION CLOCK PINS ON THE TREE
# Each partition's registers are clocked its own mean insertion after its pin (from its views), so the pin
# joins the tree net nearest it whose slow-corner arrival is the top's mean register arrival less that
# insertion. The route to the pin is then a plain wire, with no delay cell.
proc pin_late_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return ""
  }
  return $late
}

proc tree_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $found
}

# The mean comes from sign-off's helper, which measures only once the constraints are read as after the tree.
if {[llength $partition_clocks]} {
  set ::clock_tree_built 1
  read_constraints func
  estimate_parasitics -placement
  set top_mean [mean_clock_arrival core_clk SS]
  set dbu [$block getDbUnitsPerMicron]
  if {$top_mean <= 0} {
    error "partition clock: no mean arrival of core_clk at SS"
  }
}
foreach item $partition_clocks {
  lassign $item iterm root
  set master [[$iterm getInst] getMaster]
  set handle [open $::env(PARTITION_VIEWS)/[$master getName]_SS.arrival]
  set inside [string trim [read $handle]]
  close $handle
  set target [expr {$top_mean - $inside}]
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_cost 0
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set late [pin_late_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] SS]
    if {$late eq ""} continue
    # A micron of route is worth about a picosecond of arrival here.
    set cost [expr {abs($late - $target) + $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_late $late
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $root
    set best_late 0
    set best_distance 0
  }
  $iterm connect $best
  puts [format "partition clock: %s on %s, arrival %.1f ps against %.1f (top mean %.1f, inside %.1f), driver %.1f um away" \
    [[$iterm getInst] getName] [$best getName] $best_late $target $top_mean $inside $best_distance]
}

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

write_stage 4_1_cts
