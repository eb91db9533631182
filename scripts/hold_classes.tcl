# Hold cells by path class

set hold_classes {sram_inputs scan_shift boundary crossing other}

# A walk through combinational logic stops after this many cells. A hold cell
# sits next to the end it delays, so only a walk back into a wide cone reaches it.
set hold_walk_limit 2000

# area of one instance in um2
proc hold_instance_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# true for a cell that a hold path runs through
proc hold_passes_through {master} {
  global hold_pass_cache
  set name [$master getName]
  if {![info exists hold_pass_cache($name)]} {
    set hold_pass_cache($name) [expr {![$master isBlock] && ![$master isSequential]}]
  }
  return $hold_pass_cache($name)
}

# clocks at the clock pins of a register, latch, clock gate or SRAM
proc hold_instance_clocks {inst} {
  global hold_clock_cache
  set clocks {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {clk CLK}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set key [$net getName]
    if {![info exists hold_clock_cache($key)]} {
      set hold_clock_cache($key) [lmap clock [get_property [sta::db_to_sta_pin $iterm] clocks] {get_name $clock}]
    }
    lappend clocks {*}$hold_clock_cache($key)
  }
  lsort -unique $clocks
}

# kind of a port at this level
# At a level that holds partitions, the boundary is at their pins, and the
# level's own ports count as other paths.
proc hold_port_kind {name} {
  global hold_partitioned
  if {[string match scan_in* $name] || [string match scan_out* $name]} {
    return scan_shift
  }
  expr {$hold_partitioned ? "port" : "boundary"}
}

# kind of a macro or partition pin
proc hold_block_pin_kind {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    return [expr {[$iterm isInputSignal] ? "sram_inputs" : "register"}]
  }
  if {[string match scan_in* $pin] || [string match scan_out* $pin]} {
    return scan_shift
  }
  return boundary
}

# kind of a register pin, with the register's clocks
proc hold_register_pin_kind {iterm} {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[string match scan_lockup_* $name]} {
    return scan_shift
  }
  if {[$iterm isInputSignal]} {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return scan_shift
    }
    if {[string match *first_stage* $name]} {
      return crossing
    }
  }
  return register
}

# describe where a walk stopped: kind and clocks
proc hold_stop {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set kind [hold_block_pin_kind $iterm]
  } else {
    set kind [hold_register_pin_kind $iterm]
  }
  set clocks [expr {$kind eq "register" ? [hold_instance_clocks $inst] : {}}]
  list $kind $clocks
}

# walk from a net to the pins that its paths end at (forward) or start
# from (backward), through buffers, hold cells and other logic
proc hold_walk {start_net direction} {
  global hold_walk_limit hold_cut_walks
  set stops {}
  set queue [list $start_net]
  set seen [dict create [$start_net getId] 1]
  set cells 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set io [$bterm getIoType]
      if {($direction eq "forward" && $io eq "OUTPUT") || ($direction eq "backward" && $io eq "INPUT")} {
        lappend stops [list [hold_port_kind [$bterm getName]] {}]
      }
    }
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![hold_passes_through [$inst getMaster]]} {
        lappend stops [hold_stop $iterm]
        continue
      }
      if {[incr cells] > $hold_walk_limit} {
        incr hold_cut_walks
        return $stops
      }
      foreach next [$inst getITerms] {
        if {$direction eq "forward" ? ![$next isOutputSignal] : ![$next isInputSignal]} {
          continue
        }
        set next_net [$next getNet]
        if {$next_net ne "NULL" && ![dict exists $seen [$next_net getId]]} {
          dict set seen [$next_net getId] 1
          lappend queue $next_net
        }
      }
    }
  }
  return $stops
}

# kinds and clocks of some stops, one word each, such as register:core_clk
proc hold_stop_names {stops} {
  set names [lmap stop $stops {join [concat [lindex $stop 0] [lindex $stop 1]] :}]
  expr {[llength $names] ? [join [lsort -unique $names] ,] : "-"}
}

# class of one hold cell from the ends and starts of its paths, followed
# by those ends and starts
# The first class in hold_classes that any end or start shows wins. Paths
# between registers that share no clock are crossings.
proc hold_cell_class {inst} {
  global hold_classes
  set ends {}
  set starts {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend ends {*}[hold_walk $net forward]
    } elseif {[$iterm isInputSignal]} {
      lappend starts {*}[hold_walk $net backward]
    }
  }
  set kinds [lmap stop [concat $ends $starts] {lindex $stop 0}]
  set found [list [hold_stop_names $ends] [hold_stop_names $starts]]
  foreach class [lrange $hold_classes 0 end-1] {
    if {$class in $kinds} {
      return [list $class {*}$found]
    }
  }
  set end_clocks [lsort -unique [concat {*}[lmap stop $ends {lindex $stop 1}]]]
  set start_clocks [lsort -unique [concat {*}[lmap stop $starts {lindex $stop 1}]]]
  set shared [lmap clock $start_clocks {expr {$clock in $end_clocks ? $clock : [continue]}}]
  if {[llength $end_clocks] && [llength $start_clocks] && ![llength $shared]} {
    return [list crossing {*}$found]
  }
  list other {*}$found
}

# figures of a hold cell report, as a dict
proc hold_read_summary {file_name} {
  if {![file exists $file_name]} {
    error "no hold cell report $file_name, so the classes cannot be checked against it"
  }
  set stream [open $file_name]
  set summary [dict create]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 2} {
      dict set summary {*}$line
    }
  }
  close $stream
  foreach key {hold_cells hold_area_um2 cell_area_um2 hold_area_pct} {
    if {![dict exists $summary $key]} {
      error "$file_name has no $key"
    }
  }
  return $summary
}

