# a spare flop clocked behind a clock gate
move_pin [[spare_of SDFH] findITerm CLK] [leaf_driven_by ICG*]
