source [file join [file dirname [info script]] setup.tcl]
read_stage 2_1_floorplan
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and a mesh on M5 and M6. The M7 straps are the partition's supply pins, where the
# top's M8 straps land, so they run the whole height of the die.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The rails carry each cell's current sideways to the nearest M2 to M5 via stack, and that rail run set
# the drop. The east column's halo takes the core strap next to it, which left the cells on the
# channel's east side 4 um of rail from a stack, and the logic east of the banks draws the most current
# for its area. So an M5 pair goes halfway along the channel's last span before the east column, and
# the pitch halves east of the banks. The rest of the channel keeps 5.4 um for the bank data wires.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set east_left 1e9
set east_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  if {[$box xMin] / double($dbu) - $core_left < $core_width / 2} continue
  set east_left [expr {min($east_left, [$box xMin] / double($dbu) - $core_left)}]
  set east_right [expr {max($east_right, [$box xMax] / double($dbu) - $core_left)}]
}
set pair_width 0.312
set halo $::env(MACRO_ROW_HALO)
for {set span 0} {3.0 + 5.4 * $span + $pair_width < $core_width} {incr span} {
  set offset [expr {3.0 + 5.4 * $span}]
  set channel_span [expr {$offset + $pair_width < $east_left - $halo && $offset + 5.4 > $east_left - $halo}]
  if {$channel_span || $offset > $east_right} {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 1
  }
}
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 0.513
set strap_width $::env(MID_STRAP_WIDTH)
set strap_pitch $::env(MID_STRAP_PITCH)
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# MACRO GRIDS
# Memory supply pins are horizontal M4 straps. Close M5 straps over each memory take every pin up to
# the core grid's M6.
set memory_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memories -macro -cells [lsort -unique $memory_masters] \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
set macro_pitch $::env(MACRO_STRAP_PITCH)
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing [expr {$macro_pitch / 2 - 0.12}] -pitch $macro_pitch -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

write_stage 2_floorplan
