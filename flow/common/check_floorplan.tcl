# floorplan and scan targets of a placed level
#
# openroad -exit check_floorplan.tcl, with FLOW_LEVEL (or FLOW_CONFIG), FLOW_DEF and
# FLOW_TARGETS in the environment. Exits 1 on any miss.

set platform $::env(FLOW_HOME)/platforms/asap7
set config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/$::env(FLOW_LEVEL)/config.tcl"}]
source $config
source $::env(FLOW_TARGETS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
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

proc um {value} {
    global units
    return [expr {$value / $units}]
}

# utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set placed [expr {100.0 * $cell_area / $core_area}]
set routed [expr {$placed * (1 + $target_growth_pct / 100.0)}]
verdict [expr {$placed <= $target_utilization_pct && abs($routed - $target_utilization_pct) <= $target_utilization_tolerance_pct}] \
    utilization [format "%.1f%% placed, %.1f%% after %g%% growth, target %g%% within %g" \
        $placed $routed $target_growth_pct $target_utilization_pct $target_utilization_tolerance_pct]

# keep-outs
set margin [expr {min([um [expr {[$core xMin] - [$die xMin]}]], [um [expr {[$core yMin] - [$die yMin]}]], \
    [um [expr {[$die xMax] - [$core xMax]}]], [um [expr {[$die yMax] - [$core yMax]}]])}]
verdict [expr {$margin >= $target_core_margin_um - 1e-6}] core_margin [format "%.3f um, at least %g" $margin $target_core_margin_um]
set outside {}
set macros {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict [expr {[llength $outside] == 0}] cells_in_core "[llength $outside] outside the core [lrange $outside 0 4]"
foreach macro $macros {
    set box [$macro getBBox]
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set other [$inst getBBox]
        if {[$other xMax] > [$box xMin] - $target_macro_halo_um * $units && [$other xMin] < [$box xMax] + $target_macro_halo_um * $units &&
            [$other yMax] > [$box yMin] - $target_macro_halo_um * $units && [$other yMin] < [$box yMax] + $target_macro_halo_um * $units} {
            incr intruders
        }
    }
    verdict [expr {$intruders == 0}] halo/[$macro getName] "$intruders cells within $target_macro_halo_um um"
}

# macro orientation
foreach macro $macros {
    set allowed {}
    foreach {pattern orients} $target_macro_orientations {
        if {[regexp $pattern [$macro getName]]} {
            set allowed $orients
            break
        }
    }
    verdict [expr {[$macro getOrient] in $allowed}] orientation/[$macro getName] "[$macro getOrient], allowed $allowed"
}

# pin sides and layers
proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    set sides {}
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    return $sides
}
set wrong_side {}
set wrong_layer {}
set unmatched {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach {edge patterns} $target_pin_sides {
        foreach pattern $patterns {
            if {[regexp $pattern $name]} {
                set side $edge
            }
        }
    }
    if {$side eq ""} {
        lappend unmatched $name
        continue
    }
    if {$side ni [pin_side $bterm]} {
        lappend wrong_side "$name ([pin_side $bterm])"
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne $target_pin_layer} {
                lappend wrong_layer $name
            }
        }
    }
}
verdict [expr {[llength $unmatched] == 0}] pins_named "[llength $unmatched] ports in no side's list [lrange $unmatched 0 4]"
verdict [expr {[llength $wrong_side] == 0}] pin_sides "[llength $wrong_side] off their edge [lrange $wrong_side 0 4]"
verdict [expr {[llength $wrong_layer] == 0}] pin_layer "[llength [lsort -unique $wrong_layer]] not on $target_pin_layer [lrange $wrong_layer 0 4]"
foreach {port edge} $target_clock_entries {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set offset [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]])}]
    verdict [expr {$edge in [pin_side $bterm] && $offset <= $target_clock_entry_um}] clock_entry/$port \
        [format "%s, %.2f um from mid edge, at most %g" [pin_side $bterm] $offset $target_clock_entry_um]
}

# routing layers
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $target_max_routing_layer] getRoutingLevel]
verdict [expr {$max_routing_layer eq $target_max_routing_layer}] routing_layer "flow routes to $max_routing_layer, target $target_max_routing_layer"
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high [$net getName]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high [$net getName]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
set high [lsort -unique $high]
verdict [expr {[llength $high] == 0}] layers_used "[llength $high] nets or pins above $target_max_routing_layer [lrange $high 0 4]"

