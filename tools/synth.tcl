# gatesyn tools/synth.tcl TOP OUT_DIR SDC FILELIST [BLOCK [BLOCK_LIB]]
lassign $argv top out_dir sdc file_list block block_lib

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
set_thread_count $threads

# slow corner, low threshold first so that its units and flops lead
foreach vt {LVT RVT} {
  read_liberty [list \
    $platform/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
if {[info exists ::env(SYNTH_SLVT)] && $::env(SYNTH_SLVT)} {
  read_liberty [list \
    $platform/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $platform/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $platform/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
    $platform/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $platform/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib]
}

# memories last, their units are ns and pF
foreach memory {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256 fakeram7_64x28} {
  read_liberty $platform/$memory.lib
}
if {$block_lib ne ""} {
  read_liberty $block_lib
}

# the flow's list (DONT_USE), and the scan flops, which the layout puts in for DFFHQN after the floorplan
set_dont_use [concat $::env(DONT_USE) SDF*]

# area build where the flow asks for one (SYNTH_AREA), with the cells that it frees (SYNTH_ALLOW)
if {[info exists ::env(SYNTH_ALLOW)]} {
  unset_dont_use $::env(SYNTH_ALLOW)
}
set build {}
if {[info exists ::env(SYNTH_AREA)] && $::env(SYNTH_AREA)} {
  set build {-goal area -effort max}
}
# a build shaped like an earlier one of the same text (SYNTH_LIKE, a file that SYNTH_CHOICES wrote), for a
# level that is the same text at another clock: its operators and the kind of build that stood follow that run
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  if {![file exists $::env(SYNTH_LIKE)]} { error "synth: SYNTH_LIKE names $::env(SYNTH_LIKE), which is missing" }
  lappend build -like $::env(SYNTH_LIKE)
}

set channel [open $file_list]
set files [string trim [read $channel]]
close $channel
if {$block ne ""} {
  read_rtl -top $top -blackbox $block {*}$files
} else {
  read_rtl -top $top {*}$files
}

# registers as written, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

file mkdir $out_dir
synthesize {*}$build -stages $out_dir/stages

report_results > $out_dir/results.rpt
if {[info exists ::env(SYNTH_CHOICES)] && $::env(SYNTH_CHOICES) ne ""} {
  report_choices > $::env(SYNTH_CHOICES)
}
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.rpt
write_netlist -noattr $out_dir/synth.v
