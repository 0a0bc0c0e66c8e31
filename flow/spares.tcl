# after hold repair, from FROM_DB to TO_DB; the revision 1.1 functional ECO
# session sources it with its own database and report folder
if {![info exists ::r11_session]} {
  source flow/setup.tcl
  read_db $::env(FROM_DB)
  read_views
  set report_dir [file dirname $::env(TO_DB)]/reports
}
source flow/edit.tcl
file mkdir $report_dir
set die [$block getDieArea]
set core [$block getCoreArea]
set tile_size 48.0

proc is_cell {master} {
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    return 0
  }
  return [expr {![string match TAPCELL* $name] && ![string match FILLER* $name] && ![string match DECAP* $name]}]
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc tile_of {x y} {
  set column [expr {int(($x - [um [$::die xMin]]) / $::tile_size)}]
  set row [expr {int(($y - [um [$::die yMin]]) / $::tile_size)}]
  return "$column $row"
}

# existing instances locked
set old_places {}
set unplaced {}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$inst getName] is already in $::env(FROM_DB)"
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  if {[is_cell [$inst getMaster]]} {
    set cell_area [expr {$cell_area + [area_of [$inst getMaster]]}]
  }
  lappend old_places [list $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
  $inst setPlacementStatus LOCKED
}
if {[llength $unplaced]} {
  error "spares: [llength $unplaced] instances are not placed, first [lindex $unplaced 0]"
}
puts [format "spares: %d instances locked, cell area %.1f um2" [llength $old_places] $cell_area]

# free row space
# Every row line (one y) keeps its free intervals in dbu: the row pieces left
# between the macros, less every placed instance.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  set line [expr {([$box yMin] - [$core yMin]) / $row_height}]
  lappend pieces($line) [list [$box xMin] [$box xMax]]
  set line_orient($line) [$row getOrient]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set first [expr {max(0, ([$box yMin] - [$core yMin]) / $row_height)}]
  set last [expr {([$box yMax] - [$core yMin] - 1) / $row_height}]
  for {set line $first} {$line <= $last} {incr line} {
    lappend taken($line) [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set first [expr {max(0, ([$box yMin] - [$core yMin]) / $row_height)}]
  set last [expr {([$box yMax] - [$core yMin] - 1) / $row_height}]
  for {set line $first} {$line <= $last} {incr line} {
    lappend taken($line) [list [$box xMin] [$box xMax]]
  }
}
foreach line [array names pieces] {
  set free($line) {}
  set used [expr {[info exists taken($line)] ? [lsort -integer -index 0 $taken($line)] : {}}]
  foreach piece [lsort -integer -index 0 $pieces($line)] {
    lassign $piece start end
    foreach interval $used {
      lassign $interval low high
      if {$high <= $start || $low >= $end} {
        continue
      }
      if {$low > $start} {
        lappend free($line) [list $start $low]
      }
      set start [expr {max($start, $high)}]
    }
    if {$end > $start} {
      lappend free($line) [list $start $end]
    }
  }
}

# The free site nearest to a point whose centre lies inside a box, taken out
# of the free space. Returns x and the row line, or nothing.
proc take_site {width target_x target_y bounds} {
  lassign $bounds x_low y_low x_high y_high
  set best ""
  set best_cost ""
  set core_x [$::core xMin]
  set core_y [$::core yMin]
  set first [expr {max(0, int(ceil(double($y_low - $core_y - $::row_height / 2) / $::row_height)))}]
  set last [expr {int(floor(double($y_high - 1 - $core_y - $::row_height / 2) / $::row_height))}]
  for {set line $first} {$line <= $last} {incr line} {
    if {![info exists ::free($line)]} {
      continue
    }
    set centre_y [expr {$core_y + $line * $::row_height + $::row_height / 2}]
    set index 0
    foreach interval $::free($line) {
      lassign $interval start end
      set low [expr {max($start, $x_low - $width / 2)}]
      set high [expr {min($end - $width, $x_high - $width / 2 - 1)}]
      set low [expr {$core_x + (($low - $core_x + $::site_width - 1) / $::site_width) * $::site_width}]
      set high [expr {$core_x + (($high - $core_x) / $::site_width) * $::site_width}]
      if {$high >= $low} {
        set x [expr {$core_x + round(double($target_x - $width / 2 - $core_x) / $::site_width) * $::site_width}]
        set x [expr {min(max($x, $low), $high)}]
        set cost [expr {abs($x + $width / 2 - $target_x) + abs($centre_y - $target_y)}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best [list $x $line $index]
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best x line index
  lassign [lindex $::free($line) $index] start end
  set split {}
  if {$x > $start} {
    lappend split [list $start $x]
  }
  if {$x + $width < $end} {
    lappend split [list [expr {$x + $width}] $end]
  }
  set ::free($line) [lreplace $::free($line) $index $index {*}$split]
  return [list $x $line]
}

# fan-in of a set of instances, some levels of logic deep
proc fan_in {seeds depth} {
  set found {}
  set front $seeds
  foreach inst $seeds {
    dict set found [$inst getName] $inst
  }
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isSequential] || [$master isBlock] || [dict exists $found [$source getName]]} {
          continue
        }
        dict set found [$source getName] $source
        lappend next $source
      }
    }
    set front $next
  }
  return [dict values $found]
}

