source $::env(FLOW_SCRIPTS)/load.tcl

read_libraries
read_layouts
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 1 "no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# swap every flop for its scan twin
# SDFHx* holds QN = !D with SE low, exactly as DFFHQNx*, so the logic keeps its sense and only the chains invert.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.+)$} $master -> drive flavour]} {
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      utl::error FLW 2 "no scan flop for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      set iterm [$inst findITerm $pin]
      dict set nets $pin [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    utl::error FLW 3 "[$inst getName] is a $master, which has no scan replacement in this flow"
  }
}

set remaining [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$remaining != 0} {
  utl::error FLW 4 "$remaining flops left without scan"
}
utl::info FLW 5 "scan swap: $swapped flops replaced by SDFH"

save_stage 2_1_scan
