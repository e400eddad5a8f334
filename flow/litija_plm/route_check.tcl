# litija_plm global route: overflow, wires at each link cut, congestion map

source flow/common/setup.tcl
load_design place
load_constraints
run_hook
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $grt_layer_adjustment

global_route -congestion_report_file $build/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / $units}]

# obstructed spans of each layer, from the blocks that cover it
proc blocked_spans {layer_name x} {
    global block units
    set spans {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        if {$x < [$box xMin] / $units || $x > [$box xMax] / $units} continue
        foreach obstruction [$master getObstructions] {
            if {[[$obstruction getTechLayer] getName] eq $layer_name} {
                lappend spans [list [expr {[$box yMin] / $units}] [expr {[$box yMax] / $units}]]
                break
            }
        }
    }
    return $spans
}

# free tracks of a horizontal layer across the vertical line at x, above y_low
proc free_tracks {layer_name x y_low} {
    global block tech units
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set spans [blocked_spans $layer_name $x]
    set count 0
    foreach y [$grid getGridY] {
        set y [expr {$y / $units}]
        if {$y < $y_low} continue
        set free 1
        foreach span $spans {
            if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
                set free 0
                break
            }
        }
        incr count $free
    }
    return $count
}

# nets whose guides cross the vertical line at x, by layer
proc crossing_nets {x} {
    global block units
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMin] / $units < $x && [$box xMax] / $units > $x} {
                dict set nets [$net getName] 1
                break
            }
        }
    }
    return [dict size $nets]
}

# link cuts
# The cuts lie in the channels between partitions, at both ends of the bank
# row and at both edges of the fabric column, beside the hub. Tracks are the free M4 and M6 tracks of the top's region above the
# partitions, which must stay under 70% used. Links that ride M6 over the
# partitions count as wires but add no tracks.
set cuts {}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "plm_channel" ? $inst : [continue]}}]]
for {set k 0} {$k < [llength $partitions] - 1} {incr k} {
    set east [expr {[[[lindex $partitions $k] getBBox] xMax] / $units}]
    set west [expr {[[[lindex $partitions [expr {$k + 1}]] getBBox] xMin] / $units}]
    lappend cuts "channel $k-[expr {$k + 1}]" [expr {($east + $west) / 2}]
}
# The bank row's cuts lie half a micron inside its outermost and innermost
# macros, where M4 is blocked.
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]
set sram_x {}
set column_west 0
set column_east [expr {[$die xMax] / $units}]
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set x0 [expr {[[$inst getBBox] xMin] / $units}]
        set x1 [expr {[[$inst getBBox] xMax] / $units}]
        lappend sram_x $x0 $x1
        if {$x1 < $middle} {
            set column_west [expr {max($column_west, $x1)}]
        } else {
            set column_east [expr {min($column_east, $x0)}]
        }
    }
}
if {[llength $sram_x] > 0} {
    lappend cuts "bank row west" [expr {[tcl::mathfunc::min {*}$sram_x] + 0.5}]
    lappend cuts "bank row east" [expr {[tcl::mathfunc::max {*}$sram_x] - 0.5}]
    lappend cuts "beside hub west" [expr {$column_west - 0.5}]
    lappend cuts "beside hub east" [expr {$column_east + 0.5}]
}
# M6 over the partitions is counted apart, since the links take it only
# where the top region runs short, with repeaters in the channels.
set top_region [expr {[[[lindex $partitions 0] getBBox] yMax] / $units}]
set partition_south [expr {[[[lindex $partitions 0] getBBox] yMin] / $units}]
set report [open $build/cuts.rpt w]
puts $report [format "%-16s %9s %6s %6s %7s %7s %6s %6s" cut x_um nets M4 M6 M6_low use use_all]
foreach {name x} $cuts {
    set nets [crossing_nets $x]
    set m4 [free_tracks M4 $x $top_region]
    set m6 [free_tracks M6 $x $top_region]
    set m6_low [expr {[free_tracks M6 $x $partition_south] - $m6}]
    set use [expr {100.0 * $nets / ($m4 + $m6)}]
    set use_all [expr {100.0 * $nets / ($m4 + $m6 + $m6_low)}]
    set line [format "%-16s %9.1f %6d %6d %7d %7d %5.1f%% %5.1f%%" $name $x $nets $m4 $m6 $m6_low $use $use_all]
    puts $report $line
    puts "cut: $line"
}
close $report

# congestion map
# Nets whose guides pass through each 10 um bin on M4 to M7, by direction,
# against the bin's free tracks there. M2 and M3 are left out, because their
# guides mostly reach the cells' own pins.
set bin 10.0
set columns [expr {int(ceil([$die xMax] / $units / $bin))}]
set rows [expr {int(ceil($die_height / $bin))}]
set horizontal {M4 M6}
set vertical {M5 M7}
array set used {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set touched {}
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        set direction [expr {$layer in $horizontal ? "h" : ($layer in $vertical ? "v" : "")}]
        if {$direction eq ""} continue
        set box [$guide getBox]
        set c0 [expr {int([$box xMin] / $units / $bin)}]
        set c1 [expr {min($columns - 1, int(([$box xMax] - 1) / $units / $bin))}]
        set r0 [expr {int([$box yMin] / $units / $bin)}]
        set r1 [expr {min($rows - 1, int(([$box yMax] - 1) / $units / $bin))}]
        # The router widens each guide across its direction, so a wire counts
        # only in the bin of its guide's centre line.
        if {$direction eq "h"} {
            set r0 [expr {min($rows - 1, int(([$box yMin] + [$box yMax]) / 2 / $units / $bin))}]
            set r1 $r0
        } else {
            set c0 [expr {min($columns - 1, int(([$box xMin] + [$box xMax]) / 2 / $units / $bin))}]
            set c1 $c0
        }
        for {set c $c0} {$c <= $c1} {incr c} {
            for {set r $r0} {$r <= $r1} {incr r} {
                dict set touched $direction,$c,$r 1
            }
        }
    }
    foreach key [dict keys $touched] {
        if {[info exists used($key)]} {
            incr used($key)
        } else {
            set used($key) 1
        }
    }
}
set map [open $build/congestion.csv w]
puts $map "column,row,horizontal_use,vertical_use"
set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
for {set c 0} {$c < $columns} {incr c} {
    for {set r 0} {$r < $rows} {incr r} {
        set x [expr {($c + 0.5) * $bin}]
        set y [expr {($r + 0.5) * $bin}]
        set shares {}
        foreach direction {h v} layers [list $horizontal $vertical] {
            set capacity 0.0
            foreach layer $layers {
                set pitch [expr {[[$tech findLayer $layer] getPitch] / $units}]
                set open 1
                foreach inst $blocks {
                    set box [$inst getBBox]
                    if {$x < [$box xMin] / $units || $x > [$box xMax] / $units || $y < [$box yMin] / $units || $y > [$box yMax] / $units} continue
                    foreach obstruction [[$inst getMaster] getObstructions] {
                        if {[[$obstruction getTechLayer] getName] eq $layer} {
                            set open 0
                        }
                    }
                }
                set capacity [expr {$capacity + $open * $bin / $pitch}]
            }
            set count [expr {[info exists used($direction,$c,$r)] ? $used($direction,$c,$r) : 0}]
            lappend shares [expr {$capacity > 0 ? $count / $capacity : ($count > 0 ? 9.99 : 0.0)}]
        }
        puts $map [format "%d,%d,%.3f,%.3f" $c $r {*}$shares]
    }
}
close $map
