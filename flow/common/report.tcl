# figures of a stage, for the run records

proc report_figures {stage} {
    global build corners
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set lines {}

    # slack by corner
    foreach lib_corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -corner [string tolower $lib_corner]] : {}}]
        lappend lines [format "setup_wns_%s %.1f" $lib_corner [sta::worst_slack -max {*}$scene]]
        lappend lines [format "setup_tns_%s %.1f" $lib_corner [sta::total_negative_slack -max {*}$scene]]
        lappend lines [format "hold_wns_%s %.1f" $lib_corner [sta::worst_slack -min {*}$scene]]
        lappend lines [format "hold_tns_%s %.1f" $lib_corner [sta::total_negative_slack -min {*}$scene]]
    }

    # cells by kind
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
    set area 0.0
    set count 0
    set hold_area 0.0
    set hold_count 0
    set slvt 0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set cell_area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
        if {[string match TAPCELL* $name]} {
            set tap_area [expr {$tap_area + $cell_area}]
            continue
        }
        if {[string match FILLER* $name] || [string match DECAP* $name]} {
            continue
        }
        set area [expr {$area + $cell_area}]
        incr count
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $cell_area}]
            incr hold_count
        }
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
    lappend lines "cells $count"
    lappend lines [format "cell_area %.1f" $area]
    # utilization counts the taps, as the sign-off does
    lappend lines [format "utilization_pct %.1f" [expr {100.0 * ($area + $tap_area) / $core_area}]]
    lappend lines "hold_buffers $hold_count"
    lappend lines [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $area}]]
    lappend lines [format "slvt_pct %.2f" [expr {100.0 * $slvt / $count}]]

    set stream [open $build/$stage.figures w]
    foreach line $lines {
        puts "figure $line"
        puts $stream $line
    }
    close $stream
}
