source flow/setup.tcl
read_stage 4_scan
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $build_dir/reports
file mkdir $report_dir
set_global_routing_layer_adjustment M2-M7 0.25

# Every switching port gets a buffer. buffer_ports skips the inputs held by
# case analysis, so those are buffered one by one.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
foreach port {test_mode scan_en} {
  set net [[$block findBTerm $port] getNet]
  if {[llength [$net getITerms]] > 0} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ${port}_buffer
  }
}

# buffer_ports leaves an output alone when its net also feeds logic inside
# (bist_done and bist_fail, which the register file reads)
source flow/edit.tcl
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set inside 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr inside
    }
  }
  if {!$inside} {
    continue
  }
  set name [$bterm getName]
  lassign [port_location $name] port_x port_y
  set buffer [new_instance BUFx2_ASAP7_75t_L ${name}_buffer $port_x $port_y]
  $bterm disconnect
  set port_net [new_net ${name}_port]
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  puts "place: $name takes a port buffer"
}

# Timing- and routability-driven placement takes most of the stage's time,
# about 14 minutes at 80,000 cells. The CI flow checks legality and
# constraints only, so it places for wire length alone.
set placement_options {-density 0.62}
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend placement_options -routability_driven -timing_driven -timing_driven_net_weight_max 5
}
global_placement {*}$placement_options

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $report_dir/5_place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $report_dir/5_place_endpoints.rpt
report_design_area > $report_dir/5_place_area.rpt
report_cell_usage -file $report_dir/5_place_cells.rpt
report_worst_slack -max
report_tns
report_design_area

if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  error "place: check_setup found unconstrained or unclocked endpoints"
}
global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net: the grid is not connected"
  }
}

write_db $build_dir/5_place.odb
