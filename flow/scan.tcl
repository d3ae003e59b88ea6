# EXCLUDED FLOPS
# Synchronizers and the clock controllers' flops stay plain flops. They are found by instance path from the
# RTL, because the netlist is flat and keeps no module names.
proc unscanned_path_pattern {} {
  set unscanned_modules {rrp_sync rrp_reset_sync rrp_occ rrp_test_clock_mux rrp_clock_mux}
  set parameters {(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\))?}
  foreach file [glob $::env(RTL_DIR)/*.sv] {
    set module [file rootname [file tail $file]]
    set handle [open $file]
    set text [read $handle]
    close $handle
    regsub -all {//[^\n]*} $text {} text
    dict set children $module {}
    foreach {match child instance} [regexp -all -inline "\\m(rrp_\\w+)\\s*$parameters\\s*(\\w+)\\s*\\(" $text] {
      dict lappend children $module [list $child $instance]
    }
  }

  set paths {}
  set pending [list [list $::env(DESIGN) {}]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item module path
    foreach pair [dict get $children $module] {
      lassign $pair child instance
      if {![dict exists $children $child]} continue
      if {$child in $unscanned_modules} {
        lappend paths [concat $path $instance]
      } else {
        lappend pending [list $child [concat $path $instance]]
      }
    }
  }

  set alternatives [lmap path $paths { join $path {[./](?:[^./]+[./])*} }]
  return "(?:^|\[./\])(?:[join $alternatives |])\[./\]"
}

# SWAP
# DFFHQN and SDFH both drive QN with the inverse of the stored data, so the swap keeps the function. A
# flop with a true Q (DFFHQx4) gets SDFHx4 and an inverter on its output.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set unscanned [unscanned_path_pattern]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept 0
  set async 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFFASR* $master_name]} {
      incr async
      continue
    }
    if {![regexp {^DFF([HL])Q(N?)x([1-4])_ASAP7_75t_(R|L|SL)$} $master_name -> edge inverted drive flavor]} continue
    set name [$inst getName]
    if {[regexp $unscanned $name]} {
      incr kept
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm [expr {$inverted eq "N" ? "QN" : "Q"}]] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor] $name]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm D] connect $data_net
    [$flop findITerm SE] connect $scan_enable
    if {$inverted eq "N"} {
      [$flop findITerm QN] connect $output_net
    } else {
      set inverse_net [odb::dbNet_create $block ${name}_qn]
      [$flop findITerm QN] connect $inverse_net
      set inverter [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_$flavor] ${name}_q_inv]
      [$inverter findITerm A] connect $inverse_net
      [$inverter findITerm Y] connect $output_net
    }
    incr swapped
  }
  puts "scan swap: $swapped flops to scan flops, $kept synchronizer and clock controller flops kept, $async asynchronous flops kept"
  return $swapped
}

# STITCH
proc chain_order {flops} {
  # Serpentine over bands 5 um high, so that consecutive flops are neighbours.
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {$y / 5000}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc split_by_x {flops count} {
  set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
  set total [llength $sorted]
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}

proc stitch_scan_chains {chain_count chains_file} {
  set block [ord::get_db_block]

  # Domain of each scan flop, from the functional clocks of the constraints.
  set domains {core core_clk dfi dfi_clk apb apb_clk}
  set domain_of {}
  set members {}
  foreach {domain clock} $domains {
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {![string match SDF* [[$inst getMaster] getName]]} continue
      if {![dict exists $domain_of [$inst getName]]} {
        dict set domain_of [$inst getName] $domain
        dict lappend members $domain $inst
      }
    }
  }
  set total 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr total
      if {![dict exists $domain_of [$inst getName]]} {
        error "scan flop [$inst getName] is in no functional clock domain"
      }
    }
  }

  # Chains per domain by flop count, at least one each, the rest by largest remainder.
  set domain_names [lmap {domain clock} $domains { if {[dict exists $members $domain]} { set domain } else continue }]
  set shares {}
  set remainders {}
  set given 0
  foreach domain $domain_names {
    set exact [expr {double($chain_count) * [llength [dict get $members $domain]] / $total}]
    set chains [expr {max(1, int($exact))}]
    dict set shares $domain $chains
    lappend remainders [list $domain [expr {$exact - int($exact)}]]
    incr given $chains
  }
  foreach item [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $chain_count} break
    dict incr shares [lindex $item 0]
    incr given
  }
  # The one-chain minimum of a small domain is paid for by the domain with the most chains.
  while {$given > $chain_count} {
    set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $shares] 0]
    dict incr shares $largest -1
    incr given -1
  }
  if {$given != $chain_count} {
    error "scan: $given chains for $chain_count ports"
  }

  set out [open $chains_file w]
  puts $out "# chain domain length scan_in scan_out"
  puts $out "# Each stage inverts: SDFH holds the inverse of SI and drives it on QN, which feeds the next SI."
  set chain 0
  foreach domain $domain_names {
    foreach group [split_by_x [dict get $members $domain] [dict get $shares $domain]] {
      set flops [chain_order $group]
      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      set scan_out [$block findBTerm "scan_out\[$chain\]"]
      set net [$scan_in getNet]
      foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
      }

      # The RTL ties the scan outputs low; the tie cell goes once nothing else uses its net.
      set tie_net [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $net
      if {$tie_net ne "NULL" && [$tie_net getBTermCount] == 0} {
        set loads [lsearch -all -inline -not [lmap iterm [$tie_net getITerms] { $iterm isOutputSignal }] 1]
        if {![llength $loads]} {
          foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
          }
          odb::dbNet_destroy $tie_net
        }
      }

      puts $out "chain $chain $domain [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"
      foreach flop $flops {
        puts $out "  [$flop getName]"
      }
      incr chain
    }
  }
  close $out
  puts "scan stitch: [join [lmap domain $domain_names { format {%s %d flops in %d chains} $domain [llength [dict get $members $domain]] [dict get $shares $domain] }] {, }]"
}
