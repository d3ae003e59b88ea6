# HELD TREES
# Every mode holds test_mode at its port and scan_en at the loads of its tree, so the timer treats those
# nets as constants and no repair reads their slew. Sign-off's electrical check reads them all the same.
# These procs find each tree through the buffers and inverters of the layout, lift its case analysis in
# the session, and read the limits the timer then reports.
proc held_tree_pins {port} {
  set nets [get_nets -quiet $port]
  if {![llength $nets]} {
    error "no net $port at the $port port"
  }
  set pins {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net] {
        lappend pins $pin
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} continue
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          lappend pins $out
          lappend next {*}[get_nets -quiet -of_objects $out]
        }
      }
    }
    set nets $next
  }
  return $pins
}

# Lifts the case analysis at the port and at every pin of its tree. Gives the pins.
proc lift_held_tree {port} {
  set pins [held_tree_pins $port]
  # A mode holds either the port or the tree's loads, so most of these hold no case of their own.
  catch {unset_case_analysis [get_ports $port]}
  foreach pin $pins {
    catch {unset_case_analysis $pin}
  }
  return $pins
}

# The pins over a slew or capacitance limit, as {check limit value slack pin}, in the report's own
# units (ps and fF). Every line of the report is read, and one that is not understood stops the session.
proc limit_violators {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set rows {}
  set check ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {$line eq "max slew"} {
      set check max_slew
    } elseif {$line eq "max capacitance"} {
      set check max_capacitance
    } elseif {[regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line] || [regexp {^-+$} $line]} {
      continue
    } elseif {$check ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit value slack]} {
      lappend rows [list $check $limit $value $slack $pin]
    } else {
      error "limit report: unparsed line '$line'"
    }
  }
  return $rows
}
