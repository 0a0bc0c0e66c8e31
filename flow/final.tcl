source flow/setup.tcl
read_stage 8_eco

set report_dir $build_dir/reports
file mkdir $report_dir

global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net: the grid is not connected"
  }
}
check_placement

# Placement moves an output that also feeds logic inside onto a new net behind
# a port buffer, and the old net keeps the port's name. Written as Verilog,
# that name is the port itself, so the port would be driven twice, by the
# gate and through the buffer. Here the inner net becomes <port>_core and the
# port's net takes the port's name. Only names change, no wire or cell.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$port_net getName] eq $name} {
    continue
  }
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    if {[$block findNet ${name}_core] ne "NULL" || ![$other rename ${name}_core]} {
      error "final: cannot rename the inner net $name"
    }
  }
  if {![$port_net rename $name]} {
    error "final: cannot give the net of port $name its name"
  }
  puts "final: net of port $name renamed from [expr {$other ne "NULL" ? "a clash with the inner net" : "its placement name"}]"
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_abstract_lef $build_dir/final.lef
