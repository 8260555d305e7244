# a spare NAND2 drives the input of a spare inverter
set gate [spare_of NAND2]
set load [spare_of INVx2]
set net [odb::dbNet_create $block spoiled_spare_output]
move_pin [$gate findITerm Y] $net
move_pin [$load findITerm A] $net
