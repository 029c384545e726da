# Access points of one master's pins

set platform $::env(PLATFORM_DIR)
set master $::env(ACCESS_MASTER)
set out $::env(STAGE_OUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lib $::env(LAYOUT_LIBS) {
    if {[string match *_INVBUF_RVT_* $lib]} {
        read_liberty $lib
    }
}

# write a chain of four instances of the master
set netlist $out/access_$master.v
set handle [open $netlist w]
puts $handle "module access (a, y);\ninput a;\noutput y;\nwire n0, n1, n2;"
set nets {a n0 n1 n2 y}
for {set index 0} {$index < 4} {incr index} {
    puts $handle "$master u$index (.A([lindex $nets $index]), .Y([lindex $nets [expr {$index + 1}]]));"
}
puts $handle "endmodule"
close $handle
read_verilog $netlist
link_design access

# Place the four on both row orientations and on both phases of the M1 tracks against the sites, which
# gives each pattern of pins that the router can meet.
initialize_floorplan -site asap7sc7p5t -die_area {0 0 10.8 2.7} -core_area {0 0 10.8 2.7}
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set rows [$block getRows]
set places {}
foreach row [lrange $rows 0 1] {
    lassign [$row getOrigin] x y
    foreach site {20 41} {
        lappend places [list [expr {$x + $site * 54}] $y [$row getOrient]]
    }
}
foreach inst [$block getInsts] place $places {
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "placed [$inst getName] at $x $y $orient"
}
set_routing_layers -signal M2-M7
pin_access
