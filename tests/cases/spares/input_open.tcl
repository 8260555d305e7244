# one input of a spare AOI22 is left open
set gate [spare_of AOI22]
free_pin [$gate findITerm B2]
[$gate findITerm B2] disconnect
