# a spare flop's scan enable is tied high
set flop [spare_of SDFH]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] spoiled_spare_high]
set location [$flop getLocation]
$tie setLocation [lindex $location 0] [lindex $location 1]
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block spoiled_spare_high]
[$tie findITerm H] connect $net
move_pin [$flop findITerm SE] $net
