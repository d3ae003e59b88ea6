set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(PARTITIONS)]} {
  foreach partition $::env(PARTITIONS) {
    read_lef $::env(PARTITION_VIEWS)/$partition.lef
  }
}
read_def $::env(PICTURE_DEF)

# The viewer's own drawing shows every routing layer, or with them off, cells too small to see at
# README size, so the shapes are written out and scripts/picture.py draws them.
set block [ord::get_db_block]
set strap_layer [expr {[info exists ::env(PICTURE_STRAP_LAYER)] ? $::env(PICTURE_STRAP_LAYER) : "M9"}]
set out [open $::env(PICTURE_DATA).tmp w]

proc box_row {kind box {name ""}} {
  return [join [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name] \t]
}

# OUTLINE
puts $out "dbu\t[$block getDbUnitsPerMicron]"
puts $out [box_row die [$block getDieArea]]
puts $out [box_row core [$block getCoreArea]]

# INSTANCES
# Fill, tap and decap cells say nothing of the floorplan and are left out.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fake* [$master getName]]} {
    puts $out [box_row macro [$inst getBBox] [$master getName]]
  } elseif {[$master isBlock]} {
    # A hardened partition: its own shapes are drawn inside it, mirrored with it.
    puts $out [box_row partition [$inst getBBox] "[$master getName] [$inst getOrient] [$inst getName]"]
  } elseif {![regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    puts $out [box_row cell [$inst getBBox] [$inst getName]]
  }
}

# PINS
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out [box_row pin $box [$bterm getName]]
    }
  }
}

# KEEP-OUT
foreach blockage [$block getBlockages] {
  puts $out [box_row keepout [$blockage getBBox]]
}

# TOP STRAPS
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq $strap_layer} {
        puts $out [box_row strap $box [$net getName]]
      }
    }
  }
}

puts $out end
close $out
file rename -force $::env(PICTURE_DATA).tmp $::env(PICTURE_DATA)
