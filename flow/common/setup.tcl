# libraries, design and constraints of one level

set level  $::env(FLOW_LEVEL)
set build  $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/config.tcl

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string index $vt 0]_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}

# one corner a run, the slow one unless told
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
foreach vt $cell_vts {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib $macro_libs {
    read_liberty $lib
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
