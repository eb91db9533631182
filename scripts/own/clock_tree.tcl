# Clock arrivals at every register

source [file dirname [file normalize [info script]]]/load_flat.tcl

# time the tree without the OCV derates, as a physical delay
unset_timing_derate

# write each register clock pin's arrival
# The constraints were read without their driving cells, so an arrival
# counts from the clock port itself.
set table [open $::env(OWN_ARRIVALS) w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    puts $table "$clock_name\t[get_full_name $pin]\t[get_property $pin arrival_max_rise]"
    incr count
  }
  puts "own: $clock_name reaches $count register clock pins"
}

# each partition's clock pins, at the earliest cell on the pin's net inside
foreach instance $::env(OWN_PARTITIONS) {
  foreach name {core_clk tx_clk rx_clk scan_clk} {
    set earliest ""
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $instance/$name] \
                    -filter "direction == input && is_hierarchical == false"] {
      set arrival [get_property $load arrival_max_rise]
      if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
        set earliest $arrival
      }
    }
    if {$earliest ne ""} {
      puts $table "pin\t$instance/$name\t$earliest"
    }
  }
}
close $table
puts "own: wrote $::env(OWN_ARRIVALS)"
