# Functional ECO of a routed layout

# Sourced by a block's ECO script after flow/eco.tcl. The edits come from
# flow/functional_eco.py as calls of the procs below, by instance and net
# name; each one fails the run when its object is missing.

proc eco_fail {message} {
  puts "flow: functional ECO failed: $message"
  exit 1
}

proc eco_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    eco_fail "no net $name"
  }
  return $net
}

proc eco_pin {inst_name pin_name} {
  set iterm [[eco_instance $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $inst_name/$pin_name"
  }
  return $iterm
}

# network edits
proc eco_add_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no master $master_name for $name"
  }
  lappend ::eco_added [odb::dbInst_create [ord::get_db_block] $master $name]
}

# A new flop takes its scan twin, with SI looped to its own QN until it
# joins a chain, as the scan swap does.
proc eco_add_register {name master_name} {
  set twin [scan_twin $master_name]
  eco_add_cell $name [expr {$twin eq "" ? $master_name : $twin}]
  if {$twin ne ""} {
    lappend ::eco_scan_registers $name
  }
}

proc eco_add_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    eco_fail "net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_connect {inst_name pin_name net_name} {
  set iterm [eco_pin $inst_name $pin_name]
  if {[$iterm getNet] ne "NULL"} {
    eco_fail "$inst_name/$pin_name is connected already"
  }
  $iterm connect [eco_net $net_name]
}

proc eco_disconnect {inst_name pin_name} {
  [eco_pin $inst_name $pin_name] disconnect
}

proc eco_remove_cell {name} {
  set inst [eco_instance $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      eco_fail "$name still drives [$net getName]"
    }
  }
  lappend ::eco_removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

proc eco_remove_net {name} {
  set net [eco_net $name]
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    eco_fail "net $name still has pins"
  }
  odb::dbNet_destroy $net
}

# clock pins of new registers, taken once the registers are placed
proc eco_clock_register {name pin candidates} {
  lappend ::eco_clocked [list $name $pin $candidates]
}

# place each new cell at the centroid of the pins it connects to
# Cells whose nets reach only other new cells wait for a later pass.
proc eco_place_new_cells {} {
  set pending $::eco_added
  set placed_names {}
  for {set pass 0} {$pass < 20 && [llength $pending]} {incr pass} {
    set waiting {}
    foreach inst $pending {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [$other_inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
            continue
          }
          lassign [$other_inst getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set sum_x [expr {$sum_x + [$box xCenter]}]
          set sum_y [expr {$sum_y + [$box yCenter]}]
          incr count
        }
      }
      if {$count == 0} {
        lappend waiting $inst
        continue
      }
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      $inst setPlacementStatus PLACED
    }
    set pending $waiting
  }
  if {[llength $pending]} {
    eco_fail "[llength $pending] new cells reach no placed pin, such as [[lindex $pending 0] getName]"
  }
}

# scan output port on a net, or nothing
proc eco_scan_output {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [$bterm getName]
    }
  }
  return ""
}

# load of a flop's output that carries its chain on
# The chain leaves through SI, a lockup latch, buffers, hold buffers and
# inverter pairs in front of either, or a scan output; repair can move a hop
# behind a functional inverter.
proc eco_chain_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      return $iterm
    }
    if {([string match BUF* $master] || [string match HB* $master] || [string match INV* $master]) && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([eco_scan_output $output] ne "" || [eco_chain_load $output] ne "NULL")} {
        return $iterm
      }
    }
  }
  return NULL
}

# clock, scan enable and chain place of each new register
# The register takes the clock leaf net and scan enable net of the nearest
# register on the same clock, and follows it in its chain, so that no new
# branch of the tree is built and every chain still shifts.
proc eco_hook_registers {} {
  set block [ord::get_db_block]
  set ::eco_register_records {}
  foreach entry $::eco_clocked {
    lassign $entry name pin candidates
    set inst [eco_instance $name]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach candidate $candidates {
      set other [$block findInst $candidate]
      if {$other eq "NULL" || [[$other findITerm QN] getNet] eq "NULL"} {
        continue
      }
      if {[eco_chain_load [[$other findITerm QN] getNet]] eq "NULL"} {
        continue
      }
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      eco_fail "no register on the clock of $name with a chain to follow"
    }
    set clock_net [[$best findITerm $pin] getNet]
    [$inst findITerm $pin] connect $clock_net
    lappend ::eco_touched_nets [$clock_net getName]
    set record "register $name [[$inst getMaster] getName] clock [$clock_net getName] from [$best getName]"

    if {[lsearch -exact $::eco_scan_registers $name] >= 0} {
      set enable_net [[$best findITerm SE] getNet]
      [$inst findITerm SE] connect $enable_net
      set chain_net [[$best findITerm QN] getNet]
      set chain_load [eco_chain_load $chain_net]
      set output [[$inst findITerm QN] getNet]
      if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_qn"]
        [$inst findITerm QN] connect $output
      }
      $chain_load disconnect
      $chain_load connect $output
      [$inst findITerm SI] connect $chain_net
      lappend ::eco_touched_nets [$enable_net getName] [$chain_net getName] [$output getName]
      append record ", scan enable [$enable_net getName], in the chain after [$best getName]" \
        " and ahead of [[$chain_load getInst] getName]/[[$chain_load getMTerm] getName]"
    }
    lappend ::eco_register_records $record
    puts "flow: $record"
  }
}

# every scan chain from its scan input, in the scan stitch's report format
proc eco_chain_report {file_name} {
  set inputs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
      lappend inputs [list $bit $bterm]
    }
  }
  set report [open $file_name w]
  foreach entry [lsort -integer -index 0 $inputs] {
    lassign $entry bit bterm
    set net [$bterm getNet]
    set members {}
    set lockups 0
    while {[set end [eco_scan_output $net]] eq ""} {
      set load [eco_chain_load $net]
      if {$load eq "NULL"} {
        eco_fail "scan chain $bit stops at net [$net getName]"
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend members [$inst getName]
        set net [[$inst findITerm QN] getNet]
      } elseif {[string match DLL* $master]} {
        incr lockups
        set net [[$inst findITerm Q] getNet]
      } else {
        set net [[$inst findITerm Y] getNet]
      }
      if {[llength $members] > 100000} {
        eco_fail "scan chain $bit loops"
      }
    }
    puts $report "chain $bit length [llength $members] lockups $lockups head [lindex $members 0] tail [lindex $members end]"
    puts "flow: scan chain $bit, [llength $members] flops, $lockups lockup latches, ends at $end"
  }
  close $report
}

# worst setup and hold slack of each scene
proc eco_scene_slacks {scenes} {
  set slacks {}
  foreach scene $scenes {
    lappend slacks $scene [format %.1f [worst_slack -max -scene $scene]] [format %.1f [worst_slack -min -scene $scene]]
  }
  return $slacks
}

# wire of every net, to count the nets the ECO routed again
proc eco_wire_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
      dict set snapshot [$net getName] [list [$wire getLength] [[$wire getBBox] ll] [[$wire getBBox] ur]]
    }
  }
  return $snapshot
}