# groups where fixes are likely
# Each area is the named cells of its instances and the two levels of logic
# that feed them. Its groups go to the 12 um bins that hold most of those
# cells, one group to a bin. The candidate selects of the decoders are
# combinational and keep no names after flattening, so they are found from
# the registers that they load.
set bin_size 12.0
# area, groups, flop in each group, instances
set areas {
  register_port 4 1 {u_register_file.*}
  event_counters 3 1 {u_event_counters.*}
  settings_receiver 3 1 {u_settings_receiver.*}
  injector_control 8 1 {u_injector.u_phase_lock.* u_injector.u_cap_ring.* u_injector.g_row*.u_row.*}
  decoder0_select 3 0 {u_decoder0.pair_key_4* u_decoder0.pair_offset_4* u_decoder0.finalist_key_5* u_decoder0.finalist_offset_5* u_decoder0.winner_pattern_6*}
  decoder1_select 3 0 {u_decoder1.pair_key_4* u_decoder1.pair_offset_4* u_decoder1.finalist_key_5* u_decoder1.finalist_offset_5* u_decoder1.winner_pattern_6*}
}
set groups {}
set bins_taken {}
foreach {area count with_flop patterns} $areas {
  set seeds {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend seeds $inst
        break
      }
    }
  }
  if {![llength $seeds]} {
    error "spares: no instance of $area matches $patterns"
  }
  set bins {}
  foreach inst [fan_in $seeds 2] {
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set key "[expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]"
    if {[dict exists $bins $key]} {
      lassign [dict get $bins $key] cells sum_x sum_y
      dict set bins $key [list [expr {$cells + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    } else {
      dict set bins $key [list 1 $x $y]
    }
  }
  set ranked {}
  dict for {key entry} $bins {
    lappend ranked [list $key {*}$entry]
  }
  set ranked [lsort -integer -decreasing -index 1 [lsort -index 0 $ranked]]
  set index 0
  foreach entry $ranked {
    lassign $entry key cells sum_x sum_y
    if {$index == $count} {
      break
    }
    if {[dict exists $bins_taken $key]} {
      continue
    }
    dict set bins_taken $key $area
    set x [expr {$sum_x / $cells}]
    set y [expr {$sum_y / $cells}]
    lassign $key column row
    set bounds [list [expr {$column * $bin_size}] [expr {$row * $bin_size}] [expr {($column + 1) * $bin_size}] [expr {($row + 1) * $bin_size}]]
    lappend groups [list ${area}_$index $area $with_flop $x $y $bounds]
    incr index
  }
  puts "spares: $area, [llength $seeds] named instances over [dict size $bins] bins, $index groups"
}

# groups on the 24 um grid
# Every grid square from the die origin with at least 8 um of core in each
# direction takes one group at the middle of its core part, so every 48 um
# tile holds four.
set pitch 24.0
set core_x_low [um [$core xMin]]
set core_y_low [um [$core yMin]]
set core_x_high [um [$core xMax]]
set core_y_high [um [$core yMax]]
for {set row 0} {$row * $pitch < [um [$die yMax]]} {incr row} {
  for {set column 0} {$column * $pitch < [um [$die xMax]]} {incr column} {
    set x_low [expr {max($column * $pitch, $core_x_low)}]
    set x_high [expr {min(($column + 1) * $pitch, $core_x_high)}]
    set y_low [expr {max($row * $pitch, $core_y_low)}]
    set y_high [expr {min(($row + 1) * $pitch, $core_y_high)}]
    if {$x_high - $x_low < 8.0 || $y_high - $y_low < 8.0} {
      continue
    }
    lappend groups [list grid_${column}_$row grid 0 [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}] \
      [list [expr {$column * $pitch}] [expr {$row * $pitch}] [expr {($column + 1) * $pitch}] [expr {($row + 1) * $pitch}]]]
  }
}

# a tile that the grid leaves out, here the strip along the north core edge
set columns [expr {int(ceil([um [$die dx]] / $tile_size))}]
set tile_rows [expr {int(ceil([um [$die dy]] / $tile_size))}]
set covered {}
foreach group $groups {
  dict set covered [tile_of [lindex $group 3] [lindex $group 4]] 1
}
set excused {}
for {set row 0} {$row < $tile_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {[dict exists $covered "$column $row"]} {
      continue
    }
    set y_low [expr {max($row * $tile_size, $core_y_low)}]
    set y_high [expr {min(($row + 1) * $tile_size, $core_y_high)}]
    set x_low [expr {max($column * $tile_size, $core_x_low)}]
    set x_high [expr {min(($column + 1) * $tile_size, $core_x_high)}]
    lappend groups [list tile_${column}_$row tile 0 [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}] \
      [list [expr {$column * $tile_size}] [expr {$row * $tile_size}] [expr {($column + 1) * $tile_size}] [expr {($row + 1) * $tile_size}]]]
  }
}

