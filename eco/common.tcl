proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc report_state {when} {
  puts "r11 $when"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

proc is_physical {master} {
  return [expr {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]}]
}

# place and master of every cell of the start, fill aside
proc start_snapshot {} {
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

proc write_start_snapshot {state path} {
  set out [open $path w]
  puts $out "instance\tmaster\tx\ty\torient"
  dict for {name entry} $state {
    puts $out "$name\t[join $entry "\t"]"
  }
  close $out
}

proc read_start_snapshot {path} {
  set state {}
  set in [open $path]
  gets $in header
  while {[gets $in line] >= 0} {
    set fields [split $line "\t"]
    dict set state [lindex $fields 0] [lrange $fields 1 end]
  }
  close $in
  return $state
}

# every start cell stands where it stood; a changed master is a resize
proc check_start {start} {
  set moved {}
  set resized 0
  dict for {name entry} $start {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign $entry master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      lappend moved $name
    }
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
  }
  if {[llength $moved]} {
    error "r11: [llength $moved] start cells moved, first [lindex $moved 0]"
  }
  puts "r11: no start cell moved, $resized resized"
}

proc has_sinks {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && ![$master isBlock] && ![is_physical $master] && ![$inst isDoNotTouch]}]
}

# combinational cells whose outputs reach nothing
proc dead_instances {} {
  set dead {}
  foreach inst [$::block getInsts] {
    if {![is_logic $inst]} {
      continue
    }
    set outputs 0
    set live 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && [has_sinks $net]} {
        set live 1
      }
    }
    if {$outputs && !$live} {
      dict set dead [$inst getName] 1
    }
  }
  return $dead
}

# Cells that the edits left without a load are removed, again and again, but
# none that had no load before.
proc sweep_dead {dead_before} {
  set removed {}
  while 1 {
    set dead [dead_instances]
    set count 0
    dict for {name -} $dead {
      if {[dict exists $dead_before $name]} {
        continue
      }
      set inst [$::block findInst $name]
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets $net
          dict set ::touched_nets [$net getName] 1
        }
      }
      lappend removed [list $name [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          dict unset ::touched_nets [$net getName]
          odb::dbNet_destroy $net
        }
      }
      incr count
    }
    if {!$count} {
      break
    }
  }
  return $removed
}

proc edit_reference {reference} {
  lassign $reference kind name pin
  switch -- $kind {
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        error "r11: no net $name"
      }
      return $net
    }
    register {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "r11: no register $name"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block r11_net_[incr ::net_index]]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "r11: no port $name"
      }
      # behind an input buffer, the logic takes the buffer's output
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          return [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
    constant {
      set master [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set index [incr ::tie_index]
      set tie [odb::dbInst_create $::block [$::db findMaster $master] r11_tie_$index]
      set net [odb::dbNet_create $::block r11_tie_net_$index]
      [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
      lappend ::new_cells $tie
      return $net
    }
    cell {
      return [dict get $::outputs "$name $pin"]
    }
  }
  error "r11: unparsed reference $reference"
}

proc split_edit {line} {
  return $line
}

# Each new cell goes to the mean place of the placed cells and ports it
# connects to, in a few passes, since new cells feed each other.
proc place_new_cells {cells} {
  set placed {}
  for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $cells {
      set x 0.0
      set y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[$other_inst isPlaced] || [dict exists $placed [$other_inst getName]]} {
            lassign [$other_inst getLocation] other_x other_y
            set x [expr {$x + $other_x}]
            set y [expr {$y + $other_y}]
            incr count
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set x [expr {$x + [$box xCenter]}]
          set y [expr {$y + [$box yCenter]}]
          incr count
        }
      }
      if {$count} {
        $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
        dict set placed [$inst getName] 1
      }
    }
  }
  foreach inst $cells {
    if {![dict exists $placed [$inst getName]]} {
      error "r11: no place found for [$inst getName]"
    }
    $inst setPlacementStatus PLACED
  }
}

# Legalization moves only cells that are not in the start: every start cell
# is locked around it and gets its own status back.
proc legalize_new {start} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement {60 30}
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement
  check_start $start
}

