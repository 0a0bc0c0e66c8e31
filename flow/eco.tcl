source flow/setup.tcl
# Timing ECO on the routed database, one mode a session: the extracted
# parasitics of the routed wires stand for every net the ECO leaves alone,
# and new or changed nets are globally routed here and detail-routed by
# eco_route.tcl. The first session (func) extracts the routed layout.
set mode $::env(MODE)
read_stage_corners $::env(FROM_STAGE)
source flow/edit.tcl

set report_dir $build_dir/reports
file mkdir $report_dir
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25

# extraction with the kit's rules, and the via resistances of its setRC.tcl
set spef $build_dir/7_route.spef
if {$mode eq "func"} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[$db getTech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef -corner slow $spef
read_spef -corner fast $spef
# The constraints come after the parasitics: an arrival asked for while they
# are read (the port budgets' mean clock arrival) keeps the nets' reduced
# models, and with the parasitics read later the port paths read 6 ps off
# sign-off's.
set ::clock_tree_built 1
read_constraints $mode
# as sign-off times them: removal and recovery of the asynchronous resets,
# and the clock gates' own checks
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc report_state {when} {
  puts "eco $::mode $when"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}
report_state "before"

# Each instance's master and place, to find what the ECO touched.
proc snapshot {} {
  set state {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    dict set state [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

if {$mode eq "func"} {
  remove_fillers
}
set before [snapshot]
global_route -start_incremental

# Functional mode repairs slew, setup and hold; each test mode repairs the
# hold misses that its case analysis shows.
if {$mode eq "func"} {
  repair_design -slew_margin 5
  repair_timing -setup -setup_margin 10 -repair_tns 100
}
repair_timing -hold -hold_margin 8

# Removal checks of the asynchronous resets are not among repair_timing's
# hold endpoints: each miss gets delay cells ahead of its pin.
proc removal_misses {} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max 0] {
    if {[get_property $path slack] >= 0} {
      continue
    }
    set pin [get_property $path endpoint]
    if {[regexp {/(RESETN|SETN)$} [get_full_name $pin]]} {
      lappend misses [list [get_full_name $pin] [get_property $path slack]]
    }
  }
  return $misses
}
set delay_index 0
for {set round 0} {$round < 4} {incr round} {
  set misses [removal_misses]
  if {![llength $misses]} {
    break
  }
  foreach miss $misses {
    lassign $miss pin_name slack
    puts "eco $mode: removal miss at $pin_name, $slack ps"
    set pin [get_pins $pin_name]
    set net [get_full_name [get_nets -of_objects $pin]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins [list $pin] \
      -buffer_name eco_removal_delay_${mode}_$delay_index -net_name eco_removal_net_${mode}_$delay_index
    incr delay_index
  }
}

# Only new and changed cells move in legalization.
set after [snapshot]
set touched {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $after $name]} {
    continue
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend touched $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets on a new, resized or moved cell lose their wires and are routed again
# globally; eco_route.tcl routes every net in detail from these routes.
set rerouted {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set rerouted [$net getName] $net
  }
}
foreach net [dict values $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco $mode: [llength $touched] cells new or changed, [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/8_eco_${mode}_congestion.rpt

report_state "after"
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/8_eco_${mode}_hold.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/8_eco_${mode}_setup.rpt
write_db $build_dir/$::env(TO_STAGE).odb
