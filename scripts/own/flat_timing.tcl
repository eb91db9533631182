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
  foreach path [find_timing_paths -path_delay $delay -path_group [list $clock_name] -slack_max 0 \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}

# worst and total slack of one path group
proc group_row {table group check delay} {
  if {[catch {find_timing_paths -path_delay $delay -path_group [list $group] -sort_by_slack -group_path_count 1} paths]} {
    puts "own: no path group $group ($paths)"
    set paths {}
  }
  if {[llength $paths] == 0} {
    puts $table "$group\t$check\tnone\t0"
    return
  }
  set worst [get_property [lindex $paths 0] slack]
  puts $table "$group\t$check\t$worst\t[negative_total $group $delay]"
  puts "own: $group $check worst slack $worst"
}

# every clock's setup and hold, then recovery and removal
set table [open $::env(OWN_SLACKS) w]
foreach clock [all_clocks] {
  group_row $table [get_name $clock] setup max
  group_row $table [get_name $clock] hold min
}
group_row $table asynchronous recovery max
group_row $table asynchronous removal min

# paths bounded by set_max_delay alone, such as the crossings and the resets
group_row $table {path delay} setup max
group_row $table {path delay} hold min

# worst of all groups, so that a group left out shows
foreach {check delay} {setup max hold min} {
  set worst none
  foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $table "*\t$check\t$worst\t0"
  puts "own: all groups $check worst slack $worst"
}
close $table

# worst paths for the record
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(OWN_PATHS)
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $::env(OWN_PATHS)
report_checks -path_delay max -path_group asynchronous -group_path_count 3 -format full_clock_expanded \
  -digits 1 >> $::env(OWN_PATHS)
report_checks -path_delay min -path_group asynchronous -group_path_count 3 -format full_clock_expanded \
  -digits 1 >> $::env(OWN_PATHS)
puts "own: wrote $::env(OWN_SLACKS) and $::env(OWN_PATHS)"