# cells of a group
# A NAND2 with one input taken works as an inverter, so its inputs are tied
# high. Every other input is tied low. The AO22 stands in for a MUX2, since
# the kit's library has none.
set mix {
  inv_0 INVx2_ASAP7_75t_L
  inv_1 INVx2_ASAP7_75t_L
  nand2_0 NAND2x1_ASAP7_75t_L
  nand2_1 NAND2x1_ASAP7_75t_L
  nor2_0 NOR2x1_ASAP7_75t_L
  nor2_1 NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
}
set flop_master SDFHx1_ASAP7_75t_L

# groups placed
# Each cell takes the free site nearest the group's point inside the group's
# bin, grid square or tile, widest cell first.
set spares {}
set group_rows {}
foreach group $groups {
  lassign $group name kind with_flop x y bounds
  set members $mix
  if {$with_flop} {
    set members [concat [list flop $flop_master] $members]
  }
  lappend members tie_low TIELOx1_ASAP7_75t_L tie_high TIEHIx1_ASAP7_75t_L
  set ordered {}
  foreach {function master_name} $members {
    lappend ordered [list $function $master_name [[$db findMaster $master_name] getWidth]]
  }
  set ordered [lsort -integer -decreasing -index 2 $ordered]
  set dbu_bounds {}
  foreach value $bounds {
    lappend dbu_bounds [dbu $value]
  }
  set insts {}
  foreach entry $ordered {
    lassign $entry function master_name width
    set slot [take_site $width [dbu $x] [dbu $y] $dbu_bounds]
    if {$slot eq ""} {
      if {$kind eq "tile"} {
        break
      }
      error "spares: no free site for $function of group $name near ($x, $y)"
    }
    lassign $slot slot_x line
    set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${name}_$function]
    $inst setOrient $line_orient($line)
    $inst setLocation $slot_x [expr {[$core yMin] + $line * $row_height}]
    $inst setPlacementStatus PLACED
    dict set insts $function $inst
  }
  if {[dict size $insts] < [llength $ordered]} {
    foreach inst [dict values $insts] {
      odb::dbInst_destroy $inst
    }
    lappend excused "tile [join [tile_of $x $y] ,] has no free row space for a group"
    continue
  }
  set tie_low [new_net spare_${name}_low]
  set tie_high [new_net spare_${name}_high]
  [[dict get $insts tie_low] findITerm L] connect $tie_low
  [[dict get $insts tie_high] findITerm H] connect $tie_high
  dict for {function inst} $insts {
    if {[string match tie_* $function]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {[string match nand2_* $function] ? $tie_high : $tie_low}]
      }
    }
  }
  foreach net [list $tie_low $tie_high] {
    $net setDoNotTouch 1
  }
  dict for {function inst} $insts {
    lappend spares [list $inst $name]
  }
  lappend group_rows [list $name $kind $x $y [dict values $insts]]
}
puts "spares: [llength $group_rows] groups, [llength $spares] cells"

# legalize the spares alone
detailed_placement
check_placement

set moved {}
foreach entry $old_places {
  lassign $entry inst status location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved "[$inst getName] from $location to [$inst getLocation]"
  }
  $inst setPlacementStatus $status
}
if {[llength $moved]} {
  error "spares: [llength $moved] existing instances moved, first [lindex $moved 0]"
}

