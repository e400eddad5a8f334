# litija_plm ECO on the routed layout: SLVT cells with setup to spare go back to LVT

source flow/common/setup.tcl
source flow/common/parasitics.tcl
source flow/common/report.tcl
source flow/litija_plm/clocks.tcl
load_design route
read_partition_corners
set ::clock_tree_built 1
load_constraints
free_scan_enable
set_propagated_clock [all_clocks]
run_hook

# timing on the extracted wires
# The routes still hold the router's shorts, which stop a full extraction, so
# the wires are extracted for timing alone, without coupling capacitance, and
# each short is only a warning.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
time_extracted $build/eco.spef
report_worst_slack -max
report_worst_slack -min

# Vt recovery
# Setup repair reaches for SLVT cells, which leaves more than the quarter of
# the cells that the specification allows. A data cell whose pins all have
# this much setup slack at SS takes the LVT cell of the same footprint, so the
# wires stay as they are and hold only gains. Clock cells keep their SLVT.
set vt_recovery_slack 40
set vt_recovery_share 0.24
set block [ord::get_db_block]
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] 1
    }
}
set candidates {}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} continue
    incr cells
    if {![string match *_SL $master]} continue
    incr slvt
    set on_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
            set on_clock 1
            break
        }
    }
    if {$on_clock} continue
    set slack INF
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "INF" && ($slack eq "INF" || $pin_slack < $slack)} {
            set slack $pin_slack
        }
    }
    if {$slack ne "INF" && $slack > $vt_recovery_slack} {
        lappend candidates [list $slack $inst]
    }
}
set goal [expr {int(ceil($slvt - $vt_recovery_share * $cells))}]
puts "eco: $slvt SLVT cells of $cells, [llength $candidates] with over $vt_recovery_slack ps of setup slack, $goal to swap"
set swapped 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$swapped >= $goal} break
    set inst [lindex $candidate 1]
    set name [regsub {_SL$} [[$inst getMaster] getName] _L]
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} continue
    replace_cell [get_cells [$inst getName]] [get_lib_cells */$name]
    incr swapped
}
puts "eco: $swapped cells swapped to LVT"

# reports
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end
report_figures eco
report_hold_share eco
save_stage eco
