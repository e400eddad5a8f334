# flow gate: a level's routed layout and its timing in one mode
#
# Run by the layout tool or openroad as: -exit flow_gate.tcl, with FLOW_LEVEL (or FLOW_CONFIG), FLOW_NAME,
# FLOW_DEF, FLOW_SDC, FLOW_MODE, FLOW_CORNER, FLOW_DRC, FLOW_PENDING and
# FLOW_SPEF in the environment, and FLOW_GATE_GROUPS where the level's ends
# are judged in groups. Exits 1 on any miss.

set platform $::env(FLOW_HOME)/platforms/asap7
set config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/$::env(FLOW_LEVEL)/config.tcl"}]
source $config
set name $::env(FLOW_NAME)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set passed 0
set failed 0

proc verdict {ok item detail} {
    global passed failed
    if {$ok} {
        puts "pass $item: $detail"
        incr passed
    } else {
        puts "FAIL $item: $detail"
        incr failed
    }
}

# one corner a session, as sign-off times them
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}
foreach vt $cell_vts {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]

# macros: placed, inside the die, on the grid and apart
set die [$block getDieArea]
set grid [expr {[[ord::get_db_tech] hasManufacturingGrid] ? [[ord::get_db_tech] getManufacturingGrid] : 1}]
set macros {}
set bad_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend bad_macros "[$inst getName] unplaced"
    } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend bad_macros "[$inst getName] outside the die"
    } elseif {$x % $grid != 0 || $y % $grid != 0} {
        lappend bad_macros "[$inst getName] off the grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend bad_macros "[$first getName] over [$second getName]"
        }
    }
}
verdict [expr {[llength $bad_macros] == 0}] macros "[llength $macros] macros, [llength $bad_macros] illegal [lrange $bad_macros 0 3]"

# supplies: every supply pin on a supply net of its kind, every supply net with
# wires and a block pin
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict [expr {[llength $loose] == 0}] supply_pins "[llength $loose] supply pins off their net [lrange $loose 0 3]"
set supplies 0
set bare {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    incr supplies
    if {[llength [$net getSWires]] == 0 || [llength [$net getBTerms]] == 0} {
        lappend bare [$net getName]
    }
}
verdict [expr {$supplies > 0 && [llength $bare] == 0}] supply_nets "$supplies supply nets, [llength $bare] without wires or pins $bare"

# signal routing: every net with two pins or more has wires
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
verdict [expr {[llength $unrouted] == 0}] routed "[llength $unrouted] nets without wires [lrange $unrouted 0 3]"

# open items
# The project keeps one list of open items, in tb/pending or signoff/pending,
# so FLOW_PENDING may name both. A miss of the router's check passes when the
# list holds it under the sign-off's check routing. The gate judges slack by
# items of its own, finer than the sign-off's (see the slack section below),
# so a slack miss passes only under a row of the project's own, keyed
# flow-gate/NAME/ITEM with the item exactly (a pattern excuses nothing). A
# row of this mode and corner whose item passes fails.
set rows {}
foreach path $::env(FLOW_PENDING) {
    if {![file exists $path]} {
        continue
    }
    set stream [open $path]
    foreach line [split [read $stream] "\n"] {
        set key [lindex [split [string trim $line]] 0]
        if {$key ne "" && ![string match "#*" $key]} {
            lappend rows $key
        }
    }
    close $stream
}
proc listed_routing {item} {
    global rows name
    foreach key $rows {
        lassign [split $key :] row_name row_check row_item
        if {[string match $row_name $name] && $row_check eq "routing" && ($row_item eq "" || [string match $row_item $item])} {
            return 1
        }
    }
    return 0
}
# slack items of this level in the list, without the prefix
set slack_rows {}
foreach key $rows {
    set parts [split $key /]
    if {[lindex $parts 0] eq "flow-gate" && [llength $parts] > 2 && [string match [lindex $parts 1] $name]} {
        lappend slack_rows [join [lrange $parts 2 end] /]
    }
}
# the router's own check
if {![file exists $::env(FLOW_DRC)]} {
    verdict 0 router_drc "no report $::env(FLOW_DRC)"
} else {
    set stream [open $::env(FLOW_DRC)]
    set text [read $stream]
    close $stream
    set count [regexp -all -line {^\s*violation type:} $text]
    if {$count == 0 && [string trim $text] ne ""} {
        verdict 0 router_drc "[file tail $::env(FLOW_DRC)] holds lines that are no violation report"
    } else {
        set note [expr {$count > 0 && [listed_routing router_drc] ? ", listed as pending" : ""}]
        verdict [expr {$count == 0 || $note ne ""}] router_drc "$count violations in [file tail $::env(FLOW_DRC)]$note"
    }
}

