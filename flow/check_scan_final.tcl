set failures 0
set passes 0
proc verdict {ok text {offenders {}}} {
  if {$ok} {
    incr ::passes
    puts "pass: $text"
  } else {
    incr ::failures
    puts "FAIL: $text"
    foreach line [lrange $offenders 0 4] {
      puts "  $line"
    }
  }
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set scan_db [setting SCAN_DB build/albiorix_ifec/final.odb]
set chain_file [setting CHAINS build/albiorix_ifec/reports/scan_chains.csv]
foreach file [list $scan_db $chain_file] {
  if {![file exists $file]} {
    puts "FAIL: no $file"
    puts "0 passed, 1 failed"
    exit 1
  }
}
read_db $scan_db
set block [ord::get_db_block]
puts "scan: $scan_db with $chain_file"

# chain table
set in [open $chain_file]
set lines [split [string trim [read $in]] "\n"]
close $in
if {[lindex $lines 0] ne "chain,group,position,instance"} {
  error "scan: $chain_file does not start with its header"
}
set chains {}
foreach line [lrange $lines 1 end] {
  if {![regexp {^(\d+),(\d+),(\d+),(.+)$} $line -> chain group position name]} {
    error "scan: unparsed line in $chain_file: $line"
  }
  dict lappend chains $chain [list $group $position $name]
}

# 16 chains, four groups, chain c in group c / 4
set numbering {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {![dict exists $chains $chain]} {
    lappend numbering "chain $chain missing"
    continue
  }
  set position 0
  foreach entry [dict get $chains $chain] {
    lassign $entry group at name
    if {$group != $chain / 4} {
      lappend numbering "chain $chain lists $name in group $group"
    }
    if {$at != $position} {
      lappend numbering "chain $chain has position $at where $position was due"
    }
    incr position
  }
}
verdict [expr {[dict size $chains] == 16 && ![llength $numbering]}] \
  "[dict size $chains] chains (16), chain c in group c / 4, positions in order" $numbering

proc driver_inst {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}

# The net ahead of any buffers, those of repair and hold fixing and the port
# buffers alike, so both ends of a link are compared there.
proc behind_buffers {net} {
  for {set hop 0} {$hop < 64} {incr hop} {
    set inst [driver_inst $net]
    if {$inst eq "" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# leaf clock mux of a clock net, through the cluster's buffers
proc leaf_mux {net} {
  for {set hop 0} {$hop < 64} {incr hop} {
    set inst [driver_inst $net]
    if {$inst eq ""} {
      return ""
    }
    if {[string match leaf_clock_mux_* [$inst getName]] && [string match AO22* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The group of a mux is the shift clock port behind its B1 input, or before
# the shift trees behind its placeholder sink, and must match its name.
proc mux_group {mux} {
  set net [[$mux findITerm B1] getNet]
  if {$net eq "NULL"} {
    set placeholder [$::block findInst [$mux getName]_sink]
    if {$placeholder eq "NULL"} {
      return "none"
    }
    set net [[$placeholder findITerm CLK] getNet]
  }
  for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_clk([0-3])$} [$bterm getName] -> group]} {
        regexp {^leaf_clock_mux_g(\d)_} [$mux getName] -> named
        return [expr {$named == $group ? $group : "named $named, clocked by scan_clk$group"}]
      }
    }
    set inst [driver_inst $net]
    if {$inst eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return "none"
}

set mux_groups {}
proc group_of {inst} {
  set clock [$inst findITerm CLK]
  set mux [expr {$clock eq "NULL" ? "" : [leaf_mux [$clock getNet]]}]
  if {$mux eq ""} {
    return "none"
  }
  if {![dict exists $::mux_groups [$mux getName]]} {
    dict set ::mux_groups [$mux getName] [mux_group $mux]
  }
  return [dict get $::mux_groups [$mux getName]]
}

# every scan flop but the spares in one chain, linked in the listed order,
# under a mux of its chain's group
set listed {}
set misplaced {}
set broken_links {}
set scan_enable [$block findNet scan_enable]
dict for {chain entries} $chains {
  set previous [$block findNet scan_in_buffered_$chain]
  foreach entry $entries {
    lassign $entry group position name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend broken_links "chain $chain: no instance $name"
      continue
    }
    dict incr listed $name
    set found [group_of $inst]
    if {$found ne $group} {
      lappend misplaced "chain $chain: $name under a mux of group $found"
    }
    if {[behind_buffers [[$inst findITerm SI] getNet]] ne [behind_buffers $previous] \
        || [behind_buffers [[$inst findITerm SE] getNet]] ne [behind_buffers $scan_enable]} {
      lappend broken_links "chain $chain: $name at position $position not fed by the previous flop"
    }
    set previous [[$inst findITerm QN] getNet]
  }
  set gate [$block findInst scan_out_gate_$chain]
  if {$gate eq "NULL" || [behind_buffers [[$gate findITerm A] getNet]] ne [behind_buffers $previous]} {
    lappend broken_links "chain $chain: last flop does not reach scan_out_gate_$chain"
  }
}
set unlisted {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
  } elseif {![dict exists $listed [$inst getName]]} {
    lappend unlisted "[$inst getName] in no chain"
  }
}
dict for {name count} $listed {
  if {$count > 1} {
    lappend unlisted "$name in $count chain places"
  }
}
verdict [expr {![llength $unlisted]}] "[dict size $listed] chain flops, every scan flop but the spares in exactly one chain" $unlisted
verdict [expr {![llength $broken_links]}] "chains linked in the listed order from scan_in to scan_out" $broken_links
verdict [expr {![llength $misplaced]}] "chain flops under leaf clock muxes of their chain's group" $misplaced

# spare flops
# A spare flop stays out of the chains even once a metal change takes it: it
# is in no chain place, its SE and SI stay on a low tie cell, and its output
# reaches no SI.
set scan_inputs {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm SI]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    dict set scan_inputs [behind_buffers [$pin getNet]] [$inst getName]
  }
}
set chained {}
set names {}
foreach inst $spare_flops {
  set name [$inst getName]
  lappend names $name
  if {[dict exists $listed $name]} {
    lappend chained "$name listed in a chain"
  }
  foreach pin {SE SI} {
    set source [driver_inst [[$inst findITerm $pin] getNet]]
    if {$source eq "" || ![string match TIELO* [[$source getMaster] getName]]} {
      lappend chained "$name/$pin not on a low tie cell"
    }
  }
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL" && [dict exists $scan_inputs $output]} {
    lappend chained "$name drives SI of [dict get $scan_inputs $output]"
  }
}
verdict [expr {[llength $spare_flops] && ![llength $chained]}] \
  "[llength $spare_flops] spare flops, each outside every chain" \
  [expr {[llength $spare_flops] ? $chained : {"no spare flop in the database"}}]
