# litija_plm hold ECO on the routed layout, timed on the sign-off's extraction
#
# The setup and hold ECO (eco.tcl) times the layout on the layout tool's own
# extraction, which at FF reads hold on the top's own ends up to 23 ps better
# than OpenROAD's extractor does (see rcx.tcl). This stage reads the file that
# rcx.tcl wrote from the ECO's DEF, repairs hold at SS and FF on the top's own
# ends to a small margin, and routes the changed nets again.

source flow/common/setup.tcl
source flow/common/parasitics.tcl
source flow/common/report.tcl
source flow/litija_plm/clocks.tcl
load_design eco
read_partition_corners
set ::clock_tree_built 1
load_constraints
free_scan_enable
set_propagated_clock [all_clocks]
run_hook
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach lib_corner $corners {
    read_spef -corner [string tolower $lib_corner] $::env(FLOW_SPEF)
}

# Hold into the partitions' channel inputs is met inside the partition, and
# the request outputs' setup is read through the partition's view, as in the
# ECO; both stay out of the repair and of the figures here.
set request_pins [get_pins -filter "direction == output" u_channel*/ch_req_*]
set channel_inputs [get_pins {u_channel*/ch_rsp* u_channel*/ch_req_ready}]
set_false_path -setup -through $request_pins
set_false_path -hold -to $channel_inputs

# New buffers' nets are timed on estimates until they are routed, and the
# estimates of short nets lie within a few ps of the extraction; the margin
# covers that.
set hold_eco_margin 4
proc own_slacks {label} {
    set slacks [list [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff] [sta::worst_slack -min -corner ss]]
    puts [format "hold: %s own setup at SS %.1f, own hold at FF %.1f, at SS %.1f" $label {*}$slacks]
    return $slacks
}
set before [own_slacks before]

set block [ord::get_db_block]
proc cell_key {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_key $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_eco_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count

# Only the new and resized cells move to legal sites; the rest stay locked.
set locked [lmap inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name] ||
        [dict get $cells_before $name] ne [cell_key $inst]} continue
    $inst setPlacementStatus LOCKED
    set inst
}]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Each net whose pins or cells changed is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_key $inst]} {
        dict set touched $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || ![dict exists $nets_before [$net getName]] || [$net getWire] eq "NULL"} continue
    set stale [expr {[dict get $nets_before [$net getName]] ne [net_pins $net]}]
    if {!$stale} {
        foreach iterm [$net getITerms] {
            if {[dict exists $touched [[$iterm getInst] getName]]} {
                set stale 1
                break
            }
        }
    }
    if {$stale} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "hold: [dict size $touched] cells new, moved or resized, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $build/hold_congestion.rpt
detailed_route -output_drc $build/hold_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
filler_placement $fill_cells
global_connect
check_placement -verbose

# figures on the layout tool's extraction of the new wires, for comparison
# with the ECO's; the sign-off's extraction is read again from the DEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
time_extracted $build/hold.spef
set after [own_slacks after]
report_checks -path_delay min -group_path_count 20 -format end
report_figures hold
report_hold_share hold
set stream [open $build/hold.figures a]
foreach {key index} {own_setup_wns_SS 0 own_hold_wns_FF 1 own_hold_wns_SS 2} {
    foreach {label values} [list ${key}_eco $before $key $after] {
        set line [format "%s %.1f" $label [lindex $values $index]]
        puts "figure $line"
        puts $stream $line
    }
}
close $stream
save_stage hold
