# a spare flop clocked from the branch that feeds the clock gates
set found NULL
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set found [[$inst findITerm CLK] getNet]
  break
}
if {$found eq "NULL"} {
  utl::error FLW 135 "no clock gate"
}
move_pin [[spare_of SDFH] findITerm CLK] $found