# scan chains
proc is_flop {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    return NULL
}

# the port behind a net, through repeaters and clock gates
proc source_port {net} {
    for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_repeater $inst] && ![string match ICG* [[$inst getMaster] getName]]} {
            return ""
        }
        set input [input_iterm $inst]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    return ""
}

# scan inputs and scan-out ports reached from a net through repeaters
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop [$inst getName]]
            } elseif {[is_repeater $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
    }
    return $found
}

set domain {}
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        dict set domain [$inst getName] [source_port [[$inst findITerm CLK] getNet]]
    }
}
set first_stages {}
dict for {name clock} $domain {
    set net [[[$block findInst $name] findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[is_flop $inst]} {
            if {[dict get $domain [$inst getName]] ne $clock} {
                lappend first_stages $name
            }
            break
        }
        if {![is_repeater $inst]} {
            break
        }
        set net [[input_iterm $inst] getNet]
    }
}

set scan_flops {}
set enable_misses {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend scan_flops [$inst getName]
        if {[source_port [[$inst findITerm SE] getNet]] ne $target_scan_enable} {
            lappend enable_misses [$inst getName]
        }
    }
}
verdict [expr {[llength $enable_misses] == 0}] scan_enable "[llength $enable_misses] of [llength $scan_flops] scan flops not on $target_scan_enable [lrange $enable_misses 0 2]"
set unscanned {}
dict for {name clock} $domain {
    set master [[[$block findInst $name] getMaster] getName]
    if {![string match SDF* $master] && ![regexp $target_unscanned_masters $master]} {
        lappend unscanned $name
    }
}
verdict [expr {[llength $unscanned] == 0}] scan_swap "[llength $unscanned] flops left without scan [lrange $unscanned 0 2]"

set chained {}
set lengths {}
foreach {clock indexes} $target_chains {
    foreach index $indexes {
        set item chain/$index
        set in [$block findBTerm "scan_in\[$index\]"]
        if {$in eq "NULL" || [$in getNet] eq "NULL"} {
            verdict 0 $item "scan_in\[$index\] missing or unconnected"
            continue
        }
        set loads [scan_loads [$in getNet]]
        set flops {}
        set problem ""
        while {$problem eq ""} {
            if {[llength $loads] != 1} {
                set problem "[llength $loads] scan loads after [llength $flops] flops"
                break
            }
            lassign [lindex $loads 0] kind name
            if {$kind eq "port"} {
                if {$name ne "scan_out\[$index\]"} {
                    set problem "ends on $name"
                }
                break
            }
            if {$name in $flops || [dict exists $chained $name]} {
                set problem "$name reached twice"
                break
            }
            lappend flops $name
            dict set chained $name $index
            set loads [scan_loads [[[$block findInst $name] findITerm QN] getNet]]
        }
        if {$problem eq "" && [llength $flops] == 0} {
            set problem "no flops"
        }
        if {$problem eq ""} {
            set foreign [lmap flop $flops {expr {[dict get $domain $flop] eq $clock ? [continue] : $flop}}]
            if {[llength $foreign] > 0} {
                set problem "[llength $foreign] flops off $clock [lrange $foreign 0 2]"
            } elseif {[lindex $flops end] in $first_stages} {
                set problem "ends on a synchronizer's first stage [lindex $flops end]"
            }
        }
        verdict [expr {$problem eq ""}] $item [expr {$problem eq "" ? "[llength $flops] flops on $clock" : $problem}]
        dict lappend lengths $clock [llength $flops]
    }
}
set loose [lmap flop $scan_flops {expr {[dict exists $chained $flop] ? [continue] : $flop}}]
verdict [expr {[llength $loose] == 0}] chains_cover "[llength $loose] scan flops in no chain [lrange $loose 0 2]"
dict for {clock counts} $lengths {
    set shortest [tcl::mathfunc::min {*}$counts]
    set longest [tcl::mathfunc::max {*}$counts]
    verdict [expr {$shortest > 0 && $longest <= $target_chain_balance * $shortest}] chain_balance/$clock \
        "from $shortest to $longest flops, at most $target_chain_balance times"
}

puts "check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