# table of hold cells by class, checked against the stage's hold cell report
# Hold cells are the HB cells, counted by master as the cell-mix check counts
# them. The share is of the cell area in the report, and the total row
# must repeat the report's count and area, or the command fails.
proc report_hold_classes {stage {reference ""}} {
  global report_dir hold_classes hold_partitioned hold_cut_walks
  if {$reference eq ""} {
    set reference $report_dir/$stage.hold_cells.txt
  }
  array unset ::hold_clock_cache
  set summary [hold_read_summary $reference]
  set cell_area [dict get $summary cell_area_um2]
  set block [ord::get_db_block]

  # find the hold cells, and whether this level holds partitions
  set hold_partitioned 0
  set hold_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
      set hold_partitioned 1
    }
    if {[string match HB* [$master getName]]} {
      lappend hold_cells $inst
    }
  }
  puts "flow: $stage [llength $hold_cells] hold cells to classify, partitions [expr {$hold_partitioned ? "present" : "none"}]"

  # classify each cell
  set hold_cut_walks 0
  foreach class $hold_classes {
    dict set counts $class 0
    dict set areas $class 0.0
  }
  set classified 0
  set port_others 0
  set listing [open $report_dir/$stage.hold_classes.cells.txt w]
  puts $listing [format "%-12s %-20s %-12s %s" cell master class "ends / starts"]
  foreach inst $hold_cells {
    lassign [hold_cell_class $inst] class ends starts
    puts $listing [format "%-12s %-20s %-12s %s / %s" [$inst getName] [[$inst getMaster] getName] $class \
      $ends $starts]
    if {![dict exists $counts $class]} {
      error "hold cell [$inst getName] has no known class ($class)"
    }
    dict incr counts $class
    if {$class eq "other" && [lsearch -glob [split $ends,$starts ,] port*] >= 0} {
      incr port_others
    }
    dict set areas $class [expr {[dict get $areas $class] + [hold_instance_area $inst]}]
    incr classified
  }
  close $listing

  # write the table
  set total_area [tcl::mathop::+ 0.0 {*}[dict values $areas]]
  set total_cells [tcl::mathop::+ 0 {*}[dict values $counts]]
  set table [open $report_dir/$stage.hold_classes.txt w]
  puts $table "# $stage, shares of [format %.2f $cell_area] um2 of cells as in [file tail $reference]"
  puts $table [format "%-12s %7s %10s %10s" class cells area_um2 share_pct]
  foreach class $hold_classes {
    set area [dict get $areas $class]
    set row [format "%-12s %7d %10.2f %10.2f" $class [dict get $counts $class] $area [expr {100.0 * $area / $cell_area}]]
    puts $table $row
    puts "flow: $stage hold class $row"
  }
  set total [format "%-12s %7d %10.2f %10.2f" total $total_cells $total_area [expr {100.0 * $total_area / $cell_area}]]
  puts $table $total
  puts "flow: $stage hold class $total"
  if {$hold_partitioned} {
    puts $table "# cells of other on paths from or to the ports of this level: $port_others"
  }
  if {$hold_cut_walks} {
    puts $table "# walks stopped after $::hold_walk_limit cells of logic: $hold_cut_walks"
  }

  # compare the total with the hold cell report
  set misses {}
  if {$classified != [llength $hold_cells]} {
    lappend misses "[expr {[llength $hold_cells] - $classified}] hold cells without a class"
  }
  set expected [list [dict get $summary hold_cells] [format %.2f [dict get $summary hold_area_um2]]]
  set found [list $total_cells [format %.2f $total_area]]
  foreach name {cells area_um2} want $expected got $found {
    if {$want ne $got} {
      lappend misses "total $name $got, but [file tail $reference] gives $want"
    }
  }

  # The report rounds the cell area to 0.01 um2, so the share may differ from
  # its own in the last digit.
  set share [expr {100.0 * $total_area / $cell_area}]
  if {abs($share - [dict get $summary hold_area_pct]) > 0.0101} {
    lappend misses [format "total share_pct %.2f, but %s gives %s" $share [file tail $reference] \
      [dict get $summary hold_area_pct]]
  }
  if {[llength $misses]} {
    puts $table "# FAIL [join $misses {; }]"
    close $table
    error "hold classes of $stage do not add up: [join $misses {; }]"
  }
  puts $table "# total equal to [file tail $reference]"
  close $table
  puts "flow: $stage hold classes add up to [file tail $reference]"
}

# run alone on a saved database or a netlist
if {[info exists ::env(HOLD_CLASSES_DB)]} {
  source [file dirname [file normalize [info script]]]/../flow/common.tcl
  set database $::env(HOLD_CLASSES_DB)
  read_views SS
  if {[file extension $database] eq ".v"} {
    read_verilog $database
    link_design $::env(HOLD_CLASSES_TOP)
  } else {
    read_db $database
  }
  read_constraints
  set reference [expr {[info exists ::env(HOLD_CLASSES_REFERENCE)] ? $::env(HOLD_CLASSES_REFERENCE) : ""}]
  if {[catch {report_hold_classes $::env(HOLD_CLASSES_STAGE) $reference} message]} {
    puts "flow: hold classes FAIL: $message"
    exit 1
  }
}
