# Scan chain stitching

# Sourced by a placement script after global placement, with the functional
# constraints read. Chains use the scan inputs that drive nothing yet and the
# scan outputs that a tie cell holds.
set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# driver of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# whether a net is held by a tie cell
proc tied_net {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

# free chain ends, by bit
# A free output is tied, directly or through its port buffer, which the chain
# then takes over.
set chain_inputs {}
set chain_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[regexp {^scan_in\[(\d+)\]$} $name -> bit] && [llength [$net getITerms]] == 0} {
    lappend chain_inputs [list $bit $bterm]
  } elseif {[regexp {^scan_out\[(\d+)\]$} $name -> bit]} {
    set driver [net_driver $net]
    if {[tied_net $net]} {
      lappend chain_outputs [list $bit [list $bterm NULL]]
    } elseif {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
              && [tied_net [[[$driver getInst] findITerm A] getNet]]} {
      lappend chain_outputs [list $bit [list $bterm [$driver getInst]]]
    }
  }
}
set chain_inputs [lsort -integer -index 0 $chain_inputs]
set chain_bits [lmap entry $chain_inputs {lindex $entry 0}]
set chain_inputs [lmap entry $chain_inputs {lindex $entry 1}]
set chain_outputs [lmap entry [lsort -integer -index 0 $chain_outputs] {lindex $entry 1}]
set chain_count [llength $chain_inputs]
if {$chain_count == 0 || $chain_count != [llength $chain_outputs]} {
  puts "flow: scan stitch found $chain_count free scan inputs and [llength $chain_outputs] free scan outputs"
  exit 1
}

# clock domain of every register
set domain_of [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    dict set domain_of [[sta::sta_to_db_inst [$pin instance]] getName] [get_name $clock]
  }
}

# scan flops by domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set domain [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "unclocked"}]
  dict lappend domains $domain $inst
}

# order each domain in a serpentine of horizontal bands, north to south
# Domains go in the order of their mean height, so that chains run from the
# PHY side toward the core side and cross each domain boundary once.
set dbu [$block getDbUnitsPerMicron]
set top_edge [[$block getDieArea] yMax]
set band_pitch [expr {round($scan_band * $dbu)}]
set ranked {}
dict for {domain insts} $domains {
  set height_sum 0.0
  set entries {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set height_sum [expr {$height_sum + $y}]
    set band [expr {($top_edge - $y) / $band_pitch}]
    lappend entries [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set entries [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
  lappend ranked [list [expr {-$height_sum / [llength $insts]}] $domain [lmap entry $entries {lindex $entry 2}]]
}
set order {}
foreach entry [lsort -real -index 0 $ranked] {
  lappend order {*}[lindex $entry 2]
}

# domain of a scan flop, and whether it is a synchronizer's first stage
proc scan_domain {inst} {
  global domain_of
  set name [$inst getName]
  expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "unclocked"}
}
proc is_first_stage {name} {
  global synchronizer_first_stages static_first_stages
  foreach pattern $static_first_stages {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  foreach pattern $synchronizer_first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# cut the order into balanced chains
set flop_count [llength $order]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set members [lrange $order $first $last]

  # end no chain on a synchronizer's first stage
  # Its output would then reach a port as well as the second stage.
  set tail [expr {[llength $members] - 1}]
  for {set index $tail} {$index > 0} {incr index -1} {
    set name [[lindex $members $index] getName]
    set first_stage 0
    foreach pattern $synchronizer_first_stages {
      if {[string match $pattern $name]} {
        set first_stage 1
      }
    }
    if {!$first_stage} {
      break
    }
  }
  if {$index != $tail} {
    set moved [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $moved
  }

  # put no synchronizer's first stage ahead of a lockup latch
  # The latch would load its output beside the second stage. The first stage
  # trades places with the nearest earlier flop of its domain. First stages
  # of a static crossing may feed a latch.
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    set inst [lindex $members $index]
    if {![is_first_stage [$inst getName]]
        || [scan_domain $inst] eq [scan_domain [lindex $members [expr {$index + 1}]]]} {
      continue
    }
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      set candidate [lindex $members $other]
      if {[scan_domain $candidate] ne [scan_domain $inst]} {
        set other -1
        break
      }
      if {![is_first_stage [$candidate getName]]} {
        break
      }
    }
    if {$other >= 0} {
      set members [lreplace $members $other $other $inst]
      set members [lreplace $members $index $index $candidate]
      puts "flow: [$inst getName] moved ahead of [$candidate getName], away from a lockup latch"
    }
  }
  lappend chains $members
}

# output net of a flop, made where it has none
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_qn"]
    $iterm connect $net
  }
  return $net
}

# stitch, with a lockup latch where a chain changes clock domain
# The latch opens while the launching clock is low, so the capturing tree
# may run up to half a shift cycle late without a hold race.
set report [open $report_dir/scan_chains.txt w]
set lockup_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set source_net [[lindex $chain_inputs $chain] getNet]
  set previous ""
  set lockups 0
  foreach inst $members {
    set name [$inst getName]
    set domain [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : "unclocked"}]
    if {$previous ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $source_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set source_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $source_net
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $source_net
    set source_net [scan_output_net $inst]
    set previous $inst
    set previous_domain $domain
  }

  # hand the chain's end to its scan output
  # The tie cell goes too where the port was its only load.
  lassign [lindex $chain_outputs $chain] bterm port_buffer
  if {$port_buffer ne "NULL"} {
    set buffer_input [$port_buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $source_net
  } else {
    set tied [$bterm getNet]
    $bterm disconnect
    $bterm connect $source_net
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
      odb::dbNet_destroy $tied
    }
  }
  incr lockup_count $lockups

  set head [[lindex $members 0] getName]
  set tail [[lindex $members end] getName]
  set bit [lindex $chain_bits $chain]
  puts $report "chain $bit length [llength $members] lockups $lockups head $head tail $tail"
  puts "flow: scan chain $bit, [llength $members] flops, $lockups lockup latches, ends at $tail"
}
close $report
puts "flow: stitched $flop_count scan flops into $chain_count chains with $lockup_count lockup latches"