# constraints: each object query of the SDC must match something
namespace eval gate {
    variable unmatched {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::gate::$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list ::gate::COMMAND {*}$args]]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::gate::unmatched "COMMAND [lindex $args end]"
        }
        return $found
    }]
}
if {[info exists ::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, which would leave the registers behind it untimed in shift. There the
# scan flops' own enables are held instead of the port's whole tree.
if {$mode eq "shift"} {
    set enable [get_ports $scan_enable]
    unset_case_analysis $enable
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]

    # The clock gates' test enables still hang on the freed port, which the
    # top's constraints leave without a delay, so it gets one on the mode's
    # clocks here to keep their gating checks timed. It counts from the mean
    # clock arrival, as every port's budget does, and so matches the delay
    # that the partition's constraints give the port.
    foreach clock [all_clocks] {
        set_input_delay {*}[at_mean_arrival [get_name $clock]] 0 -add_delay $enable
    }
}
verdict [expr {[llength $::gate::unmatched] == 0}] constraints_matched \
    "[llength $::gate::unmatched] queries match nothing [lrange $::gate::unmatched 0 3]"

# every endpoint constrained and clocked
# An input port that drives nothing is listed among the unconstrained
# endpoints, though no path ends there. Such ports are named, not counted.
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
set findings {}
set unused {}
foreach line [split $setup_text "\n"] {
    set item [string trim $line]
    if {$item eq "" || [string match "Warning: There are * unconstrained endpoints." $item]} {
        continue
    }
    set bterm [$block findBTerm $item]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
        lappend unused $item
    } else {
        lappend findings $item
    }
}
verdict [expr {[llength $findings] == 0}] constrained \
    "[llength $findings] findings of check_setup [lrange $findings 0 3], unused inputs: [lsort $unused]"

# groups of ends
# A level may judge groups of ends apart, each group named with the ports or
# pins that it holds (FLOW_GATE_GROUPS sets gate_end_groups, a list of names
# and patterns). An end takes the first group that holds it. Each group must
# match something.
set end_group {}
if {[info exists ::env(FLOW_GATE_GROUPS)]} {
    source $::env(FLOW_GATE_GROUPS)
    foreach {group patterns} $gate_end_groups {
        set count 0
        foreach pattern $patterns {
            foreach object [concat [get_ports -quiet $pattern] [get_pins -quiet $pattern]] {
                set full [get_full_name $object]
                if {![dict exists $end_group $full]} {
                    dict set end_group $full $group
                    incr count
                }
            }
        }
        verdict [expr {$count > 0}] groups/$group "$count ports and pins"
    }
}

# slack, by the sign-off's items and the level's groups of ends
# Ends at an output port count as output_setup or output_hold, recovery and
# removal checks under their own names, and every other end as setup or hold,
# as the sign-off's items do. An end in one of the level's groups counts under
# the item with the group's name added (output_setup/func/SS/channel_outputs),
# so that a listed miss of one group hides no miss of another. Each item is
# judged alone.
foreach {side kinds} {max {setup output_setup recovery gating_setup} min {hold output_hold removal gating_hold}} {
    set worst {}
    set missed {}
    set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack >= 0} {
            continue
        }
        set role [$end check_role]
        set pin [get_full_name [get_property $end endpoint]]
        if {[$block findBTerm $pin] ne "NULL"} {
            set kind [lindex $kinds 1]
        } elseif {[string match *recovery* $role] || [string match *removal* $role]} {
            set kind [lindex $kinds 2]
        } elseif {[string match *gat* $role]} {
            set kind [lindex $kinds 3]
        } else {
            set kind [lindex $kinds 0]
        }
        set item $kind/$mode/$corner
        if {[dict exists $end_group $pin]} {
            append item /[dict get $end_group $pin]
        }
        if {![dict exists $worst $item] || $slack < [dict get $worst $item]} {
            dict set worst $item $slack
        }
        if {![dict exists $missed $item $pin] || $slack < [dict get $missed $item $pin]} {
            dict set missed $item $pin $slack
        }
    }
    foreach item [lsort [dict keys $worst]] {
        set note [expr {$item in $slack_rows ? ", listed as pending" : ""}]
        set first [lrange [lsort -real -stride 2 -index 1 [dict get $missed $item]] 0 5]
        verdict [expr {$note ne ""}] slack/$item \
            [format "%.1f ps, %d ends%s, the worst %s" [dict get $worst $item] [dict size [dict get $missed $item]] $note \
                [join [dict keys $first] " "]]
    }
    # rows of this side, mode and corner under which nothing misses
    set stale 0
    foreach item $slack_rows {
        lassign [split $item /] row_kind row_mode row_corner
        if {$row_kind in $kinds && $row_mode eq $mode && $row_corner eq $corner && ![dict exists $worst $item]} {
            verdict 0 slack/$item "listed as pending, but no end misses"
            incr stale
        }
    }
    if {![llength $worst] && !$stale} {
        verdict 1 slack/[lindex $kinds 0]/$mode/$corner [format "%.1f ps, no end misses" [sta::worst_slack -$side]]
    } else {
        report_checks -path_delay $side -format end -group_path_count 10
        report_checks -path_delay $side -digits 1
    }
}

puts "gate: $passed passed, $failed failed"
exit [expr {$failed > 0}]
