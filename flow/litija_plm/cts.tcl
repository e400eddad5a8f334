# litija_plm clock tree: the top's core_clk tree, a trunk to the partitions, then repair at SS and FF

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/litija_plm/clocks.tcl
load_design place
read_partition_corners
load_constraints
free_scan_enable
run_hook
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_trunk_estimate_layer

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# SRAM and partition clock pins off the tree
# The builder would put the twelve SRAMs on a macro branch of their own and
# clock them well before the bank registers, which costs hold buffers on every
# macro input. They are hung on the register tree once it is built. The
# partitions get a trunk of their own after the tree.
set sram_pins {}
set partition_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match fakeram* [$master getName]]} {
        set pin [$inst findITerm clk]
        dict set sram_pins [$inst getName] [$pin getNet]
        $pin disconnect
    } elseif {[$master isBlock] && [$inst findITerm core_clk] ne "NULL"} {
        set pin [$inst findITerm core_clk]
        lappend partition_pins $pin
        $pin disconnect
    }
}

# core_clk tree of the top's own registers
# Bounded to 80 ps, the tree's registers spread over 105 ps on the global
# routes, and over 64 ps when bounded to 25.
set top_tree_max_skew 25
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $top_tree_max_skew \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
set_propagated_clock [all_clocks]

# SRAMs onto the tree, each beside the nearest leaf
set root [[$block findBTerm core_clk] getNet]
foreach name [dict keys $sram_pins] {
    hang_on_tree $root [$block findInst $name] clk
}

# trunk to the partitions
# With the partitions' pins as its sinks, the builder reached them at 292 to
# 383 ps and clocked the top's registers as late as the partitions' own. This
# trunk runs along the middle of the link band and reaches every pin over the
# same length of wire and the same buffers. BUFx12f every 130 um came out
# faster than larger or smaller buffers, inverters, other spacings and wide
# wires (run litija_plm-cts-3).
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_span [expr {130 * $units}]
set band_low 0
foreach pin $partition_pins {
    set band_low [expr {max($band_low, [[[$pin getInst] getBBox] yMax])}]
}
set band_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] >= $band_low} {
        set band_high [expr {min($band_high, [$box yMin])}]
    }
}
set band_y [expr {($band_low + $band_high) / 2}]
set taps {}
foreach pin $partition_pins {
    lassign [pin_centre $pin] x y
    lappend taps [list $pin $x [expr {$band_low + 2 * $units}]]
}
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMin] - 2 * $units}]
set ::clock_trunk_count 0
set ::clock_trunk_buffers {}
set trunk_root [trunk_buffer $trunk_buffer $root $port_x $port_y]
set trunk_head [lindex $::clock_trunk_buffers 0]
trunk_node $trunk_buffer $trunk_root [list $port_x $port_y] $taps $band_y $trunk_span
puts "clock: trunk of [llength $::clock_trunk_buffers] buffers along y = [expr {$band_y / $units}] um"

# top tree delayed to the partitions
# Buffers go in front of the top's tree until the middle of its registers'
# arrivals meets the middle of the partitions' registers (pin arrival plus
# the view's insertion), which keeps the skew across the levels smallest.
lassign [partition_insertion $partition_lib core_clk] inner_early inner_late
set delay_buffer BUFx4_ASAP7_75t_SL
set head_pin [get_full_name [get_pins [$trunk_head getName]/A]]
set delay_location [list [expr {$port_x / $units}] [expr {$port_y / $units}]]
set step 20.0
for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics -placement
    set top [top_register_arrivals core_clk]
    set top_first [tcl::mathfunc::min {*}$top]
    set top_last [tcl::mathfunc::max {*}$top]
    set pins [lmap pin $partition_pins {get_property [get_pins [[$pin getInst] getName]/core_clk] arrival_max_rise}]
    set pin_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
    set gap [expr {$pin_mean + ($inner_early + $inner_late) / 2.0 - ($top_first + $top_last) / 2.0}]
    puts [format "clock: top registers %.1f to %.1f ps, partition pins %.1f to %.1f ps, gap %.1f ps" \
        $top_first $top_last [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $gap]
    if {[info exists last_gap]} {
        set step [expr {max(5.0, $last_gap - $gap)}]
    }
    if {$gap < $step / 2} {
        break
    }
    set last_gap $gap
    set loads [lsearch -all -inline -not -exact \
        [lmap pin [get_pins -of_objects [get_nets [$root getName]] -filter "direction == input"] {get_full_name $pin}] $head_pin]
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $loads] -location $delay_location \
        -buffer_name clkdelay -net_name clkdelay
}
# Later repairs would resize or remove these hand-placed cells.
set_dont_touch [get_cells {clktrunk_* clkdelay*}]
detailed_placement
global_connect

# The trunk, every long clock net that feeds no register or SRAM, is kept on
# the thick layers, whose resistance is about 60% of M4 and M5.
set trunk [clock_trunk_nets $root $clock_trunk_min_span]
puts "clock: [llength $trunk] trunk nets on $clock_trunk_layers"
if {[llength [info commands keep_nets_on_layers]]} {
    keep_nets_on_layers [lmap net $trunk {$net getName}] $clock_trunk_layers
}

# port budgets against the mean arrival of the built tree
set ::clock_tree_built 1
load_constraints
free_scan_enable
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_trunk_estimate_layer
estimate_parasitics -placement
report_core_clock cts_built

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin
# The partitions' channel inputs come straight from the top's ports. The hold
# that the partition's view asks there is met inside the partition, so hold
# repair passes over these pins, and the reports count them again.
set channel_inputs [get_pins {u_channel*/ch_rsp* u_channel*/ch_req_ready}]
set_false_path -hold -to $channel_inputs
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count
unset_path_exceptions -hold -to $channel_inputs
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_core_clock cts
report_design_area
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
report_figures cts
report_hold_share cts
save_stage cts
