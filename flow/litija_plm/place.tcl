# litija_plm placement: scan chains by location, port buffers, repair

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/litija_plm/links.tcl
load_design floorplan
load_constraints
run_hook
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die_width [expr {[[$block getDieArea] xMax] / $units}]
set middle [expr {$die_width / 2}]

# link registers
# Each partition's link registers are found from its pins. A repeater stage,
# where the RTL has one, stands over its partition, or midway to the hub where
# the partition is far out. A partition's own last reset register stands over
# its reset pin. The hub's registers are left to the placer: held under the
# inner bank of their half, or in the fabric column, they drew the crossbar's
# wires across the hub's cuts (run litija_plm-place-2).
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "plm_channel" ? $inst : [continue]}}]]
set band_low [expr {[[[lindex $partitions 0] getBBox] yMax] / $units + $macro_halo}]
foreach partition $partitions {
    set name [$partition getName]
    set registers [partition_link_registers $partition]
    set box [$partition getBBox]
    set west [expr {[$box xMin] / $units}]
    set east [expr {[$box xMax] / $units}]
    set centre [expr {($west + $east) / 2}]

    set repeaters {}
    foreach {stage step} {capture next_register launch previous_register} {
        set registers_here [dict get $registers $stage]
        if {[repeater_stage $registers_here $step] ne ""} {
            lappend repeaters {*}$registers_here
        }
    }
    puts "links: $name, [llength [dict get $registers capture]] up and [llength [dict get $registers launch]]\
        down registers, [llength $repeaters] of them repeaters"
    if {[llength $repeaters] > 0} {
        if {abs($middle - $centre) > $repeater_midway_um} {
            set x [expr {($centre + $middle) / 2}]
            set span [list [expr {$x - $repeater_width / 2}] [expr {$x + $repeater_width / 2}]]
        } else {
            set span [list $west $east]
        }
        guide_cells ${name}_repeaters $repeaters [list [lindex $span 0] $band_low [lindex $span 1] [expr {$band_low + $repeater_height}]]
    }

    set reset [dict get $registers reset]
    if {[llength $reset] == 1} {
        set reset_out [[output_iterm [$block findInst [lindex $reset 0]]] getNet]
        if {[llength [loads_beyond_repeaters $reset_out]] == 1} {
            lassign [pin_centre_um [$partition findITerm core_sync_rst_n]] x
            guide_cells ${name}_reset $reset [list [expr {$x - 2}] $band_low [expr {$x + 2}] [expr {$band_low + 2}]]
        }
    }
}

# chains by a first placement
global_placement -density $place_density
stitch_scan_chains

# a buffer at every port, next to its pin
# The scan enable is held by case analysis in this mode, and the buffering
# passes over constant ports, so the case is lifted while the buffers go in.
unset_case_analysis [get_ports $scan_enable]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports $scan_enable]

# timing-driven placement with the chains
global_placement -density $place_density -timing_driven

# The legalizer treats a region as a fence and cannot fit the repair's buffers
# around the guided registers, so the guides end with global placement.
drop_guides

# repair
# The fan-out bound gives the scan enable and the other wide nets a buffer tree.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
save_stage place
