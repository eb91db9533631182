# Synthesis of one level

# Run as: gatesyn tools/synth.tcl; the make include passes the design by
# environment variables.
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set sdc_file $::env(SYNTH_SDC)
set rtl_files $::env(SYNTH_RTL)
set macro_libs [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : ""}]
set black_boxes [expr {[info exists ::env(SYNTH_BLACK_BOXES)] ? $::env(SYNTH_BLACK_BOXES) : ""}]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

set_thread_count $threads

# read slow-corner cells, three thresholds
# RVT goes first because the first library sets the units (ps, fF).
foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# read macro timing views last
foreach lib $macro_libs {
  read_liberty $lib
}

# read technology and cell LEFs for the wire estimate
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# bar cells
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the scan swap.
# Scan flops come in after the floorplan. The sub-x1 cells crowd M1 pin access.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7_* *xp*_ASAP7_*}

# keep every register of the text
# Registers pair by name with the RTL for the sign-off checks, and none may
# hold its complement, since the equivalence check names stored values.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# price leakage so that SLVT stays a small share
set_layout_estimate -figures {leak_price 0.3}

# read the design
set read_args [list -top $top -language 1800-2017]
foreach box $black_boxes {
  lappend read_args -blackbox $box
}
read_rtl {*}$read_args {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# keep the library cells of the text as instantiated
# These are the clock gates and the clock muxes' select cells.
set kept [get_cells -quiet -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
if {[llength $kept]} {
  set_dont_touch $kept
}

# synthesize
set stage_args {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  lappend stage_args -stages $::env(SYNTH_STAGES)
}
synthesize -effort high {*}$stage_args

# write the netlist and reports
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_stat.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 -format end > $out_dir/synth_ends.txt
report_checks > $out_dir/synth_worst.txt

# count cells by threshold and hold SLVT to a quarter
set counts [dict create R 0 L 0 SL 0 other 0]
set flops 0
set gates 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
  if {[string match "DFF*" $master] || [string match "SDF*" $master]} {
    incr flops
  }
  if {[string match "ICG*" $master]} {
    incr gates
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set slvt_share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set summary [open $out_dir/synth_counts.txt w]
puts $summary "cells $total"
puts $summary "rvt [dict get $counts R]"
puts $summary "lvt [dict get $counts L]"
puts $summary "slvt [dict get $counts SL]"
puts $summary "macros_and_boxes [dict get $counts other]"
puts $summary "flops $flops"
puts $summary "clock_gates $gates"
puts $summary [format "slvt_pct %.1f" $slvt_share]
close $summary
puts [format "synthesis: %d cells, %d flops, %d clock gates, SLVT %.1f%%" $total $flops $gates $slvt_share]
if {$slvt_share > 25.0} {
  puts "synthesis: SLVT share over 25%"
  exit 1
}
