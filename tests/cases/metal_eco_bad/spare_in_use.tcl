# Put spare_25_2 to use, as an earlier fix would

set inst [[ord::get_db_block] findInst spare_25_2]
set iterm [$inst findITerm A]
$inst setDoNotTouch 0
[$iterm getNet] setDoNotTouch 0
$iterm disconnect
$iterm connect [[ord::get_db_block] findNet ring_in_valid]
