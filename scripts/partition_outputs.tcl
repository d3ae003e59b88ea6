# PARTITION OUTPUTS AT THE TOP'S PORTS
# The worst setup slack from each output pin of every partition instance to any output port of the top,
# in one of two readings: flat, both levels' netlists and parasitics as flat timing reads them, or the
# top against the partitions' timing views of the corner.
set reading $::env(OUTPUTS_READING)
set outputs_file $::env(OUTPUTS_REPORT)
set corner $::env(LEVELS_CORNERS)
file delete -force $outputs_file

if {$reading eq "flat"} {
  set ::levels_design_only 1
  source [file join [file dirname [info script]] flat_timing.tcl]
} elseif {$reading eq "views"} {
  set platform $::env(PLATFORM_DIR)
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram7_64x256 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_liberty $::env(OUTPUTS_VIEWS)/$::env(LEVELS_PARTITION)_$corner.lib
  read_verilog $::env(LEVELS_TOP_NETLIST)
  link_design $::env(LEVELS_TOP)
  read_spef $::env(LEVELS_TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(LEVELS_CONSTRAINTS)/$::env(LEVELS_MODE).sdc
  set_propagated_clock [all_clocks]
} else {
  error "OUTPUTS_READING is '$reading', not flat or views"
}

set rows {}
foreach cell [get_cells -filter "ref_name == $::env(LEVELS_PARTITION)" *] {
  set instance [get_full_name $cell]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set path [lindex [find_timing_paths -through $pin -to [all_outputs] -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} continue
    lappend rows [format "%s\t%s\t%.2f\t%s" $instance [get_name $pin] [expr {1e12 * [$path slack]}] \
      [get_full_name [get_property $path endpoint]]]
  }
}
if {![llength $rows]} {
  error "no partition output reaches a port"
}
set out [open $outputs_file.tmp w]
puts $out [join $rows \n]
close $out
file rename -force $outputs_file.tmp $outputs_file
