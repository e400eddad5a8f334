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

# The budgets of the outputs on core_clk (the fabric's and chains 0 to 11)
# count from the mean of the top's own registers here, and in flat timing from the mean over the registers of both
# levels, which the partitions' registers put later. Here the reference
# register also shares the top's trunk with the output registers, and the
# clock reconvergence credit of that shared path counts for the output; flat,
# the reference sits in a partition and shares much less. On the hand-off of
# commit 74c62ef, fab_rd_data[166] read +48.7 ps of hold at FF here and
# -5.0 ps in flat timing on the same extraction (run litija_plm-flat-8): the
# reference's late arrival lay 26.7 ps later flat, and 25.7 ps of credit was
# gone; with only the fabric's outputs repaired, scan_out[8] was left with
# +0.8 ps flat. Hold at these outputs is therefore repaired against a minimum
# output delay this much lower, a larger outside hold time, which leaves
# about 6 ps flat with the repair's own margin, and the constraints' own
# value is put back before any figure is read. On the layout after the
# recompute-queue mend, 56 ps left fab_rd_data 7.8 ps short at FF flat, so the
# margin is now 70.
set fabric_outputs [get_ports {fab_wr_ready fab_rd_valid fab_rd_data[*] fab_rd_tag[*] fab_rd_last fab_rd_error fab_error_irq
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
    scan_out[10] scan_out[11]}]
set fabric_hold_margin 70
set fabric_reference [at_mean_arrival core_clk]
proc fabric_hold {margin} {
    set_output_delay {*}$::fabric_reference -min [expr {-$margin}] $::fabric_outputs
    set slacks [lmap port $::fabric_outputs { get_property $port slack_min }]
    set worst [tcl::mathfunc::min {*}[lsearch -all -inline -not -exact $slacks INF]]
    puts [format "hold: fabric outputs' minimum delay %d ps, their worst hold %.1f ps" [expr {-$margin}] $worst]
    return $worst
}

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
set plain [fabric_hold 0]
set tight [fabric_hold $fabric_hold_margin]
if {abs($plain - $tight - $fabric_hold_margin) > 0.5} {
    error "the fabric outputs' hold margin did not replace the constraints' minimum delay ($plain, $tight)"
}

repair_timing -hold -hold_margin $hold_eco_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count
fabric_hold 0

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
set fabric_after [fabric_hold 0]
report_checks -path_delay min -group_path_count 20 -format end
report_figures hold
report_hold_share hold
set stream [open $build/hold.figures a]
puts [format "figure fabric_output_hold %.1f" $fabric_after]
puts $stream [format "fabric_output_hold %.1f" $fabric_after]
foreach {key index} {own_setup_wns_SS 0 own_hold_wns_FF 1 own_hold_wns_SS 2} {
    foreach {label values} [list ${key}_eco $before $key $after] {
        set line [format "%s %.1f" $label [lindex $values $index]]
        puts "figure $line"
        puts $stream $line
    }
}
close $stream
save_stage hold
