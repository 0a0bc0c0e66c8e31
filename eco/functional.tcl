source flow/setup.tcl
source eco/common.tcl
set net_index 0
set r11_dir $::env(R11_DIR)
set report_dir $r11_dir/reports
file mkdir $report_dir

read_db $::env(START_DB)
define_corners slow fast
foreach lib $::slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $::fast_libs {
  read_liberty -corner fast $lib
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# parasitics of the routed 1.0 layout, as the 1.0 timing ECO extracted them
if {![info exists ::env(R11_TRIAL)]} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[$db getTech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $r11_dir/start.spef
  read_spef -corner slow $r11_dir/start.spef
  read_spef -corner fast $r11_dir/start.spef
}
set ::clock_tree_built 1
read_constraints func
if {[info exists ::env(R11_TRIAL)]} {
  estimate_parasitics -placement
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
report_state "start"

remove_fillers
set start [start_snapshot]
write_start_snapshot $start $report_dir/start_cells.tsv
set dead_before [dead_instances]
global_route -start_incremental

# edits from eco/cone_patch.py
set new_cells {}
set touched_nets {}
set outputs {}
set tie_index 0
set edits [open $r11_dir/edits.txt]
while {[gets $edits line] >= 0} {
  set fields [split_edit $line]
  switch -- [lindex $fields 0] {
    register_new {
      lassign $fields - name master
      if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        error "functional: no scan twin for $master"
      }
      set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
      lappend new_cells $flop
      set new_flop $flop
    }
    create {
      lassign $fields - label master
      set inst [odb::dbInst_create $block [$db findMaster $master] $label]
      if {$inst eq "NULL"} {
        error "functional: cannot create $label ($master)"
      }
      lappend new_cells $inst
    }
    output {
      lassign $fields - label pin
      set net [odb::dbNet_create $block ${label}_$pin]
      [[$block findInst $label] findITerm $pin] connect $net
      dict set outputs "$label $pin" $net
      dict set touched_nets [$net getName] 1
    }
    connect - reconnect {
      lassign $fields - name pin
      set net [edit_reference [lrange $fields 3 end]]
      set iterm [[$block findInst $name] findITerm $pin]
      set old_net [$iterm getNet]
      if {$old_net ne "NULL"} {
        dict set touched_nets [$old_net getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched_nets [$net getName] 1
    }
    default {
      error "functional: unparsed edit: $line"
    }
  }
}
close $edits
puts "functional: [llength $new_cells] cells made"

# dead logic
set removed [sweep_dead $dead_before]
puts "functional: [llength $removed] cells swept"
set out [open $report_dir/removed_cells.tsv w]
puts $out "instance\tmaster"
foreach entry $removed {
  puts $out [join $entry "\t"]
}
close $out

# new cells at the centre of what they connect, then legal with every start cell locked
place_new_cells $new_cells
legalize_new $start

# scan: the new flop joins the chain of the nearest register-file flop
set chain_file $::env(START_DIR)/reports/scan_chains.csv
join_chain $new_flop $chain_file $report_dir/scan_chains.csv
legalize_new $start


# repair of the new logic
# The new paths run on reg_clk or within the one-period bound of a crossing,
# so they need no setup repair. The start cells and the nets that they drive
# are dont_touch while the resizer works, so that it buffers and sizes only
# the new logic. The new nets have no wires yet: slew and capacitance are
# repaired on placement estimates with a 20% margin, since the cones were
# copied without their synthesis buffers and a first build, repaired
# without any wire load, left 91 pins at 0.388 ns against the 0.32 ns limit
# after routing. The extracted 1.0 parasitics are then read again for the
# hold repair, whose margin stays below the 1.0 hold slack (+7.3 ps at FF).
report_state "after the edits"
set before_repair [cell_names]
set protected_cells [protect_start $start]
set protected_nets [protect_start_nets $start]
puts "r11: [llength $protected_cells] start cells and [llength $protected_nets] start nets dont_touch during repair"
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
if {![info exists ::env(R11_TRIAL)]} {
  read_spef -corner slow $r11_dir/start.spef
  read_spef -corner fast $r11_dir/start.spef
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
release_start_nets $protected_nets
release_start $protected_cells
settle_resized $start

# The worst func path of 1.0 at SS spends most of its time in one OR3 whose
# input sits with about 50 other loads on the net of a BUFx12f, so its
# input slew, not its own drive, makes it slow. A buffer from the net ahead of
# that BUFx12f gives the gate a net of its own, without moving a start cell.
set slow_gate [$block findInst $::env(R11_SLOW_GATE)]
# report_checks -through does not end on this design, so the worst paths of
# the whole design are reported, which hold this one
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {cap slew fanout} -digits 1 \
  > $report_dir/r11_read_path_before.rpt
# the input on the crowded net, since repair may have swapped the OR3's pins
set slow_pin ""
set most 0
foreach iterm [$slow_gate getITerms] {
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || $net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] > $most} {
    set most [llength [$net getITerms]]
    set slow_pin $iterm
  }
}
set crowded_net [$slow_pin getNet]
set crowded_driver [[$crowded_net getFirstOutput] getInst]
set feed_net [[$crowded_driver findITerm A] getNet]
puts "r11: $::env(R11_SLOW_GATE)/[[$slow_pin getMTerm] getName] shares [$crowded_net getName] ([llength [$crowded_net getITerms]] pins) behind [$crowded_driver getName], fed by [$feed_net getName]"
set split [odb::dbInst_create $block [$db findMaster $::env(R11_SPLIT_BUFFER)] r11_split_buffer]
set split_net [odb::dbNet_create $block r11_split_net]
[$split findITerm A] connect $feed_net
[$split findITerm Y] connect $split_net
$slow_pin disconnect
$slow_pin connect $split_net
lassign [$slow_gate getLocation] slow_x slow_y
$split setLocation $slow_x $slow_y
$split setPlacementStatus PLACED
foreach net [list $crowded_net $feed_net $split_net] {
  dict set touched_nets [$net getName] 1
}

mark_new_cells $before_repair
legalize_new $start
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {cap slew fanout} -digits 1 \
  > $report_dir/r11_read_path_after.rpt
report_state "after repair"

# spare groups in the gaps that are left; their tie nets are routed with the rest
set ::r11_session 1
set r11_start $start
set r11_report_dir $report_dir
source flow/spares.tcl
set start $r11_start
set report_dir $r11_report_dir
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched_nets [$net getName] 1
      }
    }
  }
}
check_placement
check_start $start

clear_touched_wires
global_route -end_incremental -congestion_report_file $report_dir/r11_func_congestion.rpt
report_state "func after"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/r11_func_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/r11_func_hold.rpt
write_db $r11_dir/$::env(TO_STAGE).odb
save_touched $report_dir/touched_nets.txt
