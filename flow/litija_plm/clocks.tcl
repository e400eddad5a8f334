# litija_plm clock helpers: partition views by corner, SRAM leaves, clock reports

# With several corners in one session, each corner gets the partition's own
# view of it. config.tcl leaves the view out of macro_libs in that case, since
# setup.tcl would read the same file into every corner.
proc read_partition_corners {} {
    global corners partition_views
    if {[llength $corners] < 2 || [info exists ::partition_corners_read]} {
        return
    }
    foreach lib_corner $corners {
        set name [string tolower $lib_corner]
        read_liberty -corner $name $partition_views/plm_channel_$name.lib
    }
    set ::partition_corners_read 1
}

proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# The leaf buffer of the tree that stands nearest a point, among the buffers
# behind the given root that drive register clock pins. Gated branches are
# passed over, so an SRAM never lands behind a clock gate.
proc nearest_leaf_buffer {root xy} {
    lassign $xy x y
    set best ""
    set best_distance 1e30
    set nets [list $root]
    set seen {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers == 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {![regexp {^BUF} [[$driver getMaster] getName]]} {
                continue
            }
            lassign [pin_centre $iterm] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "clock: no leaf buffer behind [$root getName]"
    }
    return $best
}

# A clock buffer placed at a point, fed from a net, and the net it drives.
proc clock_buffer {master name net_name feed x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $feed
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $net
}

# Hang a macro's clock pin on the tree: a copy of the nearest leaf buffer,
# placed at the pin and fed from the same net, gives the macro about the
# arrival of that leaf's registers.
proc hang_on_tree {root inst pin_name} {
    set pin [$inst findITerm $pin_name]
    set xy [pin_centre $pin]
    set leaf [nearest_leaf_buffer $root $xy]
    set feed ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set feed [$iterm getNet]
        }
    }
    set name "clkmacro_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
    $pin connect [clock_buffer [$leaf getMaster] $name ${name}_clk $feed {*}$xy]
    puts "clock: [$inst getName] behind $name, a copy of [$leaf getName]"
}

# Insertion and skew of core_clk over both levels: the partitions' pins count
# with the tree inside them, as their timing view gives it.
proc report_core_clock {label} {
    puts "clock report: $label"
    set scene {}
    if {[llength $::corners] > 1} {
        set scene [list -scene [string tolower $::corner]]
    }
    foreach pin [get_pins u_channel*/core_clk] {
        puts "arrival at [get_full_name $pin]"
        report_arrival {*}$scene $pin
    }
    report_clock_latency -clock core_clk -include_internal_latency -digits 1 {*}$scene
    report_clock_latency -clock core_clk -digits 1 {*}$scene
    report_clock_skew -clock core_clk -include_internal_latency -digits 1 {*}$scene
    report_clock_skew -hold -clock core_clk -include_internal_latency -digits 1 {*}$scene
}

# The hold buffers' share of the top's own cell area: partitions, SRAMs, taps
# and fill are left out, since the common figures count the macros in.
proc report_hold_share {stage} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set area 0.0
    set hold_area 0.0
    set hold_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set cell_area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
        set area [expr {$area + $cell_area}]
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $cell_area}]
            incr hold_count
        }
    }
    set stream [open $::build/$stage.figures a]
    foreach line [list [format "top_cell_area %.1f" $area] "top_hold_buffers $hold_count" \
            [format "top_hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $area}]]] {
        puts "figure $line"
        puts $stream $line
    }
    close $stream
}

# Clock nets behind a root that drive no register or SRAM and span at least
# min_span um (half the perimeter of their pins' box): the long wires between
# the root and the leaves, and the nets into the partitions.
proc clock_trunk_nets {root min_span} {
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set trunk {}
    set nets [list $root]
    set seen {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set leaf 0
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [pin_centre $iterm] x y
            lappend xs $x
            lappend ys $y
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|ICG)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } elseif {$master ne "plm_channel"} {
                set leaf 1
            }
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $units}]
        if {!$leaf && $span >= $min_span} {
            lappend trunk $net
        }
    }
    return $trunk
}

# Late arrivals at the top's own registers. Clock gates are left out, and
# macros are filtered as in the port budgets, which keeps the SRAMs in here.
proc top_register_arrivals {clock} {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} {
            continue
        }
        set gate 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} {
                set gate 1
            }
        }
        if {!$gate} {
            lappend times [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $times]} {
        error "clock: no register of $clock at the top"
    }
    return $times
}

# Earliest and latest insertion inside the partition, from the
# min_clock_tree_path and max_clock_tree_path tables of its timing view, read
# at a clock slew of 20 ps.
proc partition_insertion {lib_file pin_name} {
    set stream [open $lib_file]
    set text [read $stream]
    close $stream
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        error "clock: no pin $pin_name in $lib_file"
    }
    set found {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind;" $text $start]
        if {$at < 0 || ![regexp -start $at {cell_rise\(([^)]*)\) \{\s*values\("([^"]+)"} $text -> template values]} {
            error "clock: no $kind table for $pin_name in $lib_file"
        }
        set index [string first "lu_table_template($template)" $text]
        if {$index < 0 || ![regexp -start $index {index_1\("([^"]+)"} $text -> slews]} {
            error "clock: no template $template in $lib_file"
        }
        set slews [split $slews ,]
        set values [split $values ,]
        set column [expr {[llength $slews] - 1}]
        for {set i 0} {$i < [llength $slews]} {incr i} {
            if {[lindex $slews $i] >= 20} {
                set column $i
                break
            }
        }
        lappend found [lindex $values $column]
    }
    return $found
}

# One buffer of the partitions' trunk at a point, fed from a net. It returns
# the net that the buffer drives.
proc trunk_buffer {master feed x y} {
    set index [incr ::clock_trunk_count]
    set net [clock_buffer [[ord::get_db] findMaster $master] clktrunk_$index clktrunk_${index}_out $feed $x $y]
    lappend ::clock_trunk_buffers [[ord::get_db_block] findInst clktrunk_$index]
    return $net
}

# A run of the trunk from one point to another, first down and then along the
# band, with a buffer at least every span and one at the far end. It returns
# the net at the far end.
proc trunk_run {master feed from to span} {
    lassign $from x0 y0
    lassign $to x1 y1
    set drop [expr {abs($y1 - $y0)}]
    set length [expr {$drop + abs($x1 - $x0)}]
    set stages [expr {max(1, int(ceil($length / double($span))))}]
    set net $feed
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set way [expr {$length * $stage / double($stages)}]
        if {$way <= $drop} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $way : -$way)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($way - $drop)}]
            set y $y1
        }
        set net [trunk_buffer $master $net $x $y]
    }
    return $net
}

# A binary trunk along the band. Each node stands midway between the outermost
# taps that it serves, so that every tap is reached over the same length of
# wire and through the same number of buffers. Taps are {iterm x y}, points
# and span in database units.
proc trunk_node {master feed from taps band_y span} {
    if {[llength $taps] == 1} {
        lassign [lindex $taps 0] iterm x y
        $iterm connect [trunk_run $master $feed $from [list $x $y] $span]
        return
    }
    set taps [lsort -real -index 1 $taps]
    set node [list [expr {([lindex $taps 0 1] + [lindex $taps end 1]) / 2.0}] $band_y]
    set net [trunk_run $master $feed $from $node $span]
    set half [expr {[llength $taps] / 2}]
    trunk_node $master $net $node [lrange $taps 0 $half-1] $band_y $span
    trunk_node $master $net $node [lrange $taps $half end] $band_y $span
}
