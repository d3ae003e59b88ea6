source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA FROM THE NETLIST
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# DIE AND CORE
# The outline is a multiple of 0.432 um wide (sites and M5 tracks) and of 2.16 um high (rows and M4
# tracks), so that the mirrored copy at the top keeps its pins on the tracks.
lassign $::env(PARTITION_SIZE) die_width die_height
set margin_x $::env(PARTITION_MARGIN_X)
set margin_y $::env(PARTITION_MARGIN_Y)
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

set floorplan_report [open $reports/floorplan.txt w]
puts $floorplan_report [format "cell_area_um2 %.1f" $cell_area]
puts $floorplan_report [format "macro_area_um2 %.1f" $macro_area]
puts $floorplan_report [format "die_um %.3f %.3f" $die_width $die_height]
puts $floorplan_report [format "core_um %.3f %.3f" $core_width $core_height]
puts $floorplan_report [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_memory {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  puts $::floorplan_report [format "macro %s %s %.3f %.3f" [$inst getName] $orient $x $y]
}

proc on_track {value} {
  return [expr {ceil($value / 0.048) * 0.048}]
}

# The banks stand in two columns of two, flush with the north edge. The west column is mirrored so that
# both pin edges face the logic channel between them, which holds the bank address, write and read paths.
# The strip beneath them takes the bank writes and the core front's ports from the south edge, and gives
# their wires room to spread along the edge, which the memories block on M1 to M4.
set bank_width 33.25
set bank_height 46.8
set stack_gap $::env(MACRO_ROW_HALO)
set channel $::env(BANK_CHANNEL_WIDTH)
set bank_top [expr {floor(($core_top - $bank_height) / 0.048) * 0.048}]
set bank_rows [list $bank_top [expr {floor(($bank_top - $bank_height - $stack_gap) / 0.048) * 0.048}]]
set west_column [on_track $core_left]
set east_column [on_track [expr {$west_column + $bank_width + $channel}]]
foreach inst [macros_of fakeram7_64x256] index {0 1 2 3} {
  set column [expr {$index / 2}]
  set x [lindex [list $west_column $east_column] $column]
  set orient [lindex {MY R0} $column]
  place_memory $inst $x [lindex $bank_rows [expr {$index % 2}]] $orient
}

# The command and tag memories stand MEMORY_GAP behind the east column, flush with the north edge, their
# pins facing the inner channel along the inner (east) edge, where the reissue and log ports are.
set memory_x [on_track [expr {$east_column + $bank_width + $::env(MEMORY_GAP)}]]
set command [lindex [macros_of fakeram_256x64] 0]
set tag [lindex [macros_of fakeram7_256x32] 0]
set command_width 16.72
set tag_width 8.36
set memory_height 42.0
set tag_top [expr {floor(($core_top - $memory_height) / 0.048) * 0.048}]
# The tag memory's pin edge is rounded down to the track, never past the command memory's.
set tag_x [expr {floor(($memory_x + $command_width - $tag_width) / 0.048) * 0.048}]
place_memory $tag $tag_x $tag_top MY
place_memory $command $memory_x [expr {floor(($tag_top - $memory_height - $stack_gap) / 0.048) * 0.048}] MY
set inner_channel [expr {$core_right - $memory_x - $command_width}]
set bottom_strip [expr {[lindex $bank_rows 1] - $core_bottom}]
puts $floorplan_report [format "bank_channel_um %.3f inner_channel_um %.3f bottom_strip_um %.3f" \
  [expr {$east_column - $west_column - $bank_width}] $inner_channel $bottom_strip]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
set halo $::env(MACRO_ROW_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# Each group goes on the edge that faces the top-level unit it serves, in that unit's bit order: bank
# writes and the core front's ports on the south edge (the core front's on the outer side), the return
# data, tag and status on the north edge over the memories, where the top's return pins meet them, and the clock, return
# handshake, reset, reissue, log and scan ports on the inner edge, with the clock pin nearest the top's
# clock controller in the north.
proc ports_matching {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[ports_matching $pattern]
  }
  return $names
}

set corner_gap 2.0
set core_front_ports [ports_in_order {acc_valid acc_kind* acc_slot* acc_gen acc_cmd* alloc_base* slot_ok slot_gen*}]
set return_ports [ports_in_order {half_status* half_tag* half_data*}]
set inner_ports [ports_in_order {ret_ready half_valid rst_n rq_valid rq_ready rq_cmd* log_enable log_rd_valid log_rd_index* \
  log_rd_done log_rd_data* log_count* events* scan_en scan_in* scan_out*}]

# Each group is spread evenly along its stretch of edge in bit order, one pin to a track at most, so that
# no stretch of the edge carries more wires than its tracks take.
proc spread_pins {names side from to} {
  set tech [ord::get_db_tech]
  set die [$::block getDieArea]
  set width [expr {[$die xMax] / double($::dbu)}]
  set height [expr {[$die yMax] / double($::dbu)}]
  # M4 and M5 tracks both start 0.012 um from the origin.
  set offset 0.012
  set layer_name [expr {$side in {top bottom} ? $::env(IO_LAYER_VERTICAL) : $::env(IO_LAYER_HORIZONTAL)}]
  set layer [$tech findLayer $layer_name]
  set pitch [expr {[$layer getPitch] / double($::dbu)}]
  set pin_width [expr {[$layer getWidth] / double($::dbu)}]
  set depth 0.2
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  if {$step < $pitch} {
    error "pins: [llength $names] pins do not fit between $from and $to um on $layer_name"
  }
  set previous -1
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    incr index
    set track [expr {round(($along - $offset) / $pitch)}]
    if {$track <= $previous} {
      set track [expr {$previous + 1}]
    }
    set previous $track
    set along [expr {$offset + $track * $pitch}]
    switch $side {
      bottom { set location [list $along [expr {$depth / 2}]] }
      top { set location [list $along [expr {$height - $depth / 2}]] }
      right { set location [list [expr {$width - $depth / 2}] $along] }
    }
    set size [expr {$side in {top bottom} ? [list $pin_width $depth] : [list $depth $pin_width]}]
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
  }
  puts [format "pins: %d on the %s edge from %.1f to %.1f um" $count $side $from $to]
}

# The bank data pins are centred under the channel that every bank's pins face, so that their wires run
# straight up into it, and the slot and status bits of the bank writes follow them to the east. Spread
# wider, the wires crowd M4 and M6 in the strip under the east column, where the router left shorts.
set channel_centre [expr {$west_column + $bank_width + $channel / 2}]
set data_centre [expr {$channel_centre + $::env(BANK_DATA_PIN_OFFSET)}]
set data_start [expr {$data_centre - $::env(BANK_DATA_PIN_SPAN) / 2.0}]
set data_end [expr {$data_centre + $::env(BANK_DATA_PIN_SPAN) / 2.0}]
spread_pins $core_front_ports bottom $corner_gap $data_start
spread_pins [ports_in_order wb_data*] bottom $data_start $data_end
spread_pins [ports_in_order {wb_valid* wb_slot* wb_meta* wb_corrected* wb_uncorrectable*}] bottom $data_end \
  [expr {$die_width - $corner_gap}]
spread_pins $return_ports top $corner_gap [expr {$die_width - $corner_gap}]
spread_pins clk right [expr {$die_height - 6}] [expr {$die_height - 5}]
spread_pins $inner_ports right [expr {$die_height / 3}] [expr {$die_height - 10}]

# SCAN FLOPS
swap_scan_flops

close $floorplan_report
write_stage 2_1_floorplan