foreach name [lsort $names] {
  puts "  spare flop $name"
}

# port registers and reset synchronizers in their fixed groups
source constraints/shift_groups.tcl
set off_rule {}
set fixed_count 0
foreach port [shift_group_ports] {
  set group [shift_group_of_port $port]
  foreach inst [shift_group_registers $block $port] {
    incr fixed_count
    set found [group_of $inst]
    if {$found ne $group} {
      lappend off_rule "$port: [$inst getName] under a mux of group $found (rule $group)"
    }
  }
}
verdict [expr {![llength $off_rule]}] "$fixed_count port and reset registers in the group of constraints/shift_groups.tcl" $off_rule

# chain ends and reset synchronizers
set first_stage_pattern {*u_sync_*.capture*}
set tails {}
set reset_scanned {}
dict for {chain entries} $chains {
  set last [lindex [lindex $entries end] 2]
  if {[string match $first_stage_pattern $last]} {
    lappend tails "chain $chain ends on $last"
  }
  foreach entry $entries {
    if {[string match u_reset_* [lindex $entry 2]]} {
      lappend reset_scanned "[lindex $entry 2] in chain $chain"
    }
  }
}
verdict [expr {![llength $tails]}] "no chain ends on a synchronizer's first stage" $tails
verdict [expr {![llength $reset_scanned]}] "no reset synchronizer flop in a chain" $reset_scanned

puts "$passes passed, $failures failed"
if {$failures} {
  exit 1
}
