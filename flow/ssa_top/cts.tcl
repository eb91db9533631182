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
grow_pin_tree core_clk_lanes $trunk_net [lane_pins core_clk] [expr {$lane_y - $lane_tree_gap}] $partition_leaf_size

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
grow_pin_tree tx_clk_tree [[$block findBTerm tx_clk] getNet] [lane_pins tx_clk] $strip_y $partition_leaf_size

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
grow_pin_tree scan_clk_lanes $lane_scan_net $lane_scan_pins $scan_tree_y $partition_leaf_size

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
# top's registers aim at the partitions' mean pin arrival plus that, and
# plus partition_lead. A tap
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
set target [expr {max($lane_arrival + $lane_core_insertion + $partition_lead, [tcl::mathfunc::max {*}[dict values $arrivals]])}]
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

# delay the partitions' branch until their registers arrive with the taps'
# The band's slowest tap can end later than the partitions' registers, and
# the taps are padded up to it.
set partition_pins [lmap lane $lanes {get_pins [$lane getName]/core_clk}]
for {set round 0} {$round < $pad_rounds} {incr round} {
  estimate_parasitics -placement
  set lane_arrival [mean_arrival $partition_pins]
  if {$lane_arrival + $lane_core_insertion + $partition_lead >= $target - $pad_tolerance} {
    break
  }
  set buffer [insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins core_clk_lanes/A] \
    -buffer_name core_clk_lanes_pad_${round}_ -net_name core_clk_lanes_pad_${round}_]
  lappend hand_buffers [get_full_name $buffer]
}
puts [format "flow: partitions at %.1f ps after %d buffers, their registers at about %.1f against %.1f" \
  $lane_arrival $round [expr {$lane_arrival + $lane_core_insertion}] $target]
detailed_placement

# keep the hand-built trees as they are
foreach name $hand_buffers {
  set_dont_touch [get_cells $name]
}

# nets of the core_clk tree below the trunk's end, with their drivers
# The partitions' own branch is left out, so that no group loads it.
proc clock_tree_nets {start_nets} {
  set found {}
  set queue $start_nets
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[string match core_clk_lanes* [$net getName]] || [lsearch -exact $found $net] >= 0} {
      continue
    }
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return $found
}

# driver, place and arrival of a clock net
proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      lassign [pin_location $iterm] x y
      set arrival [get_property [get_pins [$driver getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      return [list $x $y $arrival]
    }
  }
  return {}
}

