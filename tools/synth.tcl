# gatesyn script: one level, slow corner
#
# Run by tools.mk as: gatesyn tools/synth.tcl, with SYNTH_TOP, SYNTH_FILES (a file
# list), SYNTH_INCLUDE, SYNTH_SDC, SYNTH_OUT, SYNTH_THREADS and, for a level with
# SRAMs, SYNTH_MACRO_LIBS in the environment.

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries
# LVT and RVT at SS only. SLVT stays out of synthesis, so the share of SLVT cells
# (at most 25% per level) is left whole for timing repair in layout.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
    foreach lib $::env(SYNTH_MACRO_LIBS) {
        read_liberty $lib
    }
}

# barred cells
# DFFHQx4 has no scan twin of its polarity (SDFH has QN only), and scan flops
# and clock gates are placed by the flow and the RTL, never inferred here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG*}

# registers kept by name and polarity, for the scan swap and the RTL proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
proc read_file_list {path} {
    set files {}
    set dir [file dirname $path]
    set stream [open $path]
    foreach line [split [read $stream] "\n"] {
        set line [string trim [regsub {//.*$} $line ""]]
        if {$line eq "" || [string match "#*" $line] || [string match "+*" $line] || [string match "-*" $line]} {
            continue
        }
        if {[file pathtype $line] ne "absolute" && ![file exists $line]} {
            set line [file join $dir $line]
        }
        lappend files $line
    }
    close $stream
    return $files
}
read_rtl -top $top -include $::env(SYNTH_INCLUDE) [read_file_list $::env(SYNTH_FILES)]
link_design $top

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# clock gates of the RTL stay, also one that is always enabled
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

synthesize -stages $out/stages

# results
write_netlist $out/$top.v
report_results
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 -format end > $out/endpoints.rpt
report_checks -path_count 5 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
