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

# CORNERS
# The memories have a single Liberty view, which both corners read.
define_corners SS FF
foreach corner {SS FF} {
  foreach {flavor vt} $vt_flavors {
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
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
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
}

proc report_timing_summary {file} {
  set out [open $file w]
  foreach {corner delay check} {SS max setup FF min hold} {
    set scene [sta::find_scene $corner]
    puts $out [format "%s %s wns_ps %.1f tns_ps %.1f" $corner $check \
      [expr {1e12 * [sta::worst_slack_scene $scene $delay]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $delay]}]]
  }
  foreach {corner delay} {SS max FF min} {
    with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format end]
    puts $out "\n$corner $delay, worst endpoint per path group$text"
  }
  close $out
  puts [exec cat $file]
}
