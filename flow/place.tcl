source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_stage 2_floorplan
read_constraints
read_repair_budgets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK CONTROLLERS AT THEIR PINS
# Each controller is fenced into a small box on the core edge next to its clock pin, so that its
# two cells start the tree there.
proc fence_at_pin {controller pin_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pin [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set half_width [expr {6 * $dbu}]
  set depth [expr {6 * $dbu}]
  if {[$pin yMin] <= [$core yMin]} {
    set bottom [$core yMin]
  } else {
    set bottom [expr {[$core yMax] - $depth}]
  }
  set region [odb::dbRegion_create $block ${controller}_fence]
  odb::dbBox_create $region [expr {$x - $half_width}] $bottom [expr {$x + $half_width}] [expr {$bottom + $depth}]
  set group [odb::dbGroup_create $region ${controller}_group]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp "^${controller}\[./\]" [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "fence: $count cells of $controller beside $pin_name"
}
# The partitions have no clock controller of their own.
proc has_cells {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${prefix}.*" [$inst getName]]} {
      return 1
    }
  }
  return 0
}
# The core clock's controller goes with the registers into the opening beside its pin.
if {[has_cells u_dfi_occ]} {
  fence_at_pin u_dfi_occ dfi_clk
}

# REGIONS
# The bank write registers are held under their own partition's south edge, and the registers and clock
# controller in the opening's north part, for the first global placement only. Clock and repair buffers
# join no group and would be legalized outside the regions, so these go again before any buffering.
if {[llength $::env(PARTITIONS)]} {
  source [file join [file dirname [info script]] regions.tcl]
  set regions [data_flow_regions]
  write_regions $regions $results/regions.txt
  fill_regions $regions
}

# NORTH STRIP
# The strip above the partitions is kept for the return port's buffers until they are placed.
set strip_blockages {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fake* [$master getName]]} continue
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$core yMax] - [$box yMax] > 0} {
    lappend strip_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [$core yMax]]
  }
}

# SLOT_OK GATES AT THEIR PINS
# Each sch_issN_slot_ok leaves through the AND gate with the synchronized core reset (rrp.sv). Its
# slot_ok input is the partition output with the least time left for the top (section Port budgets of
# the design plan), while its reset input comes from a register with over 100 ps to spare. Global
# placement can pull the gate towards the reset logic in the opening, away from the line between the
# partition pin and the west-edge pin, so the gate is held at the core's edge beside its pin through
# the first global placement and legalized there with the rest. A partition has no such gate.
set slot_ok_gates {}
foreach name [expr {[llength $::env(PARTITIONS)] ? {sch_iss0_slot_ok sch_iss1_slot_ok} : {}}] {
  set bterm [$block findBTerm $name]
  set gate ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match AND* [[$gate getMaster] getName]]} {
    error "$name is not driven by an AND gate of the top"
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [[$gate getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [[$gate getMaster] getHeight]))}]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  lappend slot_ok_gates $gate
  puts [format "slot_ok gate: [$gate getName] ([[$gate getMaster] getName]) of $name held at %.2f %.2f um" \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)
foreach blockage $strip_blockages {
  odb::dbBlockage_destroy $blockage
}
if {[llength $::env(PARTITIONS)]} {
  report_region_density $regions $reports/3_place_regions.txt
  remove_regions $regions
}
foreach gate $slot_ok_gates {
  $gate setPlacementStatus PLACED
}

# SCAN CHAINS
# Chains are cut and ordered from the first global placement, then timing repair sees the new nets.
stitch_scan_chains $::env(SCAN_CHAINS) $results/scan_chains.txt

# PORT BUFFERS
# Every switching port gets a buffer of its own beside its pin. The return outputs' buffers land in the
# north strip between their pin and the partition pin, and repair leaves them and their nets alone: with
# both corners loaded the port budgets count from a mean arrival that mixes them, so hold at FF on these
# outputs read up to 12.6 ps short at global route, where one corner a session reads over 200 ps spare,
# and hold repair swapped 411 of the buffers for delay cells that cost setup at SS.
buffer_ports
set return_nets {}
set return_buffers {}
foreach bterm [$block getBTerms] {
  if {![string match ret_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[[$buffer getMaster] isBlock]} {
      error "return output [$bterm getName] has no port buffer"
    }
    lappend return_nets [$net getName] [[[$buffer findITerm A] getNet] getName]
    lappend return_buffers [$buffer getName]
  }
}
set_dont_touch [get_nets $return_nets]
set_dont_touch [get_cells $return_buffers]
puts "port buffers: [expr {[llength $return_nets] / 2}] return outputs buffered in the north strip"

set kept_buffers [port_buffers]
set_dont_touch [get_cells $kept_buffers]

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
report_timing_summary $reports/3_place_repair_design_timing.txt
# Setup is repaired here as well, since after repair_design alone the lanes and the reorder state missed by
# about a fifth of the period.
repair_timing -setup
unset_dont_touch [get_cells $kept_buffers]
puts "port buffers: [llength $kept_buffers] kept through the placement repair"
detailed_placement
check_placement -verbose
global_connect

# The block has no supply pins yet; the grid is fed at the bump points, so terminals are not required.
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals -error_file $reports/3_place_grid_$net.rpt
}

# REPORTS
estimate_parasitics -placement
report_timing_summary $reports/3_place_timing.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -format end
report_checks -path_delay max -scenes SS
report_checks -path_delay min -scenes FF
report_design_area

# SCAN ENABLE TREE
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_buffers 0
set largest_fanout 0
set pending [list $scan_enable]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr fanout
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr enable_buffers
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
  set largest_fanout [expr {max($largest_fanout, $fanout)}]
}
set scan_report [open $reports/3_place_scan.txt w]
puts $scan_report "scan_en tree: $enable_buffers buffers, largest fanout $largest_fanout"
close $scan_report

write_stage 3_place
