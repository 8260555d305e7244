# a spare flop clocked from the net that clocks a macro
set found NULL
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getName] ne "clk"} {
      set found $net
      break
    }
  }
  if {$found ne "NULL"} break
}
if {$found eq "NULL"} {
  utl::error FLW 132 "no macro clock net"
}
move_pin [[spare_of SDFH] findITerm CLK] $found
