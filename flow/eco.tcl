# ECO of a routed layout

# input ports whose net reaches a cell other than a buffer or delay cell
# Repair can move a port's loads off its buffer, and a partition pin or a
# gate on a port net then fails sign-off's port buffer check.
proc eco_unbuffered_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ![string match BUF* $master] && ![string match HB* $master]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $loads]} {
      lappend found [list [$bterm getName] $loads]
    }
  }
  return $found
}

# scan input loads that get a delay cell, by port, when eco_scan_hold_cell is set
# A scan input's hold budget counts from the routed tree's mean scan_clk
# arrival, which the flow only estimates before extraction.
proc eco_scan_inputs {} {
  if {![info exists ::eco_scan_hold_cell]} {
    return {}
  }
  set every [expr {[info exists ::eco_scan_hold_every_input] && $::eco_scan_hold_every_input}]
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }

    # delay the port's own loads where no port buffer follows it
    # Hold repair can put a delay cell between the port and its buffer.
    set port_loads {}
    set buffered 0
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend port_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {$every && !$buffered && [llength $port_loads]} {
      lappend found [list [$bterm getName] $port_loads]
      continue
    }

    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      # A load that is a delay cell already counts as delayed, unless
      # eco_scan_hold_every_input is set.
      set loads {}
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal] && ($every || ![string match HB* [[[$load getInst] getMaster] getName]])} {
          lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
      }
      if {[llength $loads]} {
        lappend found [list [$bterm getName] $loads]
      }
    }
  }
  return $found
}

# violations left on a routed and extracted layout, in every scene
proc eco_violations {} {
  dict create \
    setup [with_functional_scan_en {expr {[worst_slack -max] < 0.0}}] \
    hold [expr {[worst_slack -min] < 0.0}] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count] \
    port_buffers [llength [eco_unbuffered_ports]]
}

# placement and master of every instance, to see what a repair touched
proc eco_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}

# repair what the routed layout still misses, and route the touched nets again
# The nets of new, resized or moved cells lose their wires, so that the
# incremental global route and the detailed router take them afresh.
proc eco_repair {name setup_margin hold_margin hold_cells} {
  global report_dir platform_dir
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set before [eco_violations]
  set setup_before [with_functional_scan_en {worst_slack -max}]
  set hold_before [worst_slack -min]
  set summary [open $report_dir/$name.txt w]
  puts $summary "before $before worst_setup $setup_before worst_hold $hold_before"
  puts "flow: $name before: $before, worst setup $setup_before, worst hold $hold_before"

  # nothing to do
  set scan_inputs [eco_scan_inputs]
  if {![tcl::mathop::+ {*}[dict values $before]] && ![llength $scan_inputs]} {
    puts $summary "changed 0 cells, no violation left after routing"
    close $summary
    puts "flow: $name changed nothing, no violation left after routing"
    return 0
  }

  # buffer the port nets again
  set snapshot [eco_snapshot]
  foreach port [eco_unbuffered_ports] {
    lassign $port port_name loads
    insert_buffer -buffer_cell $::eco_port_buffer -load_pins $loads -buffer_name eco_port_ -net_name eco_port_
    puts "flow: $port_name buffered again ahead of [llength $loads] loads"
  }

  # delay the scan inputs behind their port buffers
  foreach port $scan_inputs {
    lassign $port port_name loads
    insert_buffer -buffer_cell $::eco_scan_hold_cell -load_pins $loads -buffer_name eco_scan_hold_ \
      -net_name eco_scan_hold_
    puts "flow: $port_name delayed by [set ::eco_scan_hold_cell] ahead of [llength $loads] loads"
  }

  # repair on the extracted wires, only where timing or a limit is missed
  # A full repair round touches about a thousand cells at the top, and their
  # new routes cost more setup slack than a port buffer is worth.
  if {[tcl::mathop::+ {*}[dict values [dict remove $before port_buffers]]]} {
    repair_design
    with_functional_scan_en {repair_timing -setup -setup_margin $setup_margin}
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
  }
  detailed_placement
  check_placement

  # nets of the cells that changed
  set block [ord::get_db_block]
  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $snapshot [$inst getName]] && [dict get $snapshot [$inst getName]] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "flow: $name changed $changed cells, routing [llength $touched] nets again"

  # route the touched nets
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $report_dir/$name.drc.rpt
  check_antennas

  # what is left
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set after [eco_violations]
  puts $summary "changed $changed cells, rerouted [llength $touched] nets"
  puts $summary "after $after worst_setup [with_functional_scan_en {worst_slack -max}] worst_hold [worst_slack -min]"
  close $summary
  puts "flow: $name after: $after, worst setup [with_functional_scan_en {worst_slack -max}], worst hold [worst_slack -min]"
  return $changed
}
