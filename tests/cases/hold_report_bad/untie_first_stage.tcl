# Layout with a synchronizer first stage whose SE is tied low

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# Take the SE pin of the first first stage off the scan enable and tie it low, so that the flop would take D
# in shift mode and the mode's hold exception on D no longer holds.
set stage ""
foreach inst [$block getInsts] {
    if {[string match *sync_meta* [$inst getName]]} {
        set stage $inst
        break
    }
}
if {$stage eq ""} {
    error "no synchronizer first stage"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] bad_first_stage_tie]
set net [odb::dbNet_create $block bad_first_stage_low]
[$tie findITerm L] connect $net
set select [$stage findITerm SE]
$select disconnect
$select connect $net
$tie setLocation {*}[$stage getLocation]
$tie setPlacementStatus PLACED
puts "tied [$stage getName]/SE low"

write_def $::env(BAD_DEF)
