# Metal ECO patch reader

namespace eval eco_patch {
    variable path ""
    variable line 0
    variable arguments {spare 2 net 1 cut 1 connect 2}
}

# Stop reading, with the place of the fault.
proc eco_patch::fail {reason} {
    variable path
    variable line
    if {$line > 0} {
        error "$path line $line: $reason"
    }
    error "$path: $reason"
}

proc eco_patch::is_spare_name {name} {
    regexp {^spare_[0-9]+_[0-9]+$} $name
}

# A tie net is driven by a spare tie cell (tie_spare_*), whatever the net is called.
proc eco_patch::is_tie_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match tie_spare_* [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

# Find the instance and terminal of a word INST/PIN.
proc eco_patch::find_pin {word} {
    if {![regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
        fail "'$word' is not of the form INST/PIN"
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "no instance named $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        fail "$inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
        fail "$word is a supply pin"
    }
    return [list $inst $iterm]
}

# The net of a pin as the patch has left it so far, or "" for none.
proc eco_patch::net_of {key iterm} {
    variable pin_net
    if {![dict exists $pin_net $key]} {
        set net [$iterm getNet]
        dict set pin_net $key [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict get $pin_net $key
}

# Load the drivers and loads of a net of the layout, once.
proc eco_patch::load_net {name} {
    variable drivers
    variable loads
    if {[dict exists $drivers $name]} {
        return
    }
    set driving {}
    set loading {}
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} {
                lappend driving $key
            } else {
                lappend loading $key
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend driving "port [$bterm getName]"
            } else {
                lappend loading "port [$bterm getName]"
            }
        }
    }
    dict set drivers $name $driving
    dict set loads $name $loading
}

proc eco_patch::move_pin {key iterm from to} {
    variable pin_net
    variable drivers
    variable loads
    set side [expr {[$iterm isOutputSignal] ? "drivers" : "loads"}]
    if {$from ne ""} {
        load_net $from
        dict set $side $from [lsearch -all -inline -exact -not [dict get [set $side] $from] $key]
    }
    if {$to ne ""} {
        load_net $to
        dict lappend $side $to $key
    }
    dict set pin_net $key $to
}

# Say why a spare is in use: a signal pin on a net other than a tie net.
proc eco_patch::spare_use {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ![is_tie_net [$net getName]]} {
            return "pin [[$iterm getMTerm] getName] is on net [$net getName]"
        }
    }
    return ""
}

