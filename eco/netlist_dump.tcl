# Net drivers and register names of a database, for eco/cone_patch.py
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(DUMP) w]
puts $out "net\tdriver"
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]\t[[$iterm getMTerm] getName]"
      break
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver "port\t[$bterm getName]"
      }
    }
  }
  puts $out "[$net getName]\t$driver"
}
close $out
