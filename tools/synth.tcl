set top $::env(DESIGN)
set out $::env(RESULTS)

set_thread_count 4

# cell libraries, macros last
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SLOW_LIB_FILES)
read_liberty {*}$::env(MACRO_LIB_FILES)
read_lef {*}$::env(LEF_FILES)
set_wire_rc -signal -layers {M2 M3 M4 M5}

read_slang -top $top {*}$::env(RTL_FILES)

# modules built in place and named by their path, so that the floorplan can find their cells
if {$::env(KEEP_MODULES) ne ""} {
    set_keep_hierarchy -in_place {*}$::env(KEEP_MODULES)
}

# registers stay as written, for the proof and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The area goal also builds for balance and keeps that build where it rates better, so the clock is
# still met by the estimate. It took the lane from 3,721.7 to 3,703.8 um2, which its outline at 55%
# holds, once the replay SRAM's clock gates had drawn the balanced build 11 um2 over it.
synthesize -goal area -stages $out/stages
report_results
report_cell_usage > $out/synth_cells.rpt
write_netlist -flat -paths $out/synth.v
