# scan: flop swap after the floorplan, chains stitched by location after placement

proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set pin [[$iterm getMTerm] getName]
            if {$pin in {A CLK}} {
                return [$iterm getNet]
            }
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# clock port behind a register's clock pin, through buffers, inverters and gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set net [input_net [$driver getInst]]
    }
    return ""
}

# registers whose data come straight from a register of another clock
proc synchronizer_first_stages {domain_of} {
    set firsts {}
    dict for {name domain} $domain_of {
        set inst [[ord::get_db_block] findInst $name]
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set source [[$driver getInst] getName]
        if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $domain} {
            lappend firsts $name
        }
    }
    return $firsts
}

proc swap_scan_flops {} {
    global scan_swap scan_enable
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    if {$enable_net eq "NULL"} {
        set enable_net [odb::dbNet_create $block $scan_enable]
        [$block findBTerm $scan_enable] connect $enable_net
    }
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set target ""
        foreach {pattern replacement} $scan_swap {
            if {[regsub "^${pattern}\$" $master $replacement twin]} {
                set target $twin
                break
            }
        }
        if {$target eq ""} {
            if {[is_register $inst]} {
                incr kept
            }
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block [$db findMaster $target] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }
    global_connect
    puts "scan: $swapped flops swapped, $kept registers left without scan"
}

# order of a strip's flops: away from the scan pins in its left half, back in its
# right half, in bands of eight rows that turn at each end
proc compare_band {a b} {
    set c [expr {[lindex $a 1] - [lindex $b 1]}]
    if {$c != 0} {
        return $c
    }
    return [expr {[lindex $a 2] < [lindex $b 2] ? -1 : ([lindex $a 2] > [lindex $b 2] ? 1 : 0)}]
}

proc strip_order {flops entry_y} {
    set half [expr {[llength $flops] / 2}]
    set by_x [lsort -real -index 1 $flops]
    set order {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
        set banded {}
        foreach flop $part {
            lassign $flop name x y
            set band [expr {int(abs($y - $entry_y) / 2.16)}]
            lappend banded [list $name [expr {$direction * $band}] [expr {$band % 2 ? -$x : $x}]]
        }
        foreach flop [lsort -command compare_band $banded] {
            lappend order [lindex $flop 0]
        }
    }
    return $order
}

proc port_location {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc detach_output_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    # drop a tie or buffer that fed only this port
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
            odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $net
    }
}

proc stitch_scan_chains {} {
    global scan_chains scan_in_port scan_out_port
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]

    # scan flops by clock port
    set all_registers {}
    foreach inst [$block getInsts] {
        if {[is_register $inst]} {
            dict set all_registers [$inst getName] [clock_port $inst]
        }
    }
    set firsts [synchronizer_first_stages $all_registers]

    set report {}
    foreach {clock indexes} $scan_chains {
        set flops {}
        foreach inst [$block getInsts] {
            if {[string match SDF* [[$inst getMaster] getName]] && [dict get $all_registers [$inst getName]] eq $clock} {
                lassign [$inst getLocation] x y
                lappend flops [list [$inst getName] [expr {$x / $units}] [expr {$y / $units}]]
            }
        }
        set count [llength $flops]
        set chains [llength $indexes]
        if {$count < $chains} {
            error "scan: $count scan flops on $clock for $chains chains"
        }

        # strips from west to east, matched to the scan-in pins in the same order
        set pins {}
        foreach index $indexes {
            set in [$block findBTerm "${scan_in_port}\[$index\]"]
            lappend pins [list $index {*}[port_location $in]]
        }
        set pins [lsort -real -index 1 $pins]
        set by_x [lsort -real -index 1 $flops]
        for {set strip 0} {$strip < $chains} {incr strip} {
            set first [expr {$strip * $count / $chains}]
            set last [expr {($strip + 1) * $count / $chains - 1}]
            lassign [lindex $pins $strip] index pin_x pin_y
            set order [strip_order [lrange $by_x $first $last] [expr {$pin_y / $units}]]

            # never end a chain on a synchronizer's first stage
            set end [expr {[llength $order] - 1}]
            for {set k $end} {$k >= 0 && [lindex $order $k] in $firsts} {incr k -1} {}
            if {$k < 0} {
                error "scan: chain $index holds synchronizer first stages only"
            }
            if {$k != $end} {
                set moved [lindex $order $k]
                set order [lreplace $order $k $k]
                lappend order $moved
            }

            # wire scan-in, flop to flop, scan-out
            set in [$block findBTerm "${scan_in_port}\[$index\]"]
            set net [$in getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${scan_in_port}\[$index\]"]
                $in connect $net
            }
            foreach name $order {
                set inst [$block findInst $name]
                set si [$inst findITerm SI]
                if {[$si getNet] ne "NULL"} {
                    $si disconnect
                }
                $si connect $net
                set net [[$inst findITerm QN] getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "${name}_scan"]
                    [$inst findITerm QN] connect $net
                }
            }
            set out [$block findBTerm "${scan_out_port}\[$index\]"]
            detach_output_port $out
            $out connect $net
            lappend report [list $index $clock [llength $order] [lindex $order 0] [lindex $order end]]
        }
    }
    foreach line $report {
        puts "scan: chain [lindex $line 0] on [lindex $line 1], [lindex $line 2] flops, [lindex $line 3] to [lindex $line 4]"
    }
    return $report
}
