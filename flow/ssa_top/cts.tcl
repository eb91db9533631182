# Top clock trees

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

open_stage 3_place {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# place a clock buffer between a driving net and a new net
proc clock_buffer {name master input_net x y} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  lappend ::hand_buffers $name
  return $output_net
}

# where a pin lies, in microns
proc pin_location {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# chain of clock buffers spread evenly along an L-shaped path, east or west
# first, ending at x1 y1; returns the last output net
proc buffer_chain {name master input_net x0 y0 x1 y1 count} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    set run [expr {min($along, abs($x1 - $x0))}]
    set x [expr {$x0 + ($x1 >= $x0 ? $run : -$run)}]
    set rise [expr {$along - $run}]
    set y [expr {$y0 + ($y1 >= $y0 ? $rise : -$rise)}]
    set net [clock_buffer ${name}_$index $master $net $x $y]
    lappend ::tree_nets $net
  }
  return $net
}

# binary tree over a row of pins, from one root
# Each node sits at the middle of the pins below it, so every pin of an
# evenly spaced row is reached over equal wire.
proc grow_pin_tree {name input_net pins y {leaf_size 2}} {
  set xs [lmap pin $pins {lindex [pin_location $pin] 0}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set output_net [clock_buffer $name $::tree_buffer $input_net $x $y]
  lappend ::tree_nets $output_net
  if {[llength $pins] <= $leaf_size} {
    foreach pin $pins {
      $pin disconnect
      $pin connect $output_net
    }
    return
  }
  set half [expr {[llength $pins] / 2}]
  grow_pin_tree ${name}_0 $output_net [lrange $pins 0 [expr {$half - 1}]] $y $leaf_size
  grow_pin_tree ${name}_1 $output_net [lrange $pins $half end] $y $leaf_size
}

# H-tree over an area, returning the tap nets at its leaves
# splits is a list of {axis offset}, one a level.
proc grow_area_tree {name input_net x y splits} {
  set output_net [clock_buffer $name $::tree_buffer $input_net $x $y]
  lappend ::tree_nets $output_net
  if {![llength $splits]} {
    lappend ::taps [list $output_net $x $y $input_net]
    return
  }
  lassign [lindex $splits 0] axis offset
  foreach side {0 1} sign {-1 1} {
    set child_x [expr {$axis eq "x" ? $x + $sign * $offset : $x}]
    set child_y [expr {$axis eq "y" ? $y + $sign * $offset : $y}]
    grow_area_tree ${name}_$side $output_net $child_x $child_y [lrange $splits 1 end]
  }
}

# the instances that the trees serve
set lanes {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "ssa_lane"} {
    regexp {(\d+)} [$inst getName] -> number
    lappend lanes [list $number $inst]
  } elseif {[string match fakeram* $master]} {
    lappend srams $inst
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
lassign [[lindex $lanes 0] getLocation] lane0_x lane_y
lassign [[lindex $lanes 1] getLocation] lane1_x
set lane_pitch [expr {double($lane1_x - $lane0_x) / $dbu}]
set lane_y [expr {double($lane_y) / $dbu}]
set lane_height [expr {double([[[lindex $lanes 0] getMaster] getHeight]) / $dbu}]
set lane_row_middle [expr {(double($lane0_x) / $dbu + double([[[lindex $lanes end] getBBox] xMax]) / $dbu) / 2}]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set band_middle [expr {($core_bottom + $lane_y) / 2}]
puts [format "flow: lane pitch %.3f um, row middle x %.2f, band middle y %.2f" $lane_pitch $lane_row_middle $band_middle]

# pins of one name on every partition, west to east
proc lane_pins {name} {
  lmap lane $::lanes {$lane findITerm $name}
}

# the clock muxes, each the one load of its port
proc port_load {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set core_mux [port_load core_clk]
set core_net [[$core_mux findITerm Y] getNet]
set dut_mux [port_load dut_clk]
set dut_net [[$dut_mux findITerm Y] getNet]
puts "flow: core_clk mux [$core_mux getName] drives [llength [$core_net getITerms]] pins, dut_clk mux [$dut_mux getName]"

set hand_buffers {}
set tree_nets {}
set taps {}

# core_clk: port buffer and mux at the southwest corner
set tree_buffer $clock_root_buffer
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {double([$port_box xMin]) / $dbu}]
set port_y [expr {$core_bottom + 0.5}]
set port_net [[$block findBTerm core_clk] getNet]
set port_buffer_net [odb::dbNet_create $block core_clk_port]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $port_buffer_net
}
set root [odb::dbInst_create $block [$db findMaster $clock_root_buffer] core_clk_port_buffer]
$root setLocation [expr {round($port_x * $dbu)}] [expr {round($port_y * $dbu)}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $port_buffer_net
lappend hand_buffers core_clk_port_buffer
$core_mux setLocation [expr {round(($port_x + 2.0) * $dbu)}] [expr {round($port_y * $dbu)}]

# speed up the clock mux
# Synthesis maps the mux wrapper to an RVT OA222, which alone took about
# 100 ps into the trunk. Its LVT twin drives only the first trunk buffer.
$core_mux swapMaster [$db findMaster [regsub {_R$} [[$core_mux getMaster] getName] _L]]

# take the SRAM clock pins off the tree until the registers' tree stands
# The tree builder would put them on a macro tree of their own, apart from
# the registers that launch their inputs.
set sram_pins {}
foreach sram $srams {
  set pin [$sram findITerm clk]
  $pin disconnect
  lappend sram_pins $pin
}

# trunk on M6 and M7 from the mux to the middle of the band
# The trunk runs east along the south edge, then north, with a buffer every
# trunk_step microns.
set trunk_nets {}
set trunk_net $core_net
set x [expr {$port_x + 4.0}]
set y $port_y
set points [list [list $x $y]]
while {$x + $trunk_step < $lane_row_middle} {
  set x [expr {$x + $trunk_step}]
  lappend points [list $x $y]
}
set x $lane_row_middle
while {$y + $trunk_step < $band_middle} {
  set y [expr {$y + $trunk_step}]
  lappend points [list $x $y]
}
lappend points [list $lane_row_middle $band_middle]
set index 0
foreach point $points {
  lassign $point x y
  lappend trunk_nets $trunk_net
  set trunk_net [clock_buffer core_clk_trunk_$index $trunk_buffer $trunk_net $x $y]
  incr index
}
lappend trunk_nets $trunk_net
puts "flow: core_clk trunk of [llength $points] buffers to ($lane_row_middle, $band_middle)"

# partitions: their own tree along the row under them
# They branch off at the end of the trunk, since each partition's own tree
# adds about 200 ps that the top's registers make up in the band's tree.
set tree_buffer $clock_root_buffer
grow_pin_tree core_clk_lanes $trunk_net [lane_pins core_clk] [expr {$lane_y - $lane_tree_gap}] 4

# band: delay to match the partitions, then an H-tree to the taps
set band_net $trunk_net
for {set index 0} {$index < $band_delay_buffers} {incr index} {
  set band_net [clock_buffer core_clk_band_delay_$index $band_delay_buffer $band_net $lane_row_middle $band_middle]
  lappend tree_nets $band_net
}
set splits [list [list x [expr {2 * $lane_pitch}]] [list x $lane_pitch] [list x [expr {$lane_pitch / 2}]] \
  [list y $band_tap_offset]]
grow_area_tree core_clk_band $band_net $lane_row_middle $band_middle $splits
puts "flow: core_clk H-tree with [llength $taps] taps"

# move every other sink of core_clk to its nearest tap
set moved 0
set tap_sinks [dict create]
set gate_pins {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  if {[lsearch -exact $hand_buffers [[$iterm getInst] getName]] >= 0} {
    continue
  }
  lassign [pin_location $iterm] x y
  set best ""
  set best_distance 1e9
  foreach tap $taps {
    lassign $tap net tap_x tap_y parent
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best [list $net $parent]
      set best_distance $distance
    }
  }

  # A clock gate waits off the net until its tap's tree stands, and then
  # goes on the tap itself, so that the tree behind it ends about when the
  # others do.
  $iterm disconnect
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_pins [list $iterm [lindex $best 0]]
  } else {
    $iterm connect [lindex $best 0]
    dict lappend tap_sinks [[lindex $best 0] getName] [[$iterm getInst] getName]
  }
  incr moved
}

