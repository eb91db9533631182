# Flat timing of the top with its partitions

source [file dirname [file normalize [info script]]]/load_flat.tcl

# registers of one lane instance on the given clocks
proc lane_registers {instance clocks} {
  set registers {}
  foreach register [all_registers -cells -clock [get_clocks $clocks]] {
    if {[string match "$instance/*" [get_full_name $register]]} {
      lappend registers $register
    }
  }
  return $registers
}

# apply each lane's own exceptions under its instance
source $::env(OWN_LANE_EXCEPTIONS)
puts "own: applied the lane exceptions of $::env(OWN_LANE_EXCEPTIONS)"

# sum of the negative slack of one clock's endpoints
proc negative_total {clock_name delay} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -path_group $clock_name -slack_max 0 \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}

# worst and total slack of each clock, setup and hold
set table [open $::env(OWN_SLACKS) w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -path_group $clock_name -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $table "$clock_name\t$check\tnone\t0"
      continue
    }
    set worst [get_property [lindex $paths 0] slack]
    puts $table "$clock_name\t$check\t$worst\t[negative_total $clock_name $delay]"
    puts "own: $clock_name $check worst slack $worst"
  }
}
close $table

# worst paths for the record
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(OWN_PATHS)
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $::env(OWN_PATHS)
puts "own: wrote $::env(OWN_SLACKS) and $::env(OWN_PATHS)"
