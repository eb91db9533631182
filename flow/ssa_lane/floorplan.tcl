# Lane floorplan

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

# read the netlist
read_views
read_verilog $build_dir/synth.v
link_design $design
read_constraints

# size the core for the scan netlist
# Flops count at the area of their scan twins, which the swap puts in next.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$area / $core_utilization}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set core_height [expr {$core_width * $aspect_ratio}]

# snap the core to whole sites and rows, and to the M5 pitch
set grid_x 0.432
set core_width [expr {ceil($core_width / $grid_x) * $grid_x}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
if {$ssa_grade != 1200} {
  puts [format "flow: %d MHz grade keeps the 1,200 MHz core %.3f x %.3f um in place of %.3f x %.3f um" \
    $ssa_grade {*}$grade_core $core_width $core_height]
  lassign $grade_core core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "flow: lane cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
make_platform_tracks

# PHY pins on the north edge, core pins on the south edge
set north {}
foreach pattern $north_pins {
  foreach port [get_ports $pattern] {
    lappend north [get_name $port]
  }
}
set south {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name ni $north} {
    lappend south $name
  }
}
set_io_pin_constraint -region top:* -pin_names $north
set_io_pin_constraint -region bottom:* -pin_names $south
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

# taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# report and save
lassign [cell_area_summary] count placed_area
puts [format "flow: floorplan utilization %.1f%% before scan (%d cells)" \
  [expr {100.0 * $placed_area / ($core_width * $core_height)}] $count]
save_stage 2_1_floorplan