# drop taps that nothing reached
set used {}
foreach tap $taps {
  set net [lindex $tap 0]
  if {[dict exists $tap_sinks [$net getName]]} {
    lappend used $tap
    continue
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  set hand_buffers [lsearch -all -inline -not -exact $hand_buffers [$driver getName]]
  set tree_nets [lsearch -all -inline -not -exact $tree_nets $net]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
set taps $used
puts "flow: moved $moved core_clk sinks to [llength $taps] taps"

# tx_clk: H-tree along the north strip from the port at its middle
set strip_y [expr {$lane_y + $lane_height + $strip_tree_gap}]
grow_pin_tree tx_clk_tree [[$block findBTerm tx_clk] getNet] [lane_pins tx_clk] $strip_y

# rx_clk_<k>: one buffer by the port above each partition
set tree_buffer $rx_buffer
for {set lane 0} {$lane < 8} {incr lane} {
  set pin [[lindex $lanes $lane] findITerm rx_clk]
  set port_net [$pin getNet]
  lassign [pin_location $pin] x y
  $pin disconnect
  $pin connect [clock_buffer rx_clk_${lane}_buffer $rx_buffer $port_net $x $strip_y]
}

# dut_clk and scan_clk: a buffer at each port
set port_buffers {}
foreach port {dut_clk scan_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set box [[$block findBTerm $port] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set core_box [$block getCoreArea]
  set x [expr {min(max($x, double([$core_box xMin]) / $dbu + 1), double([$core_box xMax]) / $dbu - 3)}]
  set y [expr {min(max($y, double([$core_box yMin]) / $dbu + 0.5), double([$core_box yMax]) / $dbu - 0.5)}]
  set loads [lmap iterm [$port_net getITerms] {expr {$iterm}}]
  set buffered [clock_buffer ${port}_port_buffer $clock_root_buffer $port_net $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  dict set port_buffers $port [list $buffered $x $y]
}

# scan_clk to the dut_clk mux, as late as the core_clk tree's registers
# In shift both trees carry scan_clk, and the core_clk tree has about twelve
# more stages below its mux. A chain of as many buffers along the south edge
# lets both trees end together, so that the many paths between them need no
# hold cells in shift.
lassign [dict get $port_buffers scan_clk] scan_net scan_x scan_y
lassign [pin_location [$dut_mux findITerm Y]] dut_x dut_y
set dut_scan_pins {}
foreach iterm [$scan_net getITerms] {
  if {[$iterm getInst] eq $dut_mux} {
    $iterm disconnect
    lappend dut_scan_pins $iterm
  }
}
set dut_scan_net [buffer_chain scan_clk_dut $clock_root_buffer $scan_net $scan_x $scan_y $dut_x $dut_y $scan_dut_stages]
foreach iterm $dut_scan_pins {
  $iterm connect $dut_scan_net
}

# scan_clk to the partitions, along their row like core_clk
set lane_scan_pins [lane_pins scan_clk]
foreach iterm $lane_scan_pins {
  $iterm disconnect
}
set scan_tree_y [expr {$lane_y - $lane_tree_gap - 1.0}]
set lane_scan_net [buffer_chain scan_clk_row $clock_root_buffer $scan_net $scan_x $scan_y \
  $lane_row_middle $scan_tree_y $scan_row_stages]
set tree_buffer $clock_root_buffer
grow_pin_tree scan_clk_lanes $lane_scan_net $lane_scan_pins $scan_tree_y 4

# route the hand-built trees on the upper layers
foreach net $trunk_nets {
  keep_net_layers [$net getName] $trunk_layers
}
foreach net $tree_nets {
  keep_net_layers [$net getName] $tree_layers
}
detailed_placement

# dut_clk's clock gates wait off the net in the same way
foreach sink [$dut_net getITerms] {
  if {[string match ICG* [[[$sink getInst] getMaster] getName]] && [[$sink getMTerm] getName] eq "CLK"} {
    $sink disconnect
    lappend gate_pins [list $sink $dut_net]
  }
}

# leaf trees under every tap, behind the clock gates and on dut_clk
set leaf_nets [concat [lmap tap $taps {lindex $tap 0}] [list $dut_net]]
foreach gate $gate_pins {
  lappend leaf_nets [[[[lindex $gate 0] getInst] findITerm GCLK] getNet]
}
set leaf_nets [lsort -unique [lmap net $leaf_nets {$net getName}]]
puts "flow: leaf trees on [llength $leaf_nets] nets"
clock_tree_synthesis -clk_nets $leaf_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew
set_propagated_clock [all_clocks]

# hang the clock gates on the roots of their trees
foreach gate $gate_pins {
  lassign $gate pin net
  $pin connect $net
}

# even out the taps against each other and against the partitions
# Each partition's own tree takes lane_core_insertion from its pin, so the
# top's registers aim at the partitions' mean pin arrival plus that. A tap
# that ends early gets buffers at its root, one a round.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}
set tap_samples [dict create]
dict for {net names} $tap_sinks {
  set step [expr {max(1, [llength $names] / 40)}]
  set pins {}
  for {set index 0} {$index < [llength $names]} {incr index $step} {
    lappend pins [get_pins [lindex $names $index]/CLK]
  }
  dict set tap_samples $net $pins
}
estimate_parasitics -placement
set lane_arrival [mean_arrival [lmap lane $lanes {get_pins [$lane getName]/core_clk}]]
set arrivals [dict map {net pins} $tap_samples {mean_arrival $pins}]
set target [expr {max($lane_arrival + $lane_core_insertion, [tcl::mathfunc::max {*}[dict values $arrivals]])}]
for {set round 0} {$round < $pad_rounds} {incr round} {
  estimate_parasitics -placement
  set arrivals [dict map {net pins} $tap_samples {mean_arrival $pins}]
  set padded 0
  dict for {net arrival} $arrivals {
    if {$arrival < $target - $pad_tolerance} {
      set loads {}
      foreach iterm [[$block findNet $net] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      set buffer [insert_buffer -buffer_cell $pad_buffer -load_pins $loads \
        -buffer_name core_clk_pad_${round}_ -net_name core_clk_pad_${round}_]
      lappend hand_buffers [get_full_name $buffer]
      incr padded
    }
  }
  puts [format "flow: round %d, partitions at %.1f ps, taps %.1f to %.1f ps, target %.1f, %d taps padded" \
    $round $lane_arrival [tcl::mathfunc::min {*}[dict values $arrivals]] \
    [tcl::mathfunc::max {*}[dict values $arrivals]] $target $padded]
  if {!$padded} {
    break
  }
}
detailed_placement

# keep the hand-built trees as they are
foreach name $hand_buffers {
  set_dont_touch [get_cells $name]
}

# leaf buffers of the registers' tree, with their places
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set registers 0
  foreach sink [$output getITerms] {
    if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers} {
    lassign [pin_location [$inst findITerm Y]] x y
    lappend leaf_buffers [list $inst $x $y]
  }
}

# nets above a leaf buffer, nearest first, up to the tap
proc nets_above {inst} {
  set nets {}
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend nets $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [lsearch -exact $::hand_buffers [$driver getName]] >= 0 || \
        ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set inst $driver
  }
  return $nets
}

# hang each SRAM clock pin on a buffer of its own, early or with the registers
# A pin of an early group takes the net above its nearest leaf buffer whose
# arrival, with the pin's own buffer, comes nearest to the group's offset
# before the registers' mean. Every other SRAM hangs on the leaf's own net
# level through the same buffer, so that it arrives with the registers.
estimate_parasitics -placement
set tap_means [dict values [dict map {net pins} $tap_samples {mean_arrival $pins}]]
set register_mean [expr {[tcl::mathop::+ {*}$tap_means] / [llength $tap_means]}]
foreach pin $sram_pins {
  lassign [pin_location $pin] x y
  set name [[$pin getInst] getName]
  set best ""
  set best_distance 1e9
  foreach leaf $leaf_buffers {
    lassign $leaf inst leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set offset 0.0
  foreach group $sram_early_groups {
    lassign $group pattern group_offset
    if {[string match $pattern $name]} {
      set offset $group_offset
    }
  }
  set candidates [concat [list [[$best findITerm Y] getNet]] [nets_above $best]]
  set aim [expr {$register_mean - $offset - $sram_buffer_delay}]
  set chosen [lindex $candidates 0]
  set chosen_error 1e9
  foreach net $candidates {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    if {abs($arrival - $aim) < $chosen_error} {
      set chosen $net
      set chosen_error [expr {abs($arrival - $aim)}]
    }
  }
  set sram_net [clock_buffer ${name}_clock_buffer $sram_clock_buffer $chosen $x $y]
  $pin connect $sram_net
  set_dont_touch [get_cells ${name}_clock_buffer]
  puts [format "flow: %s clk on its own buffer from %s, aimed %.0f ps before the registers, off by %.1f" \
    $name [$chosen getName] $offset $chosen_error]
}
detailed_placement

# measured SRAM clock offsets against the registers' mean arrival
estimate_parasitics -placement
foreach pin $sram_pins {
  set name [[$pin getInst] getName]
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  puts [format "flow: %s clk at %.1f ps, %+.1f from the registers' mean" $name $arrival [expr {$arrival - $register_mean}]]
}

# keep the built trees for a look before repair
save_stage 4_1_tree

# read the constraints again with the trees in place
# The port budgets count from the mean arrival at the registers, which only
# the built trees give.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage_clocks 4_cts_tree

# let scan_en stay free so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]
add_shift_scenes {SS FF}

# repair setup, then hold at both corners in both modes
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

# hold cells, which hold repair names hold<N>, and their share of the cell area
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr hold_count
  }
}
lassign [cell_area_summary] count placed_area
set summary [open $report_dir/4_cts.hold_cells.txt w]
puts $summary [format "hold_cells %d\nhold_area_um2 %.2f\ncell_area_um2 %.2f\nhold_area_pct %.2f" \
  $hold_count $hold_area $placed_area [expr {100.0 * $hold_area / $placed_area}]]
close $summary
puts [format "flow: hold repair added %d cells, %.1f um2, %.2f%% of the cell area" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $placed_area}]]

# report
estimate_parasitics -placement
report_stage_timing 4_cts
report_stage_clocks 4_cts
report_vt_share 4_cts
save_stage 4_cts
