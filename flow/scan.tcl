# EXCLUDED FLOPS
# Synchronizers and the clock controllers' flops stay plain flops. They are found by instance path from the
# RTL, because the netlist is flat and keeps no module names.
proc unscanned_path_pattern {} {
  set unscanned_modules {rrp_sync rrp_sync_word rrp_reset_sync rrp_occ rrp_test_clock_mux rrp_clock_mux}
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

# STITCH ORDER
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

# PARTITION CHAINS
# A partition's chains come from its hand-off copy (views/scan_chains.txt), which lists them as routed.
proc read_chain_file {path} {
  set chains {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain (\d+) (\w+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]} $line -> index domain length in out]} {
      set current $index
      dict set chains $index [dict create domain $domain length $length in $in out $out flops {}]
    } elseif {[regexp {^  (\S+)$} $line -> name] && [info exists current]} {
      dict with chains $current { lappend flops $name }
    } elseif {[string trim $line] ne "" && ![regexp {^(#|mode )} $line]} {
      error "scan: $path holds a line this flow does not read: $line"
    }
  }
  close $handle
  dict for {index chain} $chains {
    if {[llength [dict get $chain flops]] != [dict get $chain length]} {
      error "scan: chain $index of $path lists [llength [dict get $chain flops]] flops for [dict get $chain length]"
    }
  }
  return $chains
}

# The port behind a net or ahead of it, through the buffers and inverters that timing-driven global
# placement may already have put there, with the count of inverters passed.
proc scan_port_behind {net} {
  set inversions 0
  for {set step 0} {$step < 50 && $net ne "NULL"} {incr step} {
    if {[$net getBTermCount]} {
      return [list [lmap bterm [$net getBTerms] { $bterm getName }] $inversions]
    }
    set drivers [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : 0} }] 0]
    if {[llength $drivers] != 1} break
    set inst [[lindex $drivers 0] getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] kind]} break
    incr inversions [expr {$kind in {INV CKINV}}]
    set net [[$inst findITerm A] getNet]
  }
  return [list {} $inversions]
}

proc scan_port_ahead {net} {
  set inversions 0
  for {set step 0} {$step < 50 && $net ne "NULL"} {incr step} {
    if {[$net getBTermCount]} {
      return [list [lmap bterm [$net getBTerms] { $bterm getName }] $inversions]
    }
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : 0} }] 0]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] kind]} break
    incr inversions [expr {$kind in {INV CKINV}}]
    set net [[$inst findITerm Y] getNet]
  }
  return [list {} $inversions]
}

