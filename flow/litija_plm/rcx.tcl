# parasitics of a routed stage as the sign-off extracts them
#
# The layout tool's own extraction reads the clock trunks of the top a few
# per cent lighter than OpenROAD's extractor, which the sign-off runs on the
# layout's DEF with the kit's via resistances. On the hand-off of commit
# aa5fbaf that put the capture side of the top's longest clock branches up to
# 23 ps later at FF than the flow saw, and 61 of the top's own ends that the
# flow held with up to 19.9 ps to spare missed hold by up to 6.7 ps
# (run litija_plm-signoff-11). The hold ECO times the layout on this file.

set level $::env(FLOW_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/config.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(FLOW_BUILD)/$::env(FLOW_STAGE).def

# The technology LEF gives the cut layers no resistance; the kit's RC file
# gives each via's, in kilo-ohms.
set rc [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $rc] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
        incr vias
    }
}
close $rc
if {$vias == 0} {
    error "no via resistance found in $platform/setRC.tcl"
}
puts "rcx: $vias cut layers with the kit's resistance"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_SPEF)
puts "rcx: wrote $::env(FLOW_SPEF)"
