# a spare inverter loses its VDD connection
set gate [spare_of INVx2]
free_pin [$gate findITerm VDD]
[$gate findITerm VDD] disconnect
