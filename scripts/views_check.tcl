set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set platform $::env(PLATFORM_DIR)

# DESIGN
# The model side links a wrapper around the block's timing view. The routed side links the final
# netlist with the corner's parasitics, and the levels side both levels as the project's flat timing
# links them, constraints included.
if {$side eq "levels"} {
  set levels_design_only 1
  source $::env(CHECK_FLAT_TIMING)
  set handle [open $::env(CHECK_ANNOTATION) w]
  puts $handle "instances [llength $instances]"
  puts $handle "unannotated [llength $unannotated]"
  puts $handle "partial [llength $partial]"
  foreach name [lrange [concat $unannotated $partial] 0 4] {
    puts $handle "pin $name"
  }
  close $handle
} elseif {$side eq "model"} {
  # The integration constraints name the kit's buffer as the driver of every input.
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  read_liberty $::env(CHECK_LIB)
  read_verilog $::env(CHECK_WRAPPER)
  link_design $::env(CHECK_TOP)
} else {
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram7_64x256 fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)
  read_spef $::env(CHECK_SPEF)
}

# CONSTRAINTS
if {$side ne "levels"} {
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
}
if {$::env(CHECK_OUT) eq ""} {
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  exit
}

# Every budgeted port gets a delay of 0 against its own clock, which replaces the budget and its
# reference, and the uncertainty goes to 0, so that a port's slack is its arc in the model.
set_clock_uncertainty 0 [all_clocks]
set delays [open $::env(CHECK_DELAYS)]
foreach line [split [read $delays] \n] {
  if {[llength $line] == 3} {
    lassign $line direction clock port
    set_${direction}_delay 0 -clock $clock [get_ports $port]
  }
}
close $delays

# PORT SLACK
# The slack at a port is that of the worst path through it, over every clock and exception.
set out [open $::env(CHECK_OUT) w]
# An unconnected port, or one held by case analysis, reads a slack of 0 with no path, so such a port
# is written only if a path starts or ends there.
proc has_path {port direction delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  if {[catch {sta::find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1} paths]} {
    return 0
  }
  return [llength $paths]
}

foreach port [get_ports *] {
  set direction [get_property $port direction]
  foreach delay {max min} {
    set slack [get_property $port slack_$delay]
    if {$slack eq "INF" || ($slack == 0 && ![has_path $port $direction $delay])} continue
    puts $out "$direction [get_full_name $port] $delay $slack"
  }
}
close $out