# balanced tree over a group of pins, splitting the longer side at its median
# Every node is a buffer at the middle of its pins, and each pin ends on a
# buffer of its own. Returns the buffers' names.
proc grow_group_tree {name input_net pins} {
  set points [lmap pin $pins {pin_location $pin}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  if {[llength $pins] == 1} {
    set output_net [clock_buffer $name $::sram_clock_buffer $input_net $x $y]
    [lindex $pins 0] connect $output_net
    return [list $name]
  }
  set output_net [clock_buffer $name $::clock_root_buffer $input_net $x $y]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set order [lsort -real -indices [lmap point $points {lindex $point $axis}]]
  set sorted [lmap index $order {lindex $pins $index}]
  set half [expr {[llength $pins] / 2}]
  set names [list $name]
  lappend names {*}[grow_group_tree ${name}_0 $output_net [lrange $sorted 0 [expr {$half - 1}]]]
  lappend names {*}[grow_group_tree ${name}_1 $output_net [lrange $sorted $half end]]
  return $names
}

# mean clock arrival over pins, and their spread
proc arrival_spread {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# feed a group's root from a net of the tree over a chain of stages
# The group's earlier chain, if any, goes first. Returns the net fed from.
proc feed_group {group_name net x y group_x group_y stages} {
  global block
  foreach inst [$block getInsts] {
    if {[string match ${group_name}_clock_feed_* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      set ::hand_buffers [lsearch -all -inline -not -exact $::hand_buffers [$inst getName]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  set first [$block findInst ${group_name}_clock]
  if {[[$first findITerm A] getNet] ne "NULL"} {
    [$first findITerm A] disconnect
  }
  set feed $net
  if {$stages > 0} {
    set feed [buffer_chain ${group_name}_clock_feed $::clock_root_buffer $net $x $y $group_x $group_y $stages]
  }
  [$first findITerm A] connect $feed
  estimate_parasitics -placement
  return $net
}

# SRAM clock groups, each a subtree of its own
# A group's target is its offset from the registers' mean arrival. Its tree
# is fed from the net of the core_clk tree whose arrival, plus a chain of
# buffers to the group's middle and the subtree's delay, lands nearest the
# target without passing it. The delays are learnt from each trial. A group
# that still ends early gets delay buffers at its root, and the root's size
# then trims the arrival.
estimate_parasitics -placement
set tap_means [dict values [dict map {net pins} $tap_samples {mean_arrival $pins}]]
set register_mean [expr {[tcl::mathop::+ {*}$tap_means] / [llength $tap_means]}]
set candidates {}
foreach net [clock_tree_nets [lrange $trunk_nets 1 end]] {
  set source [net_source $net]
  if {[llength $source]} {
    lappend candidates [list $net {*}$source]
  }
}
puts [format "flow: registers' mean core_clk arrival %.1f ps, %d tree nets to feed SRAM groups" \
  $register_mean [llength $candidates]]
foreach group $sram_groups {
  lassign $group group_name pattern offset
  set pins {}
  foreach pin $sram_pins {
    if {[string match $pattern [[$pin getInst] getName]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "SRAM group $group_name matches no SRAM"
  }
  set rest {}
  foreach pin $sram_pins {
    if {[lsearch -exact $pins $pin] < 0} {
      lappend rest $pin
    }
  }
  set sram_pins $rest
  set target [expr {$register_mean + $offset}]
  set points [lmap pin $pins {pin_location $pin}]
  set group_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set group_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

  # build the subtree on a net of its own, then feed it
  set root_net [odb::dbNet_create $block ${group_name}_clock_root]
  grow_group_tree ${group_name}_clock $root_net $pins
  [[$block findInst ${group_name}_clock] findITerm A] disconnect
  odb::dbNet_destroy $root_net
  set sta_pins [lmap pin $pins {get_pins [[$pin getInst] getName]/clk}]
  set subtree_delay $sram_subtree_delay
  set stage_delay $sram_chain_stage_delay
  set tried {}
  set fed ""
  for {set round 0} {$round < $sram_feed_trials} {incr round} {

    # pick the untried net whose predicted arrival lands nearest the target
    set best ""
    set best_error 1e9
    foreach candidate $candidates {
      lassign $candidate net x y arrival
      if {[dict exists $tried [$net getName]]} {
        continue
      }
      set stages [expr {int(abs($x - $group_x) + abs($y - $group_y)) / int($sram_chain_step)}]
      set error [expr {$arrival + $stages * $stage_delay + $subtree_delay - $target}]
      if {$error > $sram_group_tolerance / 2} {
        continue
      }
      if {abs($error) < $best_error} {
        set best [list $net $x $y $arrival $stages]
        set best_error [expr {abs($error)}]
      }
    }
    if {$best eq ""} {
      break
    }

    # feed the group from it, measure, and learn the chain's and subtree's delay
    lassign $best net x y source_arrival stages
    set fed [feed_group $group_name $net $x $y $group_x $group_y $stages]
    lassign [arrival_spread $sta_pins] mean earliest latest
    set root_arrival [get_property [get_pins ${group_name}_clock/A] arrival_max_rise]
    set subtree_delay [expr {$mean - $root_arrival}]
    if {$stages > 0} {
      set stage_delay [expr {($root_arrival - $source_arrival) / $stages}]
    }
    dict set tried [$net getName] [list [expr {$mean - $target}] $best]
    puts [format "flow: %s trial %d from %s (%.1f ps) over %d stages, pins %.1f to %.1f ps, mean %+.1f from the target" \
      $group_name $round [$net getName] $source_arrival $stages $earliest $latest [expr {$mean - $target}]]
    if {abs($mean - $target) <= $sram_group_tolerance / 2} {
      break
    }
  }
  if {![dict size $tried]} {
    error "SRAM group $group_name: no net of the core_clk tree is early enough for [format %.0f $target] ps"
  }

  # keep the best trial that is not late, else the least late
  set chosen ""
  set chosen_score 1e9
  dict for {name trial} $tried {
    lassign $trial error
    set score [expr {$error > $sram_group_tolerance / 2 ? 1000 + $error : abs($error)}]
    if {$score < $chosen_score} {
      set chosen [lindex $trial 1]
      set chosen_score $score
    }
  }
  lassign $chosen net x y source_arrival stages
  if {$net ne $fed} {
    feed_group $group_name $net $x $y $group_x $group_y $stages
  }

  # pad a group that still ends early, then trim with the root buffer's size
  set pad_delay $sram_pad_delay
  for {set round 0} {$round < $pad_rounds} {incr round} {
    lassign [arrival_spread $sta_pins] mean earliest latest
    if {$mean >= $target - $pad_delay / 2} {
      break
    }
    set buffer [insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins ${group_name}_clock/A] \
      -buffer_name ${group_name}_clock_pad_${round}_ -net_name ${group_name}_clock_pad_${round}_]
    lappend hand_buffers [get_full_name $buffer]
    estimate_parasitics -placement
    set pad_delay [expr {[lindex [arrival_spread $sta_pins] 0] - $mean}]
  }
  set root [$block findInst ${group_name}_clock]
  set best_master [[$root getMaster] getName]
  lassign [arrival_spread $sta_pins] mean
  set best_error [expr {abs($mean - $target)}]
  foreach master $sram_trim_buffers {
    $root swapMaster [$db findMaster $master]
    estimate_parasitics -placement
    lassign [arrival_spread $sta_pins] mean
    if {abs($mean - $target) < $best_error} {
      set best_master $master
      set best_error [expr {abs($mean - $target)}]
    }
  }
  $root swapMaster [$db findMaster $best_master]
  estimate_parasitics -placement
  lassign [arrival_spread $sta_pins] mean earliest latest
  puts [format "flow: SRAM group %s, %d pins, aimed %+.0f ps, at %+.1f (pins %+.1f to %+.1f) from the registers' mean" \
    $group_name [llength $pins] $offset [expr {$mean - $register_mean}] [expr {$earliest - $register_mean}] \
    [expr {$latest - $register_mean}]]
}
if {[llength $sram_pins]} {
  error "SRAM clock pins in no group: [lmap pin $sram_pins {[$pin getInst] getName}]"
}
foreach name $hand_buffers {
  set_dont_touch [get_cells $name]
}
detailed_placement

# measured SRAM clock offsets against the registers' mean arrival
estimate_parasitics -placement
foreach sram $srams {
  set name [$sram getName]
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
with_functional_scan_en {repair_timing -setup -setup_margin $setup_margin}
detailed_placement
estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

# hold cells and their share of the cell area
# Hold cells are counted by master, since setup repair can place them too.
lassign [cells_of_masters {HB*}] hold_count hold_area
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
