# clock insertion, skew and intentional offsets across both levels

# offset record
# Rows of the record's table give a pin group (a pattern of flat clock pin
# names in double back quotes), the target and achieved offsets in ps, and the
# path that the offset pays for. A lone row "none" means no offsets.
set stream [open $offset_record]
set lines [split [read $stream] "\n"]
close $stream
set rules [lsearch -all -regexp $lines {^=+( +=+)+ *$}]
set offsets {}
if {[llength $rules] != 3} {
    verdict offset_record "[llength $rules] rules" "3 rules" 0
} else {
    set rows [lrange $lines [lindex $rules 1]+1 [lindex $rules 2]-1]
    foreach row $rows {
        if {[string trim $row] eq "" || [string match " *" $row]} {
            continue
        }
        if {[string trim $row] eq "none" && [llength $rows] == 1} {
            continue
        }
        if {[regexp {^``([^`]+)``\s+([-+]?[0-9.]+)\s+([-+]?[0-9.]+)\s+\S} $row -> pattern target achieved]} {
            lappend offsets [list $pattern $target $achieved]
        } else {
            puts "offset record row not understood: $row"
            verdict offset_record unparsed row 0
        }
    }
}

# late arrival of the rising edge at every sink, by clock and level
# Sinks are edge-triggered registers and SRAMs, and the level is a copy of the
# partition or the top. Clock gates pass the clock on and are no sinks.
set copy_names [lmap copy $copies {get_full_name $copy}]
set arrivals {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set gate 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} {
                set gate 1
            }
        }
        if {$gate} {
            continue
        }
        set name [get_full_name $pin]
        set level top
        if {[regexp {^([^/]+)/} $name -> head] && $head in $copy_names} {
            set level $head
        }
        lappend collected([list $clock_name $level]) [list $name [get_property $pin arrival_max_rise]]
    }
}
foreach key [array names collected] {
    dict set arrivals {*}$key $collected($key)
}

# pins of the offset groups, which skew leaves out
set offset_pins {}
foreach offset $offsets {
    set pattern [lindex $offset 0]
    dict for {clock_name levels} $arrivals {
        dict for {level sinks} $levels {
            foreach sink $sinks {
                if {[string match $pattern [lindex $sink 0]]} {
                    dict set offset_pins [lindex $sink 0] $pattern
                }
            }
        }
    }
}

proc balanced {sinks} {
    lmap sink $sinks {
        if {[dict exists $::offset_pins [lindex $sink 0]]} {
            continue
        }
        lindex $sink 1
    }
}

proc spread {times} {
    expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

proc mean {times} {
    expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {![dict exists $arrivals $clock_name]} {
        verdict ${clock_name}_sinks 0 ">=1" 0
        continue
    }
    set levels [dict get $arrivals $clock_name]

    # insertion over both levels
    set limit ""
    foreach {pattern value} $target_insertion_ps {
        if {$limit eq "" && [string match $pattern $clock_name]} {
            set limit $value
        }
    }
    set all {}
    dict for {level sinks} $levels {
        lappend all {*}[lmap sink $sinks {lindex $sink 1}]
    }
    if {$limit eq ""} {
        verdict ${clock_name}_insertion [format %.1f [tcl::mathfunc::max {*}$all]] "no target" 0
    } else {
        at_most ${clock_name}_insertion [tcl::mathfunc::max {*}$all] $limit
    }

    # skew within each copy of the partition
    foreach copy $copy_names {
        if {[dict exists $levels $copy]} {
            set times [balanced [dict get $levels $copy]]
            if {[llength $times]} {
                at_most ${clock_name}_skew/$copy [spread $times] $target_partition_skew_ps
            }
        }
    }

    # skew over both levels
    if {[dict exists $target_level_skew_ps $clock_name]} {
        set times {}
        dict for {level sinks} $levels {
            lappend times {*}[balanced $sinks]
        }
        at_most ${clock_name}_skew [spread $times] [dict get $target_level_skew_ps $clock_name]
    }
}

# offsets against the record
# An offset is the mean arrival of the group's pins in one level less the mean
# arrival of that level's other sinks of the same clock.
if {$mode eq $offset_mode && $corner eq $offset_corner} {
    verdict offset_groups [llength $offsets] listed 1
    foreach offset $offsets {
        lassign $offset pattern target achieved
        at_most offset_target/$pattern [expr {abs($target)}] $target_offset_ps
        set found 0
        dict for {clock_name levels} $arrivals {
            dict for {level sinks} $levels {
                set group {}
                foreach sink $sinks {
                    if {[string match $pattern [lindex $sink 0]]} {
                        lappend group [lindex $sink 1]
                    }
                }
                if {![llength $group]} {
                    continue
                }
                set found 1
                set others [balanced $sinks]
                if {![llength $others]} {
                    verdict offset/$pattern/$level "no other sinks" measured 0
                    continue
                }
                set measured [expr {[mean $group] - [mean $others]}]
                verdict offset/$pattern/$level [format %+.1f $measured] [format "<=%.1f" $target_offset_ps] \
                    [expr {abs($measured) <= $target_offset_ps}]
                at_most offset_record/$pattern/$level [expr {abs($achieved - $measured)}] $offset_tolerance_ps
            }
        }
        if {!$found} {
            verdict offset/$pattern "no pin" matched 0
        }
    }
}
