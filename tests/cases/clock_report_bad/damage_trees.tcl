# Layout with a collapsed ring_clk tree and late context SRAM clocks

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

proc mux_output {name} {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "$name drives nothing"
}

# Move every load of the ring_clk tree's buffers onto the clock mux output, as before the tree was built.
set root [mux_output u_ring_clk_mux.u_select]
set work [list $root]
set moved 0
while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend work [$pin getNet]
                }
            }
        } elseif {$net ne $root} {
            $iterm disconnect
            $iterm connect $root
            incr moved
        }
    }
}
puts "moved $moved ring_clk pins onto the root"

# Clock both context SRAMs through eight more buffers, well after their registers.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach name {u_ctx_pipe.u_ctx_bank0.u_ram u_ctx_pipe.u_ctx_bank1.u_ram} {
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found x y
    set net [$pin getNet]
    $pin disconnect
    for {set stage 0} {$stage < 8} {incr stage} {
        set inst [odb::dbInst_create $block $buffer "${name}_late_$stage"]
        $inst setLocation [expr {$x - $x % 54}] [expr {$y - $y % 270}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block "${name}_late_net_$stage"]
        [$inst findITerm Y] connect $net
    }
    $pin connect $net
}

# Drop the wires, which no longer reach every pin, so that the damaged copy is timed from placement.
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_def $::env(BAD_DEF)
