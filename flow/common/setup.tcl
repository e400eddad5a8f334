# libraries, design and constraints of one level

set level  $::env(FLOW_LEVEL)
set build  $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/config.tcl

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}

# corners: the slow one unless told
# FLOW_CORNERS loads several into one session, for repair. Views and sign-off
# figures are taken one corner a session (FLOW_CORNER).
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
} elseif {[info exists ::env(FLOW_CORNER)]} {
    set corners [list $::env(FLOW_CORNER)]
} else {
    set corners SS
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
}
foreach lib_corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner [string tolower $lib_corner]] : {}}]
    foreach vt $cell_vts {
        foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_$date.lib.gz
        }
        read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
    }
    foreach lib $macro_libs {
        read_liberty {*}$scene $lib
    }
}

# design: the netlist at the first stage, the previous stage's database after it
proc load_design {from} {
    global build design
    if {$from eq "netlist"} {
        read_verilog $build/synth/$design.v
        link_design $design
    } else {
        read_db $build/$from.odb
    }
}

proc load_constraints {} {
    global platform sdc_file
    read_sdc $sdc_file
    source $platform/setRC.tcl

    # Clock wires are estimated on M5, the layer that the tree's trunks take here,
    # in place of the platform's average of 51 ohm/um.
    set_wire_rc -clock -layer M5
    set_dont_use $::dont_use
}

# The functional constraints hold the scan enable low. The layout stages free
# it, so that its buffer tree is timed and the shift paths (scan output to the
# next scan input) get their hold checks too. Sign-off then holds it in each
# mode by case analysis.
# The port's delay is given against core_clk, so the enable gets a second one
# against each other clock that it reaches, at half that clock's period, and
# no path from it crosses between clocks. In shift both trees carry scan_clk.
proc free_scan_enable {} {
    global scan_enable
    set port [get_ports $scan_enable]
    unset_case_analysis $port
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        if {$name eq "core_clk"} {
            continue
        }
        set half [expr {[get_property $clock period] / 2}]
        set_input_delay {*}[at_mean_arrival $name] -max $half -add_delay $port
        set_input_delay {*}[at_mean_arrival $name] -min 0 -add_delay $port
        set_false_path -from [get_clocks core_clk] -through $port -to $clock
        set_false_path -from $clock -through $port -to [get_clocks core_clk]
    }

    # The enable switches only between shift and capture, under the tester's
    # slow clock, so its setup is taken over two cycles here. Its hold stays.
    set_multicycle_path 2 -setup -from $port
    set_multicycle_path 1 -hold -from $port
}

# A timing view is written from the constraints without their drivers, since
# the model would count the clock port's driver into every arc.
proc driverless_constraints {path} {
    global sdc_file
    file mkdir [file dirname $path]
    set in [open $sdc_file]
    set out [open $path w]
    foreach line [split [read $in] "\n"] {
        if {![string match "set_driving_cell*" [string trim $line]]} {
            puts $out $line
        }
    }
    close $in
    close $out
    set sdc_file $path
}

proc run_hook {} {
    if {[info exists ::env(FLOW_HOOK)] && [file exists $::env(FLOW_HOOK)]} {
        source $::env(FLOW_HOOK)
    }
}

proc save_stage {stage} {
    global build design
    write_db $build/$stage.odb
    write_def $build/$stage.def
    write_verilog $build/$stage.v
}