# The new flop takes the clock leaf, scan enable and chain place of the
# nearest chained register-file flop, and goes in after it.
proc join_chain {flop chain_file new_chain_file} {
  set in [open $chain_file]
  set header [gets $in]
  set rows {}
  while {[gets $in line] >= 0} {
    lappend rows [split $line ","]
  }
  close $in
  lassign [$flop getLocation] flop_x flop_y
  set best ""
  set best_distance ""
  for {set index 0} {$index < [llength $rows] - 1} {incr index} {
    lassign [lindex $rows $index] chain group position name
    lassign [lindex $rows [expr {$index + 1}]] next_chain
    if {$next_chain != $chain || ![string match u_register_file.* $name]} {
      continue
    }
    lassign [[$::block findInst $name] getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "r11: no chained register-file flop for [$flop getName]"
  }
  set previous [$::block findInst [lindex $rows $best 3]]
  set next [$::block findInst [lindex $rows [expr {$best + 1}] 3]]
  [$flop findITerm CLK] connect [[$previous findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  set next_si [$next findITerm SI]
  set chain_net [$next_si getNet]
  $next_si disconnect
  [$flop findITerm SI] connect $chain_net
  $next_si connect [[$flop findITerm QN] getNet]
  foreach net [list $chain_net [[$flop findITerm QN] getNet] [[$previous findITerm CLK] getNet] [[$previous findITerm SE] getNet]] {
    dict set ::touched_nets [$net getName] 1
  }
  puts "r11: [$flop getName] joins chain [lindex $rows $best 0] after [$previous getName]"

  # the chain table, positions counted again
  set out [open $new_chain_file w]
  puts $out $header
  set position 0
  set last_chain ""
  foreach row [linsert $rows [expr {$best + 1}] [list [lindex $rows $best 0] [lindex $rows $best 1] 0 [$flop getName]]] {
    lassign $row chain group - name
    if {$chain ne $last_chain} {
      set position 0
      set last_chain $chain
    }
    puts $out "$chain,$group,$position,$name"
    incr position
  }
  close $out
}

proc save_touched {path} {
  set out [open $path w]
  foreach name [lsort [dict keys $::touched_nets]] {
    puts $out $name
  }
  close $out
}

# Every net on a new, removed, resized or rejoined pin loses its wires and is
# routed again.
proc clear_touched_wires {} {
  set cleared 0
  foreach name [dict keys $::touched_nets] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "r11: wires of $cleared nets cleared"
  return $cleared
}

proc cell_names {} {
  set names {}
  foreach inst [$::block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# nets of cells that a repair added count as touched
proc mark_new_cells {before} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    incr count
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched_nets [$net getName] 1
      }
    }
  }
  puts "r11: $count cells added by repair"
}

# start cells are dont_touch while the resizer works
proc protect_start {start} {
  set protected {}
  dict for {name -} $start {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend protected $inst
    }
  }
  return $protected
}

# nets that a start cell or a port drives are dont_touch while the resizer
# works, so that it buffers only the nets of the new cells
proc protect_start_nets {start} {
  set protected {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {[llength [$net getBTerms]] > 0
        || ($driver ne "NULL" && [dict exists $start [[$driver getInst] getName]])} {
      $net setDoNotTouch 1
      lappend protected $net
    }
  }
  return $protected
}

proc release_start_nets {protected} {
  foreach net $protected {
    $net setDoNotTouch 0
  }
}

proc release_start {protected} {
  foreach inst $protected {
    $inst setDoNotTouch 0
  }
}

# A resized start cell stays only where its new outline overlaps no
# neighbour, since no start cell may move.
proc settle_resized {start} {
  set rows {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set kept 0
  set reverted 0
  dict for {name entry} $start {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] eq [lindex $entry 0]} {
      continue
    }
    set box [$inst getBBox]
    set clash 0
    foreach other [dict get $rows [$box yMin]] {
      lassign $other x_min x_max other_inst
      if {$other_inst ne $inst && $x_min < [$box xMax] && $x_max > [$box xMin]} {
        set clash 1
        break
      }
    }
    if {$clash} {
      $inst swapMaster [$::db findMaster [lindex $entry 0]]
      incr reverted
    } else {
      incr kept
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set ::touched_nets [$net getName] 1
        }
      }
    }
  }
  puts "r11: $kept start cells resized in place, $reverted given their size back"
}

proc read_touched {path} {
  set touched {}
  set in [open $path]
  while {[gets $in name] >= 0} {
    dict set touched $name 1
  }
  close $in
  return $touched
}
