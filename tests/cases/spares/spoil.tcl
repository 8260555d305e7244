read_db $::env(SPOIL_FROM)
source $::env(FLOW_SCRIPTS)/spares.tcl
set block [ord::get_db_block]

proc spare_of {master} {
  foreach inst [spare_cells] {
    if {[string match $master* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  utl::error FLW 130 "no spare $master"
}

# the clock leaf of the first register of the design with a cell matching pattern on its clock path
proc leaf_driven_by {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    set net $leaf
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstDriverInst]
      if {$driver eq "NULL"} break
      if {[string match $pattern [[$driver getMaster] getName]]} {
        return $leaf
      }
      set next NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set next [$iterm getNet]
        }
      }
      set net $next
    }
  }
  utl::error FLW 131 "no register leaf behind $pattern"
}

# odb refuses to change a dont_touch net or instance, so the spoiled pin's are lifted first
proc free_pin {iterm} {
  [$iterm getInst] setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}

proc move_pin {iterm net} {
  free_pin $iterm
  $iterm disconnect
  $iterm connect $net
}

source $::env(SPOIL_CASE)
write_db $::env(SPOIL_TO)