# global_connect skips dont_touch instances, so the spares are joined to the
# supplies first.
global_connect
set unpowered {}
foreach entry $spares {
  set inst [lindex $entry 0]
  foreach pin {VDD VSS} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $pin} {
      lappend unpowered "[$inst getName]/$pin"
    }
  }
}
if {[llength $unpowered]} {
  error "spares: [llength $unpowered] supply pins left open, first [lindex $unpowered 0]"
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net: the grid is not connected"
  }
}

# Spares are left FIRM, so that a later placement keeps them where the
# report puts them, and dont_touch, so that repair neither sizes nor removes
# them. The flops get dont_touch as well: it would keep them off a tree that
# the builder makes, but no tree is built after this stage.
foreach entry $spares {
  set inst [lindex $entry 0]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# reports
set csv [open $report_dir/spares.csv w]
puts $csv "name,master,group,x,y,tile"
set spare_area 0.0
set by_tile {}
foreach entry $spares {
  lassign $entry inst group
  set master [$inst getMaster]
  set area [area_of $master]
  set spare_area [expr {$spare_area + $area}]
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set tile [tile_of [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  puts $csv [format "%s,%s,%s,%.3f,%.3f,%s" [$inst getName] [$master getName] $group [um $x] [um $y] [join $tile _]]
  dict set tiles_of_group $group [join $tile _] 1
  if {![dict exists $by_tile $tile]} {
    dict set by_tile $tile {0 0 0.0}
  }
  lassign [dict get $by_tile $tile] groups_in cells area_in
  dict set by_tile $tile [list $groups_in [expr {$cells + 1}] [expr {$area_in + $area}]]
}
close $csv

set summary [open $report_dir/spares.txt w]
proc say {text} {
  puts $text
  puts $::summary $text
}
say [format "%-22s %-18s %6s %9s %16s %6s %9s" group kind cells "area um2" "centre x, y um" tile "from point"]
foreach row $group_rows {
  lassign $row name kind x y insts
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  set spread 0.0
  foreach inst $insts {
    set area [expr {$area + [area_of [$inst getMaster]]}]
    set box [$inst getBBox]
    set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set sum_x [expr {$sum_x + $centre_x}]
    set sum_y [expr {$sum_y + $centre_y}]
    set spread [expr {max($spread, abs($centre_x - $x) + abs($centre_y - $y))}]
  }
  set count [llength $insts]
  set tile [join [dict keys [dict get $tiles_of_group $name]] " "]
  say [format "%-22s %-18s %6d %9.3f %16s %6s %7.1f um" $name $kind $count $area \
    [format "%.1f, %.1f" [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $tile $spread]
  if {[llength [dict keys [dict get $tiles_of_group $name]]] != 1} {
    error "spares: group $name spans tiles $tile"
  }
  lassign [split $tile _] column tile_row
  lassign [dict get $by_tile "$column $tile_row"] groups_in cells area_in
  dict set by_tile "$column $tile_row" [list [expr {$groups_in + 1}] $cells $area_in]
}

say ""
say [format "%-6s %-16s %6s %6s %9s" tile "x, y um" groups cells "area um2"]
set bare {}
for {set row [expr {$tile_rows - 1}]} {$row >= 0} {incr row -1} {
  for {set column 0} {$column < $columns} {incr column} {
    set entry [expr {[dict exists $by_tile "$column $row"] ? [dict get $by_tile "$column $row"] : {0 0 0.0}}]
    lassign $entry groups_in cells area_in
    say [format "%-6s %-16s %6d %6d %9.3f" "$column,$row" \
      [format "%.0f-%.0f, %.0f-%.0f" [expr {$column * $tile_size}] [expr {min(($column + 1) * $tile_size, [um [$die dx]])}] \
        [expr {$row * $tile_size}] [expr {min(($row + 1) * $tile_size, [um [$die dy]])}]] $groups_in $cells $area_in]
    if {!$groups_in} {
      lappend bare "$column,$row"
    }
  }
}
foreach line $excused {
  say "excused: $line"
}

set share [expr {100.0 * $spare_area / $cell_area}]
say ""
say [format "spares: %d cells in %d groups, %.2f um2, %.2f%% of the %.1f um2 of cells before them" \
  [llength $spares] [llength $group_rows] $spare_area $share $cell_area]
close $summary
if {[llength $bare] > [llength $excused]} {
  error "spares: tiles [join $bare " "] hold no group"
}
if {$share > 1.0} {
  error [format "spares: %.2f%% of the cell area, above 1%%" $share]
}

if {![info exists ::r11_session]} {
  write_db $::env(TO_DB)
}
