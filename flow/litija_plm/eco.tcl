# litija_plm ECO on the routed layout: setup repair with incremental routing, then Vt recovery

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
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The request outputs are timed through the partition's view, which gives
# them about 200 ps less than flat timing does, and no cell of the top can
# mend that. The repair leaves them out, and the top's own worst ends are
# read the same way. The exception goes through the partitions' pins, because
# taking one off by its ports also takes off the constraints' own maximum
# delay to them. Hold into the partitions' channel inputs is met inside the
# partition, as in the global route stage.
set request_pins [get_pins -filter "direction == output" u_channel*/ch_req_*]
set channel_inputs [get_pins {u_channel*/ch_rsp* u_channel*/ch_req_ready}]

proc own_paths_only {} {
    set_false_path -setup -through $::request_pins
    set_false_path -hold -to $::channel_inputs
}

proc all_paths {} {
    unset_path_exceptions -setup -through $::request_pins
    unset_path_exceptions -hold -to $::channel_inputs
}

proc report_own_slack {label} {
    own_paths_only
    set slacks [list [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff] [sta::worst_slack -min -corner ss]]
    all_paths
    puts [format "eco: %s own setup at SS %.1f, own hold at FF %.1f, at SS %.1f" $label {*}$slacks]
    return $slacks
}

