# a spare flop clocked from the net ahead of the last repeater of a macro's or block's clock chain
set found NULL
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getName] eq "clk"} continue
    set driver [$net getFirstDriverInst]
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
      set found [[$driver findITerm A] getNet]
      break
    }
  }
  if {$found ne "NULL"} break
}
if {$found eq "NULL"} {
  utl::error FLW 134 "no clock chain ahead of a macro"
}
move_pin [[spare_of SDFH] findITerm CLK] $found
