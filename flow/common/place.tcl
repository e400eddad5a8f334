# placement: pins spread, scan chains stitched by location, design repair

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/pins.tcl
load_design floorplan
load_constraints
free_scan_enable
run_hook
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# edge registers
# Each register that takes a port's value, or drives a port, is kept in a band
# along that port's edge. A link input has little of the cycle inside the
# partition, and placed by wire length alone its register sat near its loads,
# some 57 um from the pin.
proc keep_at_edge {name patterns y_low y_high} {
    global die_width core_margin
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($core_margin * $units)}] [expr {round($y_low * $units)}] \
        [expr {round(($die_width - $core_margin) * $units)}] [expr {round($y_high * $units)}]
    set count 0
    foreach port [port_names $patterns] {
        set net [[$block findBTerm $port] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[is_register $inst] && [$inst getRegion] eq "NULL"} {
                $region addInst $inst
                incr count
            }
        }
    }
    puts "edge: $count registers in $name"
}
keep_at_edge north_band $north_band_ports [expr {$die_height - $core_margin - $edge_band}] [expr {$die_height - $core_margin}]
keep_at_edge south_band $south_band_ports $core_margin [expr {$core_margin + $edge_band}]

# pins along their edges
global_placement -skip_io -density $place_density
place_edge_pins

# chains by the first placement
global_placement -density $place_density
stitch_scan_chains

# a buffer at every port, so that each pin sees one known cell
# Inputs get a strong one, because a link input has little of the cycle inside
# the partition and its register may sit far from the pin.
buffer_ports -inputs -buffer_cell $input_port_buffer
buffer_ports -outputs

# timing-driven placement with the chains
global_placement -density $place_density -timing_driven

# repair
# The fan-out bound gives the scan enable and other wide nets a buffer tree, and
# the free scan enable has its tree timed.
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
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
save_stage place
