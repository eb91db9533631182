# Top floorplan

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

# read the netlist
read_views
read_verilog $build_dir/synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# find the partitions and SRAMs
set lanes {}
set banks {}
set tag_table {}
set descriptors {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "ssa_lane"} {
    regexp {(\d+)} $name -> number
    lappend lanes [list $number $inst]
  } elseif {$master eq "fakeram_256x64" && [string match -nocase "*tag*" $name]} {
    set tag_table $inst
  } elseif {$master eq "fakeram_256x64"} {
    regexp {\[(\d+)\]} $name -> number
    lappend banks [list $number $inst]
  } elseif {$master eq "fakeram7_128x64"} {
    lappend descriptors $inst
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set descriptors [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $descriptors]
puts "flow: [llength $lanes] partitions, [llength $banks] staging banks, [llength $tag_table] tag table, [llength $descriptors] descriptor SRAMs"
if {[llength $lanes] != 8 || [llength $banks] != 16 || $tag_table eq "" || [llength $descriptors] != 2} {
  puts "flow: the netlist does not hold the expected macros"
  exit 1
}

# size of a partition and of an SRAM
proc master_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [master_size [lindex $lanes 0]] lane_width lane_height
lassign [master_size [lindex $banks 0]] bank_width bank_height
lassign [master_size [lindex $descriptors 0]] descriptor_width descriptor_height

# die width from the partition row
set grid_x 0.432
set core_width [expr {8 * $lane_width + 7 * $channel}]
set core_width [expr {ceil($core_width / $grid_x) * $grid_x}]

# die height from the utilization, partitions and SRAMs included
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_height [expr {$area / $core_utilization / $core_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
if {$ssa_grade != 1200} {
  puts [format "flow: %d MHz grade keeps the 1,200 MHz core height %.3f um in place of %.3f um" \
    $ssa_grade $grade_core_height $core_height]
  set core_height $grade_core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "flow: top area %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $area $core_width $core_height $die_width $die_height]

# check that the band under the partitions holds the bank cluster
set cluster_width [expr {4 * (2 * $bank_width + $bank_column) + 3 * 2 * $macro_halo}]
set cluster_height [expr {2 * $bank_height + $crossbar_band}]
set band_height [expr {$core_height - $north_strip - $lane_height}]
puts [format "flow: band %.1f um under the partitions, cluster %.1f x %.1f um" $band_height $cluster_width $cluster_height]
if {$band_height < $cluster_height + 2 * $macro_halo} {
  puts "flow: the band cannot hold the bank cluster"
  exit 1
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
make_platform_tracks

# snap a macro's corner to the placement grid
proc snap {value step} {
  expr {round($value / $step) * $step}
}

# partitions in a row along the north edge, under the strip
set core_top [expr {$core_margin + $core_height}]
set lane_y [snap [expr {$core_top - $north_strip - $lane_height}] $row_height]
for {set lane 0} {$lane < 8} {incr lane} {
  set x [expr {$core_margin + $lane * ($lane_width + $channel)}]
  place_macro -macro_name [[lindex $lanes $lane] getName] -location [list $x $lane_y] -orientation R0
}

# staging banks in two rows of four facing pairs
# In each pair the left bank is mirrored (MY), so both face the logic column
# between them with their pins. The lower row holds banks 0 to 7, the upper
# row banks 8 to 15, and the crossbar sits in the band between the rows.
set band_bottom $core_margin
set band_top [expr {$lane_y - $macro_halo}]
set cluster_x [snap [expr {$core_margin + ($core_width - $cluster_width) / 2}] $grid_x]
set cluster_y [snap [expr {$band_bottom + ($band_top - $band_bottom - $cluster_height) / 2}] $row_height]
set pair_pitch [expr {2 * $bank_width + $bank_column + 2 * $macro_halo}]
for {set bank 0} {$bank < 16} {incr bank} {
  set row [expr {$bank / 8}]
  set pair [expr {($bank % 8) / 2}]
  set side [expr {$bank % 2}]
  set x [expr {$cluster_x + $pair * $pair_pitch + $side * ($bank_width + $bank_column)}]
  set y [expr {$cluster_y + $row * ($bank_height + $crossbar_band)}]
  set orient [expr {$side ? "R0" : "MY"}]
  place_macro -macro_name [[lindex $banks $bank] getName] -location [list [snap $x $site_width] $y] -orientation $orient
}

# tag table and descriptor SRAMs at the east end, pins to the west
# They stand in one column, with the DUT logic between them and the east edge.
set east_x [snap [expr {$core_margin + $core_width - $east_logic - $bank_width}] $grid_x]
set y [snap [expr {$band_top - $macro_halo - $bank_height}] $row_height]
place_macro -macro_name [$tag_table getName] -location [list $east_x $y] -orientation R0
foreach descriptor $descriptors {
  set y [snap [expr {$y - 2 * $macro_halo - $descriptor_height}] $row_height]
  place_macro -macro_name [$descriptor getName] -location [list $east_x $y] -orientation R0
}

# pins of each lane's PHY on the north edge above that lane
for {set lane 0} {$lane < 8} {incr lane} {
  set x0 [expr {$core_margin + $lane * ($lane_width + $channel)}]
  set x1 [expr {$x0 + $lane_width}]
  set names {}
  foreach port [get_ports "phy${lane}_* rx_clk_$lane rx_rst_n_$lane"] {
    lappend names [get_name $port]
  }
  set_io_pin_constraint -region top:$x0-$x1 -pin_names $names
}

# tx_clk at the middle of the north edge, where its spine starts
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region top:[expr {$middle - 5}]-[expr {$middle + 5}] -pin_names {tx_clk tx_rst_n}

# DUT port on the east edge
set names {}
foreach port [get_ports dut_*] {
  lappend names [get_name $port]
}
set_io_pin_constraint -region right:* -pin_names $names

# core_clk and scan_clk at the southwest corner, by the clock mux, and the
# rest along the south edge
set_io_pin_constraint -region bottom:$core_margin-[expr {$core_margin + 10}] -pin_names {core_clk scan_clk}
set names {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {![string match phy* $name] && ![string match dut_* $name] && ![string match rx_* $name]
      && $name ni {tx_clk tx_rst_n core_clk scan_clk}} {
    lappend names $name
  }
}
set_io_pin_constraint -region bottom:[expr {$core_margin + 12}]-[expr {$die_width - $core_margin}] -pin_names $names
# The pins stand where release 1.2 placed them (pins.def), so that a new
# layout keeps the chip's connections; without that file they are placed
# anew within the edges above. Another grade takes the 1,200 MHz grade's
# pins, which its make step names.
set pins_def [file dirname [info script]]/pins.def
if {$ssa_grade != 1200} {
  place_pins_from_def $::env(GRADE_PINS_DEF)
} elseif {[file exists $pins_def]} {
  place_pins_from_def $pins_def
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0
}

# taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# report and save
lassign [cell_area_summary] count placed_area
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "flow: floorplan utilization %.1f%% before scan, partitions and SRAMs included" \
  [expr {100.0 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]
save_stage 2_1_floorplan
