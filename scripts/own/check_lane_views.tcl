# Port timing of the routed lane at one corner

source [file dirname [file normalize [info script]]]/../../flow/common.tcl

# read the corner's cells, the routed lane and its parasitics
read_views $::env(OWN_CORNER)
read_db $::env(OWN_DB)
set ::clock_tree_built 1
set ::env(FLOW_SDC) $::env(OWN_SDC)
read_constraints
read_spef $::env(OWN_SPEF)
report_parasitic_annotation

# give the shift clock as the views do
if {[llength [get_ports -quiet scan_clk]] && [llength [get_ports -quiet test_mode]]} {
  unset_case_analysis [get_ports {test_mode scan_clk}]
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_clk]
  set_clock_groups -asynchronous -group scan_clk -group [lsearch -all -inline -not [lmap clock [all_clocks] {get_name $clock}] scan_clk]
}

# take the clock uncertainty out
# A block view carries no uncertainty, since the top that reads it applies
# its own.
set_clock_uncertainty 0 [all_clocks]

# time each port against one clock at a time, from its edge at the clock port
# The ports' budgets are replaced by zero delays, so that an input's arrival
# is its path delay alone and an output's arrival its clock-to-output.
set table [open $::env(OWN_TABLE) w]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] "^([join $clock_ports |])$"]
set outputs [lmap port [all_outputs] {get_full_name $port}]
foreach clock_name $::env(OWN_CLOCKS) {
  set clock [get_clocks $clock_name]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock [get_ports $inputs]
  set count 0

  # setup and hold at each input, by the data edge at the port
  foreach port $inputs {
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        set worst ""
        foreach path [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay -group_path_count 1000 \
            -endpoint_path_count 1] {
          if {[get_name [get_property $path endpoint_clock]] ne $clock_name} {
            continue
          }
          set arrival [get_property $path arrival]
          set required [get_property $path required]
          set value [expr {$check eq "setup" ? $arrival - $required + $period : $required - $arrival}]
          if {$worst eq "" || $value > $worst} {
            set worst $value
          }
        }
        if {$worst ne ""} {
          puts $table "$port\t$clock_name\t$check\t$edge\t$worst"
          incr count
        }
      }
    }
  }
  puts "own: $clock_name gives $count input figures at $::env(OWN_CORNER)"
}

# time the outputs without the on-chip variation derates
# The view's clock-to-output arcs are cell delays, which the top derates
# itself, whereas its setup and hold checks already hold the lane's own.
unset_timing_derate
foreach clock_name $::env(OWN_CLOCKS) {
  set_output_delay 0 -clock [get_clocks $clock_name] [get_ports $outputs]
  set count 0

  # clock-to-output at each output, by the data edge at the port
  foreach port $outputs {
    foreach edge {rise fall} {
      foreach delay {max min} {
        set paths [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay -group_path_count 1000 \
          -endpoint_path_count 1000]
        set arrivals {}
        foreach path $paths {
          if {[get_name [get_property $path startpoint_clock]] eq $clock_name} {
            lappend arrivals [get_property $path arrival]
          }
        }
        if {[llength $arrivals]} {
          set value [expr {$delay eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
          puts $table "$port\t$clock_name\t$delay\t$edge\t$value"
          incr count
        }
      }
    }
  }
  puts "own: $clock_name gives $count output figures at $::env(OWN_CORNER)"
}
close $table
puts "own: wrote $::env(OWN_TABLE)"