# Read a patch against the loaded layout and return its edits in file order: {spare INST}, {net NAME},
# {cut INST PIN} and {connect INST PIN NET}. Each line is checked on the connections that the lines before it leave,
# and the whole patch is checked again at its end, so a patch that fails changes nothing.
proc read_eco_patch {file} {
    namespace upvar eco_patch path path line line pin_net pin_net drivers drivers loads loads \
        arguments arguments
    set path $file
    set line 0
    set pin_net [dict create]
    set drivers [dict create]
    set loads [dict create]
    set block [ord::get_db_block]
    if {[catch {open $file} channel]} {
        eco_patch::fail "can't be read"
    }
    set text [read $channel]
    close $channel

    set edits {}
    set taken [dict create]
    set new_nets [dict create]
    set connected [dict create]
    set cut [dict create]
    set touched [dict create]

    foreach text_line [split $text \n] {
        incr line
        set words [regexp -all -inline {\S+} [regsub {#.*$} $text_line ""]]
        if {![llength $words]} continue
        set command [lindex $words 0]
        if {![dict exists $arguments $command]} {
            eco_patch::fail "unknown command '$command'"
        }
        if {[llength $words] - 1 != [dict get $arguments $command]} {
            eco_patch::fail "$command takes [dict get $arguments $command] words, not [expr {[llength $words] - 1}]"
        }
        switch $command {
            spare {
                lassign [lrange $words 1 end] name master_name
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    eco_patch::fail "no instance named $name"
                }
                if {![eco_patch::is_spare_name $name]} {
                    eco_patch::fail "$name is not a spare"
                }
                set master [[$inst getMaster] getName]
                if {$master ne $master_name} {
                    eco_patch::fail "$name is $master, not $master_name"
                }
                if {[dict exists $taken $name]} {
                    eco_patch::fail "$name is already taken on line [dict get $taken $name]"
                }
                set use [eco_patch::spare_use $inst]
                if {$use ne ""} {
                    eco_patch::fail "$name is already in use in the start layout: $use"
                }
                dict set taken $name $line
                lappend edits [list spare $name]
            }
            net {
                set name [lindex $words 1]
                if {[$block findNet $name] ne "NULL" || [dict exists $new_nets $name]} {
                    eco_patch::fail "net $name already exists"
                }
                if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
                    eco_patch::fail "net name $name is not a plain name (letters, digits and _)"
                }
                dict set new_nets $name $line
                eco_patch::load_net $name
                lappend edits [list net $name]
            }
            cut {
                lassign [eco_patch::find_pin [lindex $words 1]] inst iterm
                set inst_name [$inst getName]
                set pin_name [[$iterm getMTerm] getName]
                set word $inst_name/$pin_name
                set from [eco_patch::net_of $word $iterm]
                if {$from eq ""} {
                    eco_patch::fail "$word is on no net"
                }
                if {[eco_patch::is_spare_name $inst_name] && [eco_patch::is_tie_net $from]} {
                    eco_patch::fail "$word is tied on $from: a spare's input leaves its tie net by connect"
                }
                if {[eco_patch::is_spare_name $inst_name] && ![dict exists $taken $inst_name]} {
                    eco_patch::fail "$inst_name is not taken by a spare line"
                }
                eco_patch::move_pin $word $iterm $from ""
                dict set cut $word [list $line $iterm]
                dict set touched $from 1
                lappend edits [list cut $inst_name $pin_name]
            }
            connect {
                lassign [lrange $words 1 end] pin_word net_name
                lassign [eco_patch::find_pin $pin_word] inst iterm
                set inst_name [$inst getName]
                set pin_name [[$iterm getMTerm] getName]
                set word $inst_name/$pin_name
                set net [$block findNet $net_name]
                if {$net eq "NULL" && ![dict exists $new_nets $net_name]} {
                    eco_patch::fail "no net named $net_name"
                }
                if {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] in {POWER GROUND})} {
                    eco_patch::fail "$net_name is a supply net"
                }
                set spare [eco_patch::is_spare_name $inst_name]
                if {$spare && ![dict exists $taken $inst_name]} {
                    eco_patch::fail "$inst_name is not taken by a spare line"
                }
                set from [eco_patch::net_of $word $iterm]
                if {$from ne "" && !($spare && [eco_patch::is_tie_net $from])} {
                    eco_patch::fail "$word is on net $from: cut it first"
                }
                dict set connected $word $line
                if {$from eq $net_name} {
                    continue
                }
                eco_patch::load_net $net_name
                if {[$iterm isOutputSignal]} {
                    set driving [dict get $drivers $net_name]
                    if {[llength $driving]} {
                        eco_patch::fail "net $net_name already has a driver ([lindex $driving 0])"
                    }
                }
                eco_patch::move_pin $word $iterm $from $net_name
                dict unset cut $word
                dict set touched $net_name 1
                if {$from ne ""} {
                    dict set touched $from 1
                }
                lappend edits [list connect $inst_name $pin_name $net_name]
            }
        }
    }

    # check what the patch leaves
    set line 0
    if {![llength $edits]} {
        eco_patch::fail "changes nothing"
    }
    dict for {word place} $cut {
        lassign $place cut_line iterm
        if {[$iterm isInputSignal]} {
            eco_patch::fail "$word is cut on line $cut_line and left on no net"
        }
    }
    dict for {name taken_line} $taken {
        set inst [$block findInst $name]
        set drives 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set word "$name/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal] && [eco_patch::net_of $word $iterm] ne ""} {
                set drives 1
            }
            if {[$iterm isInputSignal] && ![dict exists $connected $word]} {
                eco_patch::fail "$word of the spare taken on line $taken_line is not connected by the patch"
            }
        }
        if {!$drives} {
            eco_patch::fail "the spare $name taken on line $taken_line drives no net"
        }
    }
    foreach name [dict keys $touched] {
        set driving [dict get $drivers $name]
        set loading [dict get $loads $name]
        if {[llength $loading] && ![llength $driving]} {
            eco_patch::fail "net $name is left with loads and no driver"
        }
        if {[dict exists $new_nets $name] && ![llength $loading]} {
            eco_patch::fail "new net $name drives nothing"
        }
    }
    dict for {name net_line} $new_nets {
        if {![dict exists $touched $name]} {
            eco_patch::fail "new net $name of line $net_line is not connected"
        }
    }
    puts [format "metal eco patch: %s, spares %d, new nets %d, cuts %d, connections %d" $file \
        [dict size $taken] [dict size $new_nets] [llength [lsearch -all -index 0 $edits cut]] \
        [llength [lsearch -all -index 0 $edits connect]]]
    return $edits
}