proc placement_of {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc pin_list {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# repair rounds
# Each round repairs on the extracted wires of the round before, because the
# repair times the nets that it changes on estimates. Three rounds took the
# top's own worst end from -146.3 to +10.4 ps, and flat timing from -146.8 to
# -2.2 ps. Flat timing reads about 12 ps less here, hence the margin. At 30 ps
# the third round rebuilt 17,000 cells and left hold at FF at -2.3 ps.
set eco_rounds 3
set eco_setup_margin 15

# The budgets of the outputs on core_clk (the fabric's and chains 0 to 11)
# count from the mean of the top's own registers here, and in flat timing
# from the mean over the registers of both levels, which lies later. At the
# layout of commit b3ebf48, the fabric outputs' worst hold read +21.2 ps here
# and -14.6 ps at FF in flat timing, and with only those repaired, scan_out[9]
# missed by 4.4 ps flat. Hold at these outputs is therefore repaired against
# a minimum output delay this much lower (a larger outside hold time), and the
# constraints' own value is put back before any figure is read.
set fabric_outputs [get_ports {fab_wr_ready fab_rd_valid fab_rd_data[*] fab_rd_tag[*] fab_rd_last fab_rd_error fab_error_irq
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
    scan_out[10] scan_out[11]}]
set fabric_hold_margin 50
set fabric_reference [at_mean_arrival core_clk]

# The fabric inputs count from the same two means. On the layout of the M19
# partition the reference lay at 494.1 ps at SS here and at 524.0 ps in flat
# timing, and with the hold margin at 40 ps the outputs still missed by 0.8 ps
# at FF flat. Setup from these inputs is therefore repaired against a maximum
# input delay this much higher, and both margins cover those offsets (29.9 ps
# for setup, 41.5 ps for hold) with 8 to 10 ps to spare. On the layout after
# the recompute-queue mend, flat timing read 563.5 ps and a miss of 0.9 ps at
# SS behind fab_wr_addr with the margin at 40, so it is now 60. At 80 the
# repair stopped at -32 ps with 1,109 ends left.
set fabric_inputs [get_ports {fab_wr_valid fab_wr_op[*] fab_wr_addr[*] fab_wr_data[*] fab_wr_mask[*] fab_wr_tag[*] fab_rd_ready}]
set fabric_setup_margin 60
proc fabric_input_setup {margin} {
    set_input_delay {*}$::fabric_reference -max [expr {300 + $margin}] $::fabric_inputs
    puts [format "eco: fabric inputs' maximum delay %d ps" [expr {300 + $margin}]]
}
proc fabric_output_hold {margin} {
    set_output_delay {*}$::fabric_reference -min [expr {-$margin}] $::fabric_outputs
    set worst INF
    foreach port $::fabric_outputs {
        set port_slack [get_property $port slack_min]
        if {$port_slack ne "INF" && ($worst eq "INF" || $port_slack < $worst)} {
            set worst $port_slack
        }
    }
    puts [format "eco: fabric outputs' minimum delay %d ps, their worst hold %s ps" [expr {-$margin}] $worst]
    return $worst
}
set block [ord::get_db_block]
remove_fillers
for {set round 1} {$round <= $eco_rounds} {incr round} {

    # timing on the extracted wires
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    time_extracted $build/eco.spef
    report_worst_slack -max
    report_worst_slack -min
    set slacks [report_own_slack "round $round"]
    if {$round == 1} {
        set before $slacks
    }

    # layout as routed
    set placed {}
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [placement_of $inst]
    }
    set connected {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set connected [$net getName] [pin_list $net]
        }
    }

    # setup repair, then hold at the ends that miss
    # The repair must not place the die again.
    global_route -start_incremental
    own_paths_only
    fabric_input_setup $fabric_setup_margin
    repair_timing -setup -setup_margin $eco_setup_margin -skip_placing_again
    fabric_input_setup 0
    set plain [fabric_output_hold 0]
    set tight [fabric_output_hold $fabric_hold_margin]
    if {$plain ne "INF" && abs($plain - $tight - $fabric_hold_margin) > 0.5} {
        error "the fabric outputs' hold margin did not replace the constraints' minimum delay ($plain, $tight)"
    }
    repair_timing -hold -hold_margin 0 -hold_missed_only -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count
    fabric_output_hold 0
    all_paths

    # legal sites for the new and resized cells
    # The cells that the repair left as they were are locked, so that only the
    # changed ones move and the wires of the others stay valid.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name] &&
            [dict get $placed $name] eq [placement_of $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # wires of the changed nets
    # A net whose pins changed, or whose cells moved or changed, loses its
    # wire and is routed afresh.
    set changed_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name] || [dict get $placed $name] ne [placement_of $inst]} {
            dict set changed_cells $name 1
        }
    }
    set rerouted 0
    set clock_rerouted 0
    set new_nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $connected $name]} {
            incr new_nets
            continue
        }
        set changed [expr {[dict get $connected $name] ne [pin_list $net]}]
        foreach iterm [$net getITerms] {
            if {$changed} {
                break
            }
            set changed [dict exists $changed_cells [[$iterm getInst] getName]]
        }
        if {$changed && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
            if {[$net getSigType] eq "CLOCK"} {
                incr clock_rerouted
            }
        }
    }
    puts "eco: round $round, [dict size $changed_cells] cells new, moved or resized, $rerouted nets to route again ($clock_rerouted clock nets), $new_nets new nets"
    global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

    # routes
    detailed_route -output_drc $build/eco_drc.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
}

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# timing on the new wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
time_extracted $build/eco.spef
report_worst_slack -max
report_worst_slack -min
set after [report_own_slack after]

# Vt recovery
# Setup repair reaches for SLVT cells, which leaves more than the quarter of
# the cells that the specification allows. A data cell whose pins all have
# this much setup slack at SS takes the LVT cell of the same footprint, so the
# wires stay as they are and hold only gains. Clock cells keep their SLVT.
set vt_recovery_slack 40
set vt_recovery_share 0.24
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
report_checks -path_delay min -group_path_count 20 -format end
report_core_clock eco
report_figures eco
report_hold_share eco
set stream [open $build/eco.figures a]
foreach {key index} {own_setup_wns_SS 0 own_hold_wns_FF 1 own_hold_wns_SS 2} {
    foreach {label values} [list ${key}_route $before $key $after] {
        set line [format "%s %.1f" $label [lindex $values $index]]
        puts "figure $line"
        puts $stream $line
    }
}
close $stream
save_stage eco
