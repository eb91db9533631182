# Scan flop swap

source [file dirname [info script]]/common.tcl

open_stage 2_1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# find the scan enable
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  puts "flow: no scan_en net"
  exit 1
}

# replace each DFFHQN by its SDFH twin under the same name and group
# SI is looped to the flop's own QN until the chains are stitched, which
# leaves no input open and adds no load elsewhere. Flops with an
# asynchronous reset (the reset synchronizers) have no scan twin and stay.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match "DFF*" [$master getName]]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    incr kept
    continue
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output ne "NULL"} {
    [$scan_inst findITerm SI] connect $output
  }
  incr swapped
}
puts "flow: scan swap $swapped flops, $kept flops without a scan twin"
set report [open $report_dir/2_2_scan.txt w]
puts $report "scan_flops $swapped"
puts $report "unscanned_flops $kept"
close $report

save_stage 2_2_scan
