# Flow library

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
source $flow_dir/platform.tcl

# speed grade: ssa_grade (MHz) and core_period (ps), as the constraints read them
source $flow_dir/../constraints/ssa_grade.tcl

# commands of the layout tool beyond OpenROAD's, such as keep_net_layers
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# read LEF, and Liberty of one corner or several
# With several corners, each gets its own cells and the same macro views.
proc read_views {{corners SS}} {
  global tech_lef cell_lefs macro_lefs macro_libs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lef [block_lefs] {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [concat [corner_libraries $corner] $macro_libs [block_libs $corner]] {
      read_liberty {*}$corner_args $lib
    }
  }
}

# hardened blocks used by this level
proc block_lefs {} {
  if {[info exists ::env(BLOCK_LEFS)]} {
    return $::env(BLOCK_LEFS)
  }
  return {}
}
# A corner other than SS takes BLOCK_LIBS_<corner> where it is given.
proc block_libs {{corner SS}} {
  if {[info exists ::env(BLOCK_LIBS_$corner)]} {
    return $::env(BLOCK_LIBS_$corner)
  }
  if {[info exists ::env(BLOCK_LIBS)]} {
    return $::env(BLOCK_LIBS)
  }
  return {}
}

# read constraints and wire estimates
# Once the tree is built, the port budgets count from the mean arrival of
# the clock at the registers, so the clocks are propagated first.
proc read_constraints {} {
  global dont_use_cells
  read_sdc -mode func $::env(FLOW_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }

  # tighten the configuration crossing into the partitions, where a level sets a margin
  if {[info exists ::cfg_view_margin] && $::cfg_view_margin > 0} {
    set_max_delay [expr {$::core_bound - $::cfg_view_margin}] -ignore_clock_latency \
      -from [get_clocks core_clk] -to [get_clocks tx_clk]
  }
  set_wire_estimates
  set_dont_use $dont_use_cells
}

# run a script with scan_en held at 0 in the functional mode, where the level asks for it
# Left free, scan_en changes which arcs of the kit's full adders the timer
# takes: on the 1,300 MHz top a block-pool path read 71 ps faster than with
# scan_en held at 0, as sign-off holds it, so setup repair left it.
proc with_functional_scan_en {script} {
  set held [expr {[info exists ::setup_scan_en_held] && $::setup_scan_en_held}]
  if {$held} {
    set_case_analysis 0 [get_ports scan_en]
  }
  set result [uplevel 1 $script]
  if {$held} {
    unset_case_analysis [get_ports scan_en]
  }
  return $result
}

# add the shift mode at some corners, beside the functional one
# Hold repair then also sees the paths that only shift has: scan inputs,
# hops between trees and ports into synchronizers on scan_clk.
# The SDC is read a second time with a shift scene current and scan_clk
# propagated. Read from the functional scene, where scan_clk reaches no
# register, the port budgets count from the clock port instead of the mean
# register arrival, and hold repair pads every scan input by the tree's delay.
proc add_shift_scenes {corners} {
  global macro_libs
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
  foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty [concat [corner_libraries $corner] $macro_libs [block_libs $corner]]
  }
  set_scene shift_[lindex $corners 0]
  set_propagated_clock [all_clocks]
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
  set_propagated_clock [all_clocks]
  set_scene [lindex $corners 0]
  set_propagated_clock [all_clocks]
}

# open the database of an earlier stage
proc open_stage {name {corners SS}} {
  global build_dir
  read_views $corners
  read_db $build_dir/$name.odb
  read_constraints
}

# save a stage as database and DEF
proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  puts "flow: saved $name"
}

# area of the placeable cells and their count
proc cell_area_summary {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
  return [list $count $area]
}

# scan flop for a plain flop, or nothing
# DFFHQN and SDFH store the same value at QN, so the swap keeps the function.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  return ""
}

# timing summary of one stage
proc report_stage_timing {name} {
  global report_dir
  set summary [open $report_dir/$name.timing.txt w]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set paths [find_timing_paths -path_group $clock_name -sort_by_slack -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts $summary "$clock_name wns $slack"
    puts "flow: $name $clock_name worst slack $slack"
  }
  puts $summary "tns [total_negative_slack -max]"
  close $summary
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $report_dir/$name.setup.txt
  report_checks -path_delay max -group_path_count 200 -format end > $report_dir/$name.ends.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$name.electrical.txt

  # list the worst paths of each clock with their logic depth
  set listing [open $report_dir/$name.paths.txt w]
  puts $listing [format "%-10s %9s %6s  %s" group slack levels "start -> end"]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach path [find_timing_paths -path_group $clock_name -sort_by_slack -group_path_count 10] {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![$pin is_top_level_port]} {
          lappend cells [get_full_name [$pin instance]]
        }
      }
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set levels [expr {[llength [lsort -unique $cells]] - ![$start is_top_level_port] - ![$end is_top_level_port]}]
      puts $listing [format "%-10s %9.1f %6d  %s -> %s" $clock_name [get_property $path slack] $levels \
        [get_full_name $start] [get_full_name $end]]
    }
  }
  close $listing
}

