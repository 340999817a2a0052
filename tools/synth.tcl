# nqg synthesis

# read the run's settings from the environment
set platform $::env(PLATFORM_DIR)/lib/NLDM
set out_dir $::env(SYNTH_OUT)
set top $::env(DESIGN_NAME)
file mkdir $out_dir

set_thread_count $::env(NUM_CORES)

# read SS libraries, all three Vts for logic, RVT for flops, SRAM views last
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
}
read_liberty $platform/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $platform/$macro.lib
}

# keep cells out that the flow cannot scan, gate or legalise
foreach pattern $::env(SYNTH_DONT_USE) {
  set_dont_use -quiet $pattern
}

# read the sources
read_rtl -top $top {*}$::env(SYNTH_SOURCES)

# keep every register of the source, in its own polarity, so that checks pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# keep the synchronizers as modules, so that scan stitching can find their stages
set_keep_hierarchy {*}$::env(SYNC_MODULES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The clock is missed by a few percent at medium effort, which high effort narrows for twice the time.
synthesize -effort high -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
write_netlist $out_dir/$top.v
