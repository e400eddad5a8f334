# litija_plm floorplan: partitions, bank row, pins, taps, power grid and scan flops

source flow/common/setup.tcl
source flow/common/scan.tcl
load_design netlist
load_constraints
run_hook

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc master_size {name} {
    global units
    set master [[ord::get_db] findMaster $name]
    list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# outline
# Partition origins step by a multiple of 0.432 um, so that their pins fall on
# the top's M4 and M5 tracks and the rows' sites. The step leaves channels just
# under 12 um. With the partition at 161.136 by 103.68 um the step is 172.8 (a
# channel of 11.664), the width 7 x 172.8 + 161.136 + 2 x 6.48 = 1,383.696 and
# the height 4.32 + 103.68 + 80 + 84 = 272.0, rounded up to 272.16 for whole
# rows. That is a strip of 5.08 to 1.
lassign [master_size plm_channel] partition_width partition_height
set partition_pitch [expr {floor(($partition_width + 12.0) / 0.432 + 1e-6) * 0.432}]
set die_width [expr {7 * $partition_pitch + $partition_width + 2 * $end_margin}]
set die_width [expr {ceil($die_width / 0.054 - 1e-6) * 0.054}]
set die_height [expr {$south_band + $partition_height + $link_band + $bank_height}]
set die_height [expr {ceil($die_height / 0.27 - 1e-6) * 0.27}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
puts "floorplan: die $die_width x $die_height um, partition $partition_width x $partition_height um,\
    channel [format %.3f [expr {$partition_pitch - $partition_width}]] um"

# partitions
# u_channelN stands over its own controller, west to east.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "plm_channel"} continue
    regexp {u_channel(\d)$} [$inst getName] -> n
    set x [expr {$end_margin + $n * $partition_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $south_band] -orientation R0 -exact
}

# bank row
# A bank is [data0 MY] [logic] [data1 R0], so that both data macros face the
# bank logic with their pin edges. The tag macro stands at the north end of the
# logic column with its pins toward data0. The column between banks 1 and 2
# holds the fabric port, the decoder and the sequencer under the fabric pins.
lassign [master_size fakeram_256x128] data_width data_height
lassign [master_size fakeram7_128x64] tag_width tag_height
set bank_width [expr {2 * $data_width + $bank_logic_width}]
set row_width [expr {4 * $bank_width + 2 * $bank_gap + $centre_column}]
set row_west [expr {($die_width - $row_width) / 2}]
set bank_y [expr {$die_height - $data_height}]
foreach bank {0 1 2 3} {
    set west [expr {$row_west + $bank * ($bank_width + $bank_gap)}]
    if {$bank >= 2} {
        set west [expr {$west - $bank_gap + $centre_column}]
    }
    set bank_west($bank) [snap $west 0.054]
}

# The SRAMs are snapped so that their M4 pins lie on M4 tracks, which moves
# them 24 nm down from the north edge. Placed exactly there, no pin had an
# access point for the router.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram_256x128 fakeram7_128x64}} continue
    set name [$inst getName]
    if {![regexp {bank\D{0,3}(\d)} $name -> bank]} {
        error "floorplan: no bank index in $name"
    }
    set west $bank_west($bank)
    if {$master eq "fakeram7_128x64"} {
        set x [snap [expr {$west + $data_width + ($bank_logic_width - $tag_width) / 2}] 0.054]
        place_macro -macro_name $name -location [list $x [expr {$die_height - $tag_height}]] -orientation R0
    } elseif {[regexp {data\D{0,3}0} $name]} {
        place_macro -macro_name $name -location [list $west $bank_y] -orientation MY
    } else {
        set x [expr {$west + $data_width + $bank_logic_width}]
        place_macro -macro_name $name -location [list $x $bank_y] -orientation R0
    }
}

# keep-outs
# Rows stop a halo short of every macro. Banks 0 and 1, and banks 2 and 3,
# stand two halos apart back to back, so no row runs between their macros.
# The placer keeps out of a strip along each SRAM's pin edge, which leaves the
# M2 to M4 tracks there to the pins. The blockage is soft, because the rows'
# end caps stand in it and the legalizer may still put hold buffers there.
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] / double($units)}]
    set y1 [expr {[$box yMax] / double($units)}]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] / double($units)}]
        set x1 [expr {$x0 + $pin_strip}]
    } else {
        set x1 [expr {[$box xMin] / double($units)}]
        set x0 [expr {$x1 - $pin_strip}]
    }
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
# It goes in ahead of the pins, which keep clear of its straps.
source flow/litija_plm/power.tcl

# pins
# core_clk enters at the middle of the north edge, with the fabric ports, the
# reset, scan enable and the top's own chains around it. Each controller's
# ports, with its partition's two channel chains, lie on the south edge under
# its partition. Core chains 0 to 5 run through the partitions from west to
# east, so they enter on the north edge over u_channel0 and leave over
# u_channel7.
source flow/common/pins.tcl
set clock_pins {core_clk north}
place_clock_pins