# worst hold slack of each clock, and the clock trees
proc report_stage_clocks {name} {
  global report_dir
  set summary [open $report_dir/$name.hold.txt w]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set paths [find_timing_paths -path_delay min -path_group $clock_name -sort_by_slack -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts $summary "$clock_name hold_wns $slack"
    puts "flow: $name $clock_name worst hold slack $slack"
  }
  close $summary
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report_dir/$name.hold_paths.txt
  report_clock_skew -setup -digits 1 > $report_dir/$name.skew.txt
  report_clock_skew -hold -digits 1 >> $report_dir/$name.skew.txt
  report_clock_latency -digits 1 > $report_dir/$name.latency.txt
}

# count and area of the cells of some masters
proc cells_of_masters {patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach pattern $patterns {
      if {[string match $pattern [$master getName]]} {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr count
        break
      }
    }
  }
  return [list $count $area]
}

# share of cells by threshold; SLVT must stay at 25% or less
proc report_vt_share {name} {
  global report_dir
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  set share [expr {100.0 * [dict get $counts SL] / max(1, $total)}]
  set summary [open $report_dir/$name.vt.txt w]
  dict for {vt count} $counts {
    puts $summary "$vt $count"
  }
  puts $summary [format "slvt_pct %.1f" $share]
  close $summary
  puts [format "flow: %s cells RVT %d, LVT %d, SLVT %d (%.1f%%)" $name \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share]
}

# place every port's pin where another floorplan's DEF has it
# The 1,200 MHz grade takes release 1.2's pins, and another speed grade the
# 1,200 MHz grade's, so that every layout drops into the same chip
# floorplan. Every port must find its pin there, and every pin there a port.
proc place_pins_from_def {def_file} {
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_dbu]} {
    error "place_pins_from_def: $def_file has no units"
  }
  set first [string first "\nPINS " $text]
  set last [string first "\nEND PINS" $text]
  if {$first < 0 || $last < 0} {
    error "place_pins_from_def: $def_file has no pins"
  }
  set pattern {- (\S+) \+ NET [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
  set ports [lmap port [get_ports *] {get_name $port}]
  set placed {}
  foreach {- name layer x0 y0 x1 y1 x y} [regexp -all -inline -- $pattern [string range $text $first $last]] {
    if {$name ni $ports} {
      error "place_pins_from_def: $def_file places $name, which is no port here"
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {double($x) / $def_dbu}] [expr {double($y) / $def_dbu}]] \
      -pin_size [list [expr {double($x1 - $x0) / $def_dbu}] [expr {double($y1 - $y0) / $def_dbu}]]
    lappend placed $name
  }
  # place_pin fixes them; they stand as placed, as place_pins leaves its own
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus PLACED
    }
  }
  set missing {}
  foreach port $ports {
    if {$port ni $placed} {
      lappend missing $port
    }
  }
  if {[llength $missing] || [llength $placed] != [llength $ports]} {
    error "place_pins_from_def: $def_file places [llength $placed] of [llength $ports] ports; missing [lrange $missing 0 4]"
  }
  puts "flow: placed [llength $placed] pins as $def_file has them"
}

# output port buffers at their pins
# Each output whose net has one cell pin, a buffer's output, has a port
# buffer. place_output_buffers_at_pins moves each to the core site nearest
# its pin, ahead of legalization; hold_output_buffers then reports how far
# each stands from its pin and makes it FIRM, so that later placement steps
# leave it there. It also marks the net from each buffer to its pin
# dont-touch, because hold repair otherwise puts its delay cell there and
# that cell, away from the pin, drives the wire that the views leave out.
proc output_port_buffers {} {
  set buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers [list $inst $bterm]
    }
  }
  return $buffers
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_output_buffers_at_pins {} {
  set core [[ord::get_db_block] getCoreArea]
  set buffers [output_port_buffers]
  foreach entry $buffers {
    lassign $entry inst bterm
    lassign [pin_center $bterm] x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "flow: moved [llength $buffers] output port buffers to their pins"
}

proc hold_output_buffers {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set farthest 0
  set farthest_name ""
  set buffers [output_port_buffers]
  foreach entry $buffers {
    lassign $entry inst bterm
    lassign [pin_center $bterm] x y
    set box [$inst getBBox]
    set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
    set distance [expr {double($dx + $dy) / $dbu}]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name [$bterm getName]
    }
    $inst setPlacementStatus FIRM
    [$bterm getNet] setDoNotTouch 1
  }
  puts [format "flow: %d output port buffers held, farthest %.2f um from its pin (%s)" \
    [llength $buffers] $farthest $farthest_name]
}
