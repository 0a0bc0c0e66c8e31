source flow/setup.tcl
read_stage_corners 6_1_tree
read_constraints

source flow/edit.tcl
set report_dir $build_dir/reports
file mkdir $report_dir

set_wire_rc -clock -layer M5

# shift clock trees
# The tree builder characterises its buffers once a session, so the shift
# trees are built in a session of their own.
foreach group {0 1 2 3} {
  create_clock -name scan_clk$group -period 4000 [get_ports scan_clk$group]
}
set shift_net_names {}
foreach group {0 1 2 3} {
  lappend shift_net_names [[[$block findBTerm scan_clk$group] getNet] getName]
}
clock_tree_synthesis \
  -clk_nets $shift_net_names \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 24 \
  -dont_use_dummy_load \
  -repair_clock_nets

set muxes {}
foreach inst [$block getInsts] {
  if {[string match leaf_clock_mux_* [$inst getName]] && [string match AO22* [[$inst getMaster] getName]]} {
    lappend muxes $inst
  }
}
# The builder leaves a placeholder unconnected now and then; its mux then
# joins the tree at the nearest placeholder of the same group.
set reached {}
set missed {}
foreach mux $muxes {
  set placeholder [$block findInst [$mux getName]_sink]
  set net [[$placeholder findITerm CLK] getNet]
  regexp {leaf_clock_mux_g(\d)_} [$mux getName] -> group
  lassign [$placeholder getLocation] x y
  if {$net eq "NULL"} {
    lappend missed [list $mux $group $x $y]
  } else {
    lappend reached [list $group $x $y $net]
    [$mux findITerm B1] connect $net
  }
  odb::dbInst_destroy $placeholder
}
foreach entry $missed {
  lassign $entry mux group x y
  set best ""
  set best_distance ""
  foreach other $reached {
    lassign $other other_group other_x other_y net
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$other_group == $group && ($best_distance eq "" || $distance < $best_distance)} {
      set best_distance $distance
      set best $net
    }
  }
  [$mux findITerm B1] connect $best
  puts "cts: [$mux getName] joins [$best getName], [um $best_distance] um away"
}
# the shift modes are timed in sessions of their own
delete_clock [get_clocks scan_clk*]

# macro clocks
# Each macro takes a buffer of its own from the nearest ungated leaf net of
# its clock, ahead of the mux, so that it is clocked in func, capture and
# bist and stands still in shift.
set macro_pins {}
set in [open $build_dir/6_1_macro_clocks.txt]
foreach line [split [string trim [read $in]] "\n"] {
  lassign $line inst_name pin_name root_name
  dict lappend macro_pins $inst_name [[$block findInst $inst_name] findITerm $pin_name]
  dict set macro_roots $inst_name $root_name
}
close $in
set macro_index 0
dict for {macro_name pins} $macro_pins {
  set root_name [dict get $macro_roots $macro_name]
  lassign [[lindex $pins 0] getAvgXY] ok macro_x macro_y
  set best ""
  set best_distance ""
  foreach mux $muxes {
    set net [[$mux findITerm A1] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    # climb through the tree's buffers to see whether the leaf is ungated
    set root $net
    while {1} {
      set source [$root getFirstOutput]
      if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
        break
      }
      set root [[[$source getInst] findITerm A] getNet]
    }
    if {[$root getName] ne $root_name} {
      continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set distance [expr {abs($driver_x - $macro_x) + abs($driver_y - $macro_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "cts: no ungated leaf of $root_name for $macro_name"
  }
  # The buffer is a BUFx12f on the net one level above the leaf, which clocks
  # the macros about 40 ps ahead of the flops at the slow corner. Every macro
  # input needs 50 ps of hold in the kit's view, the writes into the macros
  # have over 240 ps of setup, and the reads out of them under 10.
  set leaf_buffer [[$best getFirstOutput] getInst]
  if {[string match BUF* [[$leaf_buffer getMaster] getName]]} {
    set best [[$leaf_buffer findITerm A] getNet]
  }
  set buffer [new_instance BUFx12f_ASAP7_75t_L macro_clock_buffer_$macro_index [expr {[um $macro_x] - 2.0}] [um $macro_y]]
  set macro_net [new_net macro_clock_$macro_index]
  incr macro_index
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $macro_net
  foreach iterm $pins {
    $iterm connect $macro_net
  }
  puts "cts: $macro_name on [$best getName], [um $best_distance] um from its driver"
}

# register clock latency
# Capture pulses clk and reg_clk as one clock, so the small reg_clk tree is
# delayed at its root to about the mean arrival of clk at its flops. The
# chain adds one buffer at a time until the gap is under 20 ps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [mean_clock_arrival clk slow]
set port_net [[$block findBTerm reg_clk] getNet]
set delay_index 0
while {1} {
  estimate_parasitics -placement
  set gap [expr {$target - [mean_clock_arrival reg_clk slow]}]
  if {$gap < 20} {
    break
  }
  if {$delay_index == 24} {
    error "cts: reg_clk still $gap ps early after $delay_index delay buffers"
  }
  set loads [$port_net getITerms]
  lassign [[lindex $loads 0] getAvgXY] ok load_x load_y
  set buffer [new_instance BUFx4_ASAP7_75t_L reg_clk_delay_$delay_index [um $load_x] [um $load_y]]
  set delayed [new_net reg_clk_delayed_$delay_index]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $delayed
  incr delay_index
}
puts "cts: reg_clk delayed by $delay_index buffers to [format %.1f $gap] ps under clk"

detailed_placement
check_placement
write_db $build_dir/6_2_shift_tree.odb

# Port budgets follow the tree, so the constraints are read again with the
# tree in place before timing repair.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# scan_en (about 10,000 loads) and test_mode are held by case analysis in
# every mode, and repair_design leaves constant nets alone, so they are
# buffered with the case analysis lifted.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
global_connect
write_db $build_dir/6_3_tree_repaired.odb