# Each pin's region is kept, for the moves off the straps below.
set pin_regions {}
proc constrain_pins {names edge west east} {
    global pin_regions
    set_io_pin_constraint -pin_names $names -region $edge:$west-$east
    foreach name $names {
        dict set pin_regions $name [list $west $east]
    }
}
set fabric_west [expr {$die_width / 2 - $fabric_pin_span / 2}]
set fabric_east [expr {$die_width / 2 + $fabric_pin_span / 2}]
set north [port_names {fab_* core_rst_n scan_en}]
for {set bit 6} {$bit < 12} {incr bit} {
    lappend north "scan_in\[$bit\]" "scan_out\[$bit\]"
}
constrain_pins $north top $fabric_west $fabric_east
set chain_in {}
set chain_out {}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend chain_in "scan_in\[$bit\]"
    lappend chain_out "scan_out\[$bit\]"
}
set last_west [expr {$end_margin + 7 * $partition_pitch}]
constrain_pins $chain_in top $end_margin [expr {$end_margin + $partition_width}]
constrain_pins $chain_out top $last_west [expr {$last_west + $partition_width}]
for {set n 0} {$n < 8} {incr n} {
    set west [expr {$end_margin + $n * $partition_pitch}]
    set east [expr {$west + $partition_width}]
    set low [expr {12 + 2 * $n}]
    set high [expr {$low + 1}]
    set south [port_names ch${n}_*]
    lappend south "scan_in\[$low\]" "scan_in\[$high\]" "scan_out\[$low\]" "scan_out\[$high\]"
    constrain_pins $south bottom $west $east
}
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

# pins clear of the straps
# The top's core is its die, so the grid's straps on the pin layer reach the
# south and north edges. A pin beside a strap, or beside the via stack where
# the strap meets the rail at the edge, broke the spacing rules 854 times
# after detailed routing (run litija_plm-route-2). The pin placer takes no
# keep-out inside a pin's region, so each pin within 0.2 um of a strap moves
# to the nearest free track of its region, two tracks from any other pin.
set pin_keepout 0.2
set pin_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
lassign [$pin_grid getGridPatternX 0] track_origin track_count track_step
set track_origin [expr {double($track_origin) / $units}]
set track_step [expr {double($track_step) / $units}]
proc edge_of {box} {
    global units die_height
    if {[$box yMin] / double($units) < 1.0} { return bottom }
    if {[$box yMax] / double($units) > $die_height - 1.0} { return top }
    return ""
}
proc track_of {x} {
    global track_origin track_step
    expr {int(round(($x - $track_origin) / $track_step))}
}
array set blocked {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $pin_layer} continue
            set edge [edge_of $wire]
            if {$edge eq ""} continue
            set k0 [track_of [expr {[$wire xMin] / double($units) - $pin_keepout}]]
            set k1 [track_of [expr {[$wire xMax] / double($units) + $pin_keepout}]]
            for {set k [expr {$k0 - 1}]} {$k <= $k1 + 1} {incr k} { set blocked($edge,$k) 1 }
        }
    }
}
array set taken {}
set edge_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $pin_layer} continue
            set edge [edge_of $box]
            if {$edge eq ""} continue
            set k [track_of [expr {([$box xMin] + [$box xMax]) / 2.0 / double($units)}]]
            set taken($edge,$k) 1
            lappend edge_pins [list [$bterm getName] $edge $k \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / double($units)}] \
                [expr {[$box getDX] / double($units)}] [expr {[$box getDY] / double($units)}]]
        }
    }
}
proc free_track {edge k} {
    global blocked taken
    foreach j [list [expr {$k - 1}] $k [expr {$k + 1}]] {
        if {[info exists blocked($edge,$j)] || [info exists taken($edge,$j)]} { return 0 }
    }
    return 1
}
set moved 0
foreach pin $edge_pins {
    lassign $pin name edge k y width depth
    if {![info exists blocked($edge,$k)]} continue
    set region [dict get $pin_regions $name]
    set found ""
    for {set d 1} {$d < 2000 && $found eq ""} {incr d} {
        foreach j [list [expr {$k - $d}] [expr {$k + $d}]] {
            set x [expr {$track_origin + $j * $track_step}]
            if {$x < [lindex $region 0] || $x > [lindex $region 1]} continue
            unset taken($edge,$k)
            if {[free_track $edge $j]} {
                set found $j
                break
            }
            set taken($edge,$k) 1
        }
    }
    if {$found eq ""} {
        error "floorplan: no free track for pin $name on the $edge edge"
    }
    set taken($edge,$found) 1
    place_pin -pin_name $name -layer $pin_layer -pin_size [list $width $depth] \
        -location [list [expr {$track_origin + $found * $track_step}] $y] -force_to_die_boundary
    incr moved
}
puts "floorplan: $moved pins moved off the straps"

# scan flops
swap_scan_flops

save_stage floorplan
report_design_area
