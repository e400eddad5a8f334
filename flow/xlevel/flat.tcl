# flat timing of the block across both levels, one mode and corner a session

set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set reports $::env(FLOW_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
source $::env(FLOW_TARGETS)
file mkdir $reports

set passed 0
set open 0
set failed 0
set judged {}

# open items
# A failed item passes as open while the list of open items holds a row keyed
# flat-timing/MODE/CORNER/ITEM for it, exactly. Checks of the inputs are never
# excused, and a row of this mode and corner whose item passes or was not
# judged fails.
set pending_rows {}
set prefix flat-timing/$mode/$corner/
foreach path [expr {[info exists ::env(FLOW_PENDING)] ? $::env(FLOW_PENDING) : ""}] {
    if {![file exists $path]} {
        continue
    }
    set stream [open $path]
    foreach line [split [read $stream] "\n"] {
        set key [lindex [split [string trim $line]] 0]
        if {[string first $prefix $key] == 0} {
            lappend pending_rows [string range $key [string length $prefix] end]
        }
    }
    close $stream
}
set input_checks {input/* partition_copies partition_exceptions parasitics* *_drivers ports/*}

proc listed {name} {
    foreach pattern $::input_checks {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    expr {$name in $::pending_rows}
}

proc verdict {name value limit ok} {
    dict set ::judged $name $ok
    if {$ok} {
        incr ::passed
        set state pass
    } elseif {[listed $name]} {
        incr ::open
        set state open
    } else {
        incr ::failed
        set state FAIL
    }
    puts [format "%-40s %10s %10s  %s" $name $value $limit $state]
}

proc at_least {name value limit} {
    verdict $name [format %.1f $value] [format ">=%.1f" $limit] [expr {$value >= $limit}]
}

proc at_most {name value limit} {
    verdict $name [format %.1f $value] [format "<=%.1f" $limit] [expr {$value <= $limit}]
}

proc finish {} {
    foreach item $::pending_rows {
        if {![dict exists $::judged $item]} {
            set reason "no such item"
        } elseif {[dict get $::judged $item]} {
            set reason "item passes"
        } else {
            continue
        }
        incr ::failed
        puts [format "%-40s %10s %10s  %s" pending/$item $reason row FAIL]
    }
    puts "check: $::passed passed, $::open open, $::failed failed"
    exit [expr {$::failed > 0}]
}

proc save_report {name command} {
    with_output_to_variable text $command
    set stream [open $::reports/$name.rpt w]
    puts $stream $text
    close $stream
}

# inputs
set inputs [list top_netlist $::env(FLOW_TOP_NETLIST) top_spef $::env(FLOW_TOP_SPEF) \
    partition_netlist $::env(FLOW_PARTITION_NETLIST) partition_spef $::env(FLOW_PARTITION_SPEF) \
    sdc $::env(FLOW_SDC) partition_sdc $::env(FLOW_PARTITION_SDC)]
if {$mode eq "func"} {
    lappend inputs offset_record $::env(FLOW_OFFSETS)
}
foreach {name path} $inputs {
    set $name $path
    if {![file isfile $path]} {
        verdict input/$name missing present 0
    }
}
if {$failed} {
    finish
}

# cells and SRAMs at this corner
foreach vt $cell_vts {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The SRAMs have a typical view only, which the SDC derates by 10% at every corner.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# both netlists, with the partition's copies kept as instances
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier $top
set copies [get_cells -filter "ref_name == $partition" *]
verdict partition_copies [llength $copies] ">=1" [expr {[llength $copies] > 0}]
if {![llength $copies]} {
    finish
}

# parasitics of each level
read_spef $top_spef
foreach copy $copies {
    read_spef -path [get_full_name $copy] $partition_spef
}

# constraints
# Port delays count from the mean clock arrival of the registers, as after the
# tree. Flat, that mean takes in the partitions' registers too.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The partition's crossing exceptions name its own leaf pins, so that part of its
# SDC is read inside each copy. The top's SDC has the rest.
set stream [open $partition_sdc]
set text [read $stream]
close $stream
set start [string first $partition_exceptions_heading $text]
verdict partition_exceptions [expr {$start < 0 ? "missing" : "found"}] found [expr {$start >= 0}]
if {$start < 0} {
    finish
}
set partition_exceptions [string range $text $start end]
foreach copy $copies {
    with_output_to_variable note {current_instance [get_full_name $copy]}
    uplevel #0 $partition_exceptions
    with_output_to_variable note {current_instance}
}

# parasitics on every driver that has a load
# Drivers of a net without loads, such as an adder's unused carry, need none.
with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
set section ""
set counts {unannotated 0 partly_annotated 0}
set missing {}
foreach line [split $listing "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set section partly_annotated
    } elseif {[string trim $line] ne "" && $section ne ""} {
        set name [string trim $line]
        set driver [get_pins -quiet $name]
        if {![llength $driver]} {
            set driver [get_ports -quiet $name]
        }
        if {![llength $driver]} {
            verdict parasitics/$name "not found" driver 0
            continue
        }
        set others [lmap pin [get_pins -quiet -of_objects [get_nets -of_objects $driver]] {get_full_name $pin}]
        if {[llength [lsearch -all -inline -not -exact $others [get_full_name $driver]]]} {
            dict incr counts $section
            lappend missing "$section $name"
        }
    }
}
if {$section eq ""} {
    verdict parasitics unparsed report 0
}
dict for {section count} $counts {
    verdict ${section}_drivers $count 0 [expr {$count == 0}]
}
set stream [open $reports/unannotated.rpt w]
puts $stream [join $missing "\n"]
close $stream

# paths across the partition's edge
foreach {group patterns} $crossing_groups {
    set pins {}
    foreach copy $copies {
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet [get_full_name $copy]/$pattern]
        }
    }
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
        if {![llength $ends]} {
            verdict ${check}_wns/$group "no path" timed 0
            continue
        }
        set worst [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
        at_least ${check}_wns/$group $worst 0
        save_report ${check}_$group [list report_checks -through $pins -path_delay $delay -group_path_count 3 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    }
}

save_report setup_endpoints {report_checks -path_delay max -group_path_count 50 -format end -digits 1}
save_report hold_endpoints {report_checks -path_delay min -group_path_count 50 -format end -digits 1}
save_report setup_paths {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1}
save_report hold_paths {report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1}

# slack at each group of output ports
# Worst and total negative slack over the group's ports, each port counted once.
set grouped {}
foreach {group patterns} $endpoint_groups {
    set ports [get_ports -quiet -filter "direction == output" $patterns]
    if {![llength $ports]} {
        verdict ports/$group 0 ">=1" 0
        continue
    }
    lappend grouped {*}$ports
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count [llength $ports] -endpoint_path_count 1]
        if {![llength $ends]} {
            verdict ${check}_wns/$group "no path" timed 0
            continue
        }
        set worst {}
        foreach end $ends {
            set port [get_full_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            if {![dict exists $worst $port] || $slack < [dict get $worst $port]} {
                dict set worst $port $slack
            }
        }
        set slacks [dict values $worst]
        at_least ${check}_wns/$group [tcl::mathfunc::min {*}$slacks] 0
        at_least ${check}_tns/$group [tcl::mathop::+ 0.0 {*}[lmap slack $slacks {expr {min($slack, 0.0)}}]] 0
    }
}

# slack of the paths from each group of input ports
# Worst and total negative slack over the ends that the group's paths reach,
# each end counted once.
set grouped_inputs {}
foreach {group patterns} $startpoint_groups {
    set ports [get_ports -quiet -filter "direction == input" $patterns]
    if {![llength $ports]} {
        verdict ports/$group 0 ">=1" 0
        continue
    }
    lappend grouped_inputs {*}$ports
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            verdict ${check}_wns/$group "no path" timed 0
            continue
        }
        at_least ${check}_wns/$group [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]] 0
        set worst {}
        foreach end [find_timing_paths -from $ports -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
            set pin [get_full_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
                dict set worst $pin $slack
            }
        }
        at_least ${check}_tns/$group [tcl::mathop::+ 0.0 {*}[lmap slack [dict values $worst] {expr {min($slack, 0.0)}}]] 0
        save_report ${check}_$group [list report_checks -from $ports -path_delay $delay -group_path_count 3 \
            -fields {slew cap fanout} -digits 1]
    }
}

# slack of the rest of the block
# The groups' ports are taken out by false paths in this session alone.
if {[llength $grouped]} {
    set_false_path -to $grouped
}
if {[llength $grouped_inputs]} {
    set_false_path -from $grouped_inputs
}
save_report rest_setup_endpoints {report_checks -path_delay max -group_path_count 50 -format end -digits 1}
save_report rest_hold_endpoints {report_checks -path_delay min -group_path_count 50 -format end -digits 1}
save_report rest_hold_paths {report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1}
at_least setup_wns [sta::worst_slack -max] 0
at_least setup_tns [sta::total_negative_slack -max] 0
at_least hold_wns [sta::worst_slack -min] 0
at_least hold_tns [sta::total_negative_slack -min] 0

# clocks across both levels, in the functional mode
if {$mode eq "func"} {
    source flow/xlevel/clocks.tcl
}

finish
