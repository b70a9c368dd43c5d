# openroad -exit scripts/top_ir.tcl with DEF, LANE_LEF, LANE_LIB, LANE_POWER_MW, LIMIT_PCT and REPORT set
# The top's share of static drop, from its M7 pins to the lanes' M5 supply pins and its own cells' rails. Each
# lane draws the power of its own sign-off run; the top's cells draw what the timer's default activity gives.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256 fakeram7_64x28} {
  read_lef $platform/lef/$memory.lef
}
read_lef $::env(LANE_LEF)
foreach vt {RVT LVT} {
  foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                 SIMPLE_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $::env(LANE_LIB)
read_def $::env(DEF)
source $platform/setRC.tcl

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_power_activity -global -activity 0.1

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "qse_lane"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(LANE_POWER_MW) * 1e-3}]
  }
}

# fed along the M7 straps, which are the top's supply pins
set channel [open $::env(REPORT) w]
set worst 0.0
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -source_type STRAPS
  set log [utl::teeStringEnd]
  regexp {Percentage drop\s*:\s*([0-9.eE+-]+)} $log -> drop
  puts $channel [format "%s %.3f%% of the supply (limit %.1f%%)" $net $drop $::env(LIMIT_PCT)]
  set worst [expr {max($worst, $drop)}]
}
close $channel
if {$worst > $::env(LIMIT_PCT)} {
  error [format "top drop %.3f%% over %.1f%%" $worst $::env(LIMIT_PCT)]
}