# Each partition scan input fed from a top scan_in port starts a chain through that partition. The top
# keeps the port pairing of its RTL.
proc partition_scan_links {} {
  set block [ord::get_db_block]
  set partitions [expr {[info exists ::env(PARTITIONS)] ? $::env(PARTITIONS) : ""}]
  if {![llength $partitions]} {
    return {}
  }
  if {[llength $partitions] > 1} {
    error "scan: one views folder holds the chains of one partition, not of $partitions"
  }
  set chains [read_chain_file [file join $::env(PARTITION_VIEWS) scan_chains.txt]]

  set links {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} continue
    foreach iterm [$inst getITerms] {
      if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> inner]} continue
      set name "[$inst getName]/scan_in\[$inner\]"
      lassign [scan_port_behind [$iterm getNet]] ports inversions
      if {[llength $ports] != 1 || ![regexp {^scan_in\[(\d+)\]$} [lindex $ports 0] -> port] || $inversions % 2} {
        error "scan: $name is fed from [list $ports] through $inversions inverters, not from one scan_in port"
      }
      lassign [scan_port_ahead [[$inst findITerm "scan_out\[$inner\]"] getNet]] out_ports inversions
      if {$out_ports ne [list "scan_out\[$port\]"] || $inversions % 2} {
        error "scan: [$inst getName]/scan_out\[$inner\] reaches [list $out_ports] through $inversions inverters, not scan_out\[$port\]"
      }
      set chain {}
      dict for {index candidate} $chains {
        if {[dict get $candidate in] == $inner} {
          set chain $candidate
        }
      }
      if {$chain eq {}} {
        error "scan: no chain of the partition starts at scan_in\[$inner\]"
      }
      if {[dict get $chain out] != $inner} {
        error "scan: the partition chain from scan_in\[$inner\] ends at scan_out\[[dict get $chain out]\]"
      }
      set box [$iterm getBBox]
      dict set links $port [dict create inst $inst iterm $iterm inner $inner \
        domain [dict get $chain domain] flops [dict get $chain flops] \
        x [expr {([$box xMin] + [$box xMax]) / 2}] y [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $links
}

proc distance {flop x y} {
  lassign [$flop getLocation] flop_x flop_y
  return [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
}

# The count flops nearest a point and the flops left over.
proc nearest_flops {flops x y count} {
  set keyed [lmap flop $flops { list [distance $flop $x $y] $flop }]
  set sorted [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  return [list [lrange $sorted 0 [expr {$count - 1}]] [lrange $sorted $count end]]
}

# STITCH
proc stitch_scan_chains {chain_count chains_file} {
  set block [ord::get_db_block]
  set ports [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] { $bterm getName }] {^scan_in\[\d+\]$}]]
  if {$ports != $chain_count} {
    error "scan: $chain_count chains asked for $ports scan_in ports; every port carries one chain, through a partition or not"
  }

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
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]]} {
      error "scan: scan flop [$inst getName] is in no functional clock domain"
    }
  }

  # Flops per domain, the partition chains that the top extends included.
  set links [partition_scan_links]
  set totals {}
  set through {}
  foreach {domain clock} $domains {
    if {[dict exists $members $domain]} {
      dict set totals $domain [llength [dict get $members $domain]]
      dict set through $domain {}
    }
  }
  dict for {port link} $links {
    set domain [dict get $link domain]
    if {![dict exists $totals $domain]} {
      error "scan: partition chain on scan_in\[$port\] is in domain $domain, which has no flops at the top"
    }
    dict incr totals $domain [llength [dict get $link flops]]
    dict lappend through $domain $port
  }
  set total [tcl::mathop::+ {*}[dict values $totals]]

  # Chains per domain by flop count, at least one each, the rest by largest remainder.
  set domain_names [dict keys $totals]
  set shares {}
  set remainders {}
  set given 0
  foreach domain $domain_names {
    set exact [expr {double($chain_count) * [dict get $totals $domain] / $total}]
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

  # Own chains take the ports that lead to no partition, in domain order.
  set free_ports {}
  for {set port 0} {$port < $chain_count} {incr port} {
    if {![dict exists $links $port]} {
      lappend free_ports $port
    }
  }

  # Each chain through a partition starts with a segment of top flops nearest the partition's scan
  # input, sized so that every chain of the domain has the same length.
  set plan {}
  foreach domain $domain_names {
    set own_count [expr {[dict get $shares $domain] - [llength [dict get $through $domain]]}]
    if {$own_count < 1} {
      error "scan: $domain gets [dict get $shares $domain] chains, too few for its own flops beside [llength [dict get $through $domain]] partition chains"
    }
    set target [expr {[dict get $totals $domain] / [dict get $shares $domain]}]
    set pool [dict get $members $domain]
    foreach port [dict get $through $domain] {
      set link [dict get $links $port]
      set size [expr {max(0, $target - [llength [dict get $link flops]])}]
      set x [dict get $link x]
      set y [dict get $link y]
      lassign [nearest_flops $pool $x $y $size] segment pool
      set segment [chain_order $segment]
      if {[llength $segment] && [distance [lindex $segment 0] $x $y] < [distance [lindex $segment end] $x $y]} {
        set segment [lreverse $segment]
      }
      dict set plan $port [dict create domain $domain flops $segment link $link]
    }
    foreach group [split_by_x $pool $own_count] {
      set free_ports [lassign $free_ports port]
      dict set plan $port [dict create domain $domain flops [chain_order $group]]
    }
  }

  set out [open $chains_file w]
  puts $out "# chain domain length scan_in scan_out"
  puts $out "# Each stage inverts: SDFH holds the inverse of SI and drives it on QN, which feeds the next SI."
  if {[dict size $links]} {
    puts $out "# A partition's flops are named INSTANCE/FLOP and follow the top's segment of the chain."
  }
  set lengths {}
  foreach port [lsort -integer [dict keys $plan]] {
    set flops [dict get $plan $port flops]
    set through_partition [dict exists $plan $port link]
    if {$through_partition} {
      # The segment goes in at the partition's scan input, after any buffer from the port.
      set link [dict get $plan $port link]
      set iterm [dict get $link iterm]
      set net [$iterm getNet]
      $iterm disconnect
    } else {
      set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    }
    foreach flop $flops {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }
    set names [lmap flop $flops { $flop getName }]

    if {$through_partition} {
      $iterm connect $net
      set instance [[dict get $link inst] getName]
      lappend names {*}[lmap name [dict get $link flops] { string cat $instance / $name }]
      set detail "partition=$instance:[dict get $link inner]"
    } else {
      # The RTL ties the scan outputs low; the tie cell goes once nothing else uses its net.
      set scan_out [$block findBTerm "scan_out\[$port\]"]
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
      set detail ""
    }

    set domain [dict get $plan $port domain]
    puts $out [string trimright "chain $port $domain [llength $names] scan_in\[$port\] scan_out\[$port\] $detail"]
    foreach name $names {
      puts $out "  $name"
    }
    dict lappend lengths $domain [llength $names]
  }
  close $out
  puts "scan stitch: [join [lmap domain $domain_names {
    set values [dict get $lengths $domain]
    format {%s %d chains of %d to %d flops, %d through partitions} $domain [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength [dict get $through $domain]]
  }] {; }]"
}
