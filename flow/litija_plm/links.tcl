# litija_plm link registers: found from each partition's pins, and placement guides for them

proc is_repeater_cell {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_flop_cell {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    list [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}]
}

proc pin_centre_um {iterm} {
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $units}] [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# input pins of other cells reached from a net through buffers and inverters
proc loads_beyond_repeaters {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater_cell $inst]} {
                set out [output_iterm $inst]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# the output pin of another cell that drives a net through buffers and inverters
proc driver_beyond_repeaters {net} {
    for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![is_repeater_cell $inst]} {
            return $driver
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
    }
    return NULL
}

# The top's registers on one partition's links: those that take its outputs
# (capture), those that drive its inputs (launch), and the one behind its
# core_sync_rst_n (reset). A capture register whose output reaches only the
# D pin of one more register, or a launch register fed straight by another,
# is a repeater stage, and the register beyond it is the hub's.
proc partition_link_registers {partition} {
    set capture {}
    set launch {}
    set reset {}
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] && [string match up_* $pin]} {
            foreach load [loads_beyond_repeaters $net] {
                if {[is_flop_cell [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
                    dict set capture [[$load getInst] getName] 1
                }
            }
        } elseif {[$iterm isInputSignal] && ([string match dn_* $pin] || [string match up_gnt* $pin])} {
            set driver [driver_beyond_repeaters $net]
            if {$driver ne "NULL" && [is_flop_cell [$driver getInst]]} {
                dict set launch [[$driver getInst] getName] 1
            }
        } elseif {[$iterm isInputSignal] && $pin eq "core_sync_rst_n"} {
            set driver [driver_beyond_repeaters $net]
            if {$driver ne "NULL" && [is_flop_cell [$driver getInst]]} {
                lappend reset [[$driver getInst] getName]
            }
        }
    }
    return [list capture [dict keys $capture] launch [dict keys $launch] reset $reset]
}

proc next_register {name} {
    set inst [[ord::get_db_block] findInst $name]
    set out [output_iterm $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        return ""
    }
    set loads [loads_beyond_repeaters [$out getNet]]
    if {[llength $loads] != 1} {
        return ""
    }
    set load [lindex $loads 0]
    if {[is_flop_cell [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
        return [[$load getInst] getName]
    }
    return ""
}

proc previous_register {name} {
    set inst [[ord::get_db_block] findInst $name]
    set driver [driver_beyond_repeaters [[$inst findITerm D] getNet]]
    if {$driver ne "NULL" && [is_flop_cell [$driver getInst]]} {
        return [[$driver getInst] getName]
    }
    return ""
}

# A group of registers counts as a repeater stage when most of it passes its
# bits straight on. A few bits (valid with its reset) may have logic.
proc repeater_stage {names step} {
    set straight 0
    set beyond {}
    foreach name $names {
        set other [$step $name]
        if {$other ne ""} {
            incr straight
            lappend beyond $other
        }
    }
    if {[llength $names] > 0 && $straight >= 0.8 * [llength $names]} {
        return $beyond
    }
    return ""
}

# Keep a set of cells inside a box during global placement. The group's
# region is inclusive, so other cells may share the box.
proc guide_cells {name names box} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
    set group [odb::dbGroup_create $region $name]
    foreach cell $names {
        $group addInst [$block findInst $cell]
    }
    puts [format "guide: %s, %d cells in (%.1f %.1f) (%.1f %.1f)" $name [llength $names] $x0 $y0 $x1 $y1]
}

# Groups hold only until legalization. Taking them off lets the later repair
# and the tree put buffers anywhere.
proc drop_guides {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}

# worst setup slack through each partition's up-link outputs and into its
# down-link inputs
proc report_link_slack {} {
    set block [ord::get_db_block]
    foreach inst [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "plm_channel" ? [$inst getName] : [continue]}}]] {
        set line "links: $inst"
        foreach {label pattern} {up up_* down dn_*} {
            set worst 1e30
            foreach pin [get_pins $inst/$pattern] {
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack < $worst} {
                    set worst $slack
                }
            }
            append line [format " %s %.1f" $label $worst]
        }
        puts $line
    }
}
