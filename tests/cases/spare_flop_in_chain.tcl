# The first spare flop stitched into the chain of its nearest chain flop,
# with the chain table to match, written to BROKEN_DB and BROKEN_CHAINS for
# the final scan check
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set spare ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  error "case: no spare flop in $::env(SCAN_DB)"
}

set in [open $::env(CHAINS)]
set lines [split [string trim [read $in]] "\n"]
close $in
lassign [$spare getLocation] spare_x spare_y
set best ""
set best_distance ""
set index 0
foreach line [lrange $lines 1 end] {
  incr index
  regexp {^(\d+),(\d+),(\d+),(.+)$} $line -> chain group position name
  set next [lindex $lines [expr {$index + 1}]]
  if {$next eq "" || [lindex [split $next ,] 0] ne $chain} {
    continue
  }
  lassign [[$block findInst $name] getLocation] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$best_distance eq "" || $distance < $best_distance} {
    set best_distance $distance
    set best $index
  }
}
regexp {^(\d+),(\d+),(\d+),(.+)$} [lindex $lines $best] -> chain group position name
set flop [$block findInst $name]
regexp {^\d+,\d+,\d+,(.+)$} [lindex $lines [expr {$best + 1}]] -> follower_name
set follower [$block findInst $follower_name]

$spare setDoNotTouch 0
[[$spare findITerm CLK] getNet] setDoNotTouch 0
foreach pin {CLK SE} {
  set net [[$flop findITerm $pin] getNet]
  [$spare findITerm $pin] disconnect
  [$spare findITerm $pin] connect $net
}
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect [[$flop findITerm QN] getNet]
set stitch [odb::dbNet_create $block spare_stitch]
$stitch setSigType SIGNAL
[$spare findITerm QN] connect $stitch
[$follower findITerm SI] disconnect
[$follower findITerm SI] connect $stitch
puts "case: [$spare getName] stitched into chain $chain after $name"

set out [open $::env(BROKEN_CHAINS) w]
puts $out [lindex $lines 0]
foreach line [lrange $lines 1 end] {
  regexp {^(\d+),(\d+),(\d+),(.+)$} $line -> line_chain line_group line_position line_name
  if {$line_chain == $chain && $line_position > $position} {
    incr line_position
  }
  puts $out "$line_chain,$line_group,$line_position,$line_name"
  if {$line_chain == $chain && $line_name eq $name} {
    puts $out "$chain,$group,[expr {$position + 1}],[$spare getName]"
  }
}
close $out

write_db $::env(BROKEN_DB)
