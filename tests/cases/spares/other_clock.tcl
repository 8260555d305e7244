# a spare flop clocked from an axi_clk leaf
set net [[[ord::get_db_block] findBTerm axi_clk] getNet]
set leaf NULL
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set candidate [[$inst findITerm CLK] getNet]
  if {$candidate eq "NULL"} continue
  set driver $candidate
  for {set depth 0} {$depth < 64 && $driver ne $net} {incr depth} {
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    if {$next eq "NULL"} break
    set driver $next
  }
  if {$driver eq $net} {
    set leaf $candidate
    break
  }
}
if {$leaf eq "NULL"} {
  utl::error FLW 133 "no axi_clk leaf"
}
move_pin [[spare_of SDFH] findITerm CLK] $leaf
