# pins: clock entries at mid edge, the rest spread over their edges

proc place_clock_pins {} {
    global clock_pins pin_layer die_width die_height
    set pin_depth 0.48
    foreach {port edge} $clock_pins {
        set x [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}]
        set y [expr {$edge eq "north" ? $die_height - $pin_depth / 2 : $pin_depth / 2}]
        place_pin -pin_name $port -layer $pin_layer -location [list $x $y] \
            -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
    }
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_property $port name]
        }
    }
    return [lsort -unique $names]
}

# The placer spreads the pins along their edges by the cells that they reach, so
# this runs again after a first placement.
proc place_edge_pins {} {
    global clock_pins south_pins north_pins pin_layer
    set clocks "^([join [dict keys $clock_pins] |])\$"
    set south [lsearch -all -inline -not -regexp [port_names $south_pins] $clocks]
    set north [lsearch -all -inline -not -regexp [port_names $north_pins] $clocks]
    clear_io_pin_constraints
    set_io_pin_constraint -pin_names $south -region bottom:*
    set_io_pin_constraint -pin_names $north -region top:*
    place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 0.096 -corner_avoidance 2
}
