# utilization, hold-buffer and SLVT shares of a routed level
#
# openroad -exit shares.tcl, with FLOW_LEVEL and FLOW_DEF in the environment,
# FLOW_CONFIG for a level outside flow/, and FLOW_TARGETS for a level with a
# utilization target. Exits 1 on any miss and on a DEF that does not read.

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/$level/config.tcl"}]
source $config

# technology, cells and macros
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $cell_vts {
    lappend lefs $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
lappend lefs {*}$macro_lefs
foreach file [list $::env(FLOW_DEF) {*}$lefs] {
    if {![file exists $file]} {
        puts "shares: missing $file"
        exit 1
    }
}
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set failed 0

proc figure {name value limit ok} {
    global level failed
    set verdict [expr {$ok ? "pass" : "FAIL"}]
    if {!$ok} {
        incr failed
    }
    puts [format "%-22s %-12s %8.2f  %-14s %s" $name $level $value $limit $verdict]
}

# cells by kind
# Fill, decap (CORE SPACER in the kit's LEF) and taps (CORE WELLTAP, also the
# end caps) are left out of every figure, and so are the SRAMs and partitions.
# Repair names each hold buffer that it inserts hold<N>.
set macro_area 0.0
set cell_area 0.0
set cells 0
set hold_area 0.0
set hold_cells 0
set slvt_cells 0
set unknown_vt {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
        set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
        if {$width > 0 && $height > 0} {
            set macro_area [expr {$macro_area + $width / $units * $height / $units}]
        }
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
        continue
    }
    set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
    if {![regexp {_(L|R|SL)$} [$master getName] -> vt]} {
        lappend unknown_vt [$master getName]
    } elseif {$vt eq "SL"} {
        incr slvt_cells
    }
}
if {$cells == 0} {
    puts "shares: no standard cells in $::env(FLOW_DEF)"
    exit 1
}
if {[llength $unknown_vt] > 0} {
    set unknown_vt [lsort -unique $unknown_vt]
    puts "shares: [llength $unknown_vt] masters of no known threshold voltage: [lrange $unknown_vt 0 4]"
    exit 1
}

# utilization
# The target applies to the partition alone. The top's die follows from its
# partitions and SRAMs, so it has none.
if {[info exists ::env(FLOW_TARGETS)]} {
    source $::env(FLOW_TARGETS)
    set free_area [expr {[$core dx] / $units * [$core dy] / $units - $macro_area}]
    set utilization [expr {100.0 * $cell_area / $free_area}]
    figure utilization_pct $utilization \
        [format "%g to %g" [expr {$target_utilization_pct - $target_utilization_tolerance_pct}] \
            [expr {$target_utilization_pct + $target_utilization_tolerance_pct}]] \
        [expr {abs($utilization - $target_utilization_pct) <= $target_utilization_tolerance_pct}]
}

# hold buffers and SLVT cells, the specification's limits
set hold_limit_pct 7
set hold_share [expr {100.0 * $hold_area / $cell_area}]
figure hold_buffer_area_pct $hold_share "under $hold_limit_pct" [expr {$hold_share < $hold_limit_pct}]

set slvt_limit_pct 25
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
figure slvt_cells_pct $slvt_share "at most $slvt_limit_pct" [expr {$slvt_share <= $slvt_limit_pct}]

puts [format "shares: %s, %d cells of %.1f um2, %d hold buffers, %d SLVT, %.1f um2 of macros in the core" \
    $level $cells $cell_area $hold_cells $slvt_cells $macro_area]
exit [expr {$failed > 0}]
