# Layout with two spare buffers in use

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# find the free spare buffers
# A spare is free while every signal pin is open or on a spare tie net.
set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {![string match tie_spare_low_* [[$iterm getNet] getName]]} {
            set used 1
        }
    }
    if {!$used} {
        lappend free [list [$inst getName] $inst]
    }
}
if {[llength $free] < 2} {
    error "fewer than two free spare buffers"
}
set free [lsort -dictionary -index 0 $free]
set delay [lindex $free 0 1]
set stray [lindex $free 1 1]

# Pick the register nearest the first spare whose D pin is driven by a cell. First stages and spares are left
# out, so that the pin has a hold check in both modes.
lassign [$delay getLocation] spare_x spare_y
set chosen ""
set nearest ""
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || [string match *sync_meta* $name]} continue
    set master [[$inst getMaster] getName]
    if {![string match *DFF* $master] && ![string match SDF* $master]} continue
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
    set driven 0
    foreach iterm [[$data getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driven 1
        }
    }
    if {!$driven} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set chosen $inst
    }
}
if {$chosen eq ""} {
    error "no register with a driven D pin"
}

# Put the first spare in front of that D pin.
set data [$chosen findITerm D]
set data_net [$data getNet]
set delayed_net [odb::dbNet_create $block bad_spare_delayed]
set delay_input [$delay findITerm A]
$delay_input disconnect
$delay_input connect $data_net
[$delay findITerm Y] connect $delayed_net
$data disconnect
$data connect $delayed_net
puts [format "delayed %s/D through %s, %.3f um away, from net %s" [$chosen getName] [$delay getName] \
    [expr {$nearest / 1000.0}] [$data_net getName]]

# Move the input of the second spare onto the fc_rst_n port, whose hold is false in both modes, and leave
# its output open.
set reset_net [[$block findBTerm fc_rst_n] getNet]
set stray_input [$stray findITerm A]
$stray_input disconnect
$stray_input connect $reset_net
puts "strayed [$stray getName]/A onto net [$reset_net getName], output open"

# Drop the wires, which no longer reach every pin, so that the damaged copy is timed from placement.
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_def $::env(BAD_DEF)
