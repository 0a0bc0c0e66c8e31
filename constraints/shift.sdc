source constraints/common.sdc

# clocks
create_clock -name scan_clk0 -period 4000 -waveform {0 2000} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 4000 -waveform {1000 3000} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 4000 -waveform {2000 4000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 4000 -waveform {3000 5000} [get_ports scan_clk3]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode bypasses the reset synchronizers and holds the macro writes off
set_case_analysis 1 [get_ports test_mode]
# every leaf clock mux passes its group's shift clock and every flop takes SI
set_case_analysis 1 [get_ports scan_en]
# the bist muxes stay on the data path
set_case_analysis 0 [get_ports bist_en]
# The tester holds the functional clocks low while it shifts: the leaf muxes
# pass the shift clocks, and the macros, whose clock pins hang on the
# functional tree ahead of the muxes, stay idle.
set_case_analysis 0 [get_ports {clk reg_clk}]
# So the macros take no edge, and their read data stand still through the
# shift: those outputs are held here. Their fan-out cones end only at D pins
# of scan flops, which take SI in this mode, and at the idle macros' write
# data.
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] -filter "direction == output"]

# Every scan flop takes SI while scan_en is high, and the kit's scan flop
# checks D against CLK without a condition, so the D checks are switched off
# in this mode.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]

source /opt/signoff/sdc.tcl

# chain c belongs to shift group c / 4
foreach group {0 1 2 3} {
  set outside [at_mean_arrival scan_clk$group]
  set first [expr {4 * $group}]
  set last [expr {$first + 3}]
  set chain_inputs {}
  set chain_outputs {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend chain_inputs [get_ports "scan_in\[$chain\]"]
    lappend chain_outputs [get_ports "scan_out\[$chain\]"]
  }
  set_input_delay {*}$outside -max 1600 $chain_inputs
  set_input_delay {*}$outside -min 0 $chain_inputs
  set_output_delay {*}$outside -max 1600 $chain_outputs
  set_output_delay {*}$outside -min 0 $chain_outputs
}

# The tester strobes every other output at the shift clock of the group whose
# register drives it. Each leaf clock mux carries its group in its name.
# clock pins of the registers in the output's fan-in cone
proc registers_driving {port} {
  set found {}
  set visited {}
  set nets [list [get_nets [string map {[ \[ ] \]} [get_full_name $port]]]]
  while {[llength $nets] && [llength $visited] < 2000} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set cell_name [get_full_name $cell]
      if {$cell_name in $visited} {
        continue
      }
      lappend visited $cell_name
      set clock_pin [get_pins -quiet "$cell_name/CLK"]
      if {$clock_pin ne ""} {
        lappend found $clock_pin
        continue
      }
      foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        set input_net [get_nets -quiet -of_objects $input]
        if {$input_net ne ""} {
          lappend nets $input_net
        }
      }
    }
  }
  return $found
}

# clock pins of the registers that an input reaches through buffers alone
proc registers_reached {port} {
  set found {}
  set nets [list [get_nets [string map {[ \[ ] \]} [get_full_name $port]]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set cell_name [get_full_name $cell]
      set clock_pin [get_pins -quiet "$cell_name/CLK"]
      if {$clock_pin ne ""} {
        lappend found $clock_pin
      } elseif {[string match BUF* [get_property $cell ref_name]]} {
        lappend nets [get_nets -of_objects [get_pins "$cell_name/Y"]]
      }
    }
  }
  return $found
}

proc shift_group_of_input {port} {
  return [shift_group_of_clock_pins [registers_reached $port] [get_full_name $port]]
}

proc shift_group_of_output {port} {
  return [shift_group_of_clock_pins [registers_driving $port] [get_full_name $port]]
}

# the group of the leaf clock mux that feeds each clock pin, directly or
# through the cluster's leaf buffer
proc shift_group_of_clock_pins {clock_pins name} {
  set groups {}
  foreach clock_pin $clock_pins {
    set net [get_nets -of_objects $clock_pin]
    for {set level 0} {$level < 2} {incr level} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
      if {[regexp {leaf_clock_mux_g(\d)_} [get_full_name $driver] -> group]} {
        if {$group ni $groups} {
          lappend groups $group
        }
        break
      }
      set cell [get_cells -of_objects $driver]
      if {![string match BUF* [get_property $cell ref_name]]} {
        break
      }
      set net [get_nets -of_objects [get_pins "[get_full_name $cell]/A"]]
    }
  }
  if {[llength $groups] > 1} {
    error "shift: $name meets the shift groups $groups"
  }
  return $groups
}

# the remaining inputs are held by the tester during shift
set outside [at_mean_arrival scan_clk0]
set other_inputs [get_ports {in_* reg_req reg_we reg_addr* reg_wdata* test_mode scan_en bist_en}]
set_input_delay {*}$outside -max 1600 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs

# Before the tree the outputs have no group and count from scan_clk0.
set muxes_built [llength [get_cells -quiet leaf_clock_mux_*]]
set group_outside {}
foreach group {0 1 2 3} {
  dict set group_outside $group [at_mean_arrival scan_clk$group]
}
foreach port [get_ports {out_* reg_ack reg_rdata* bist_done bist_fail}] {
  set group [shift_group_of_output $port]
  if {$group eq "" && $muxes_built} {
    error "shift: no shift group drives [get_full_name $port]"
  }
  if {$group eq ""} {
    set group 0
  }
  set_output_delay {*}[dict get $group_outside $group] -max 1600 $port
  set_output_delay {*}[dict get $group_outside $group] -min 0 $port
}

# The resets reach the reset synchronizers, whose leaf clusters take a shift
# clock too, so each reset counts from the clock of the synchronizers' group.
foreach port [get_ports {rst_n reg_rst_n}] {
  set group [shift_group_of_input $port]
  if {$group eq "" && $muxes_built} {
    error "shift: no shift group receives [get_full_name $port]"
  }
  if {$group eq ""} {
    set group 0
  }
  set_input_delay {*}[dict get $group_outside $group] -max 1600 $port
  set_input_delay {*}[dict get $group_outside $group] -min 0 $port
}
