source [file dirname [info script]]/../flow/settings.tcl
set out $::env(SYNTH_OUT)
set libraries $platform/lib/NLDM
file mkdir $out
set_thread_count $::env(THREADS)

# slow corner, every threshold, macros last because the first library sets the units
foreach vt $vt_list {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $libraries/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $libraries/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro $macro_masters {
  read_liberty $libraries/$macro.lib
}
set_dont_use $dont_use

# registers as written, so that equivalence and sign-off pair them by name
set_memory_limit 65536
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $design -parameter OPT_BYTES=$::env(OPT_BYTES) {*}$::env(RTL_FILES)
link_design

# cells of the clock gate, clock mux and keep buffer wrappers
set kept [get_cells -hierarchical {*.u_icg *.u_buf *.u_mux *.u_select_inv}]
puts "kept cells: [llength $kept]"
set_dont_touch $kept

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
synthesize -stages $out/stages

# netlist and reports
write_netlist $out/$design.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
write_cell_counts -netlist $out/$design.v -top $design $out/cell_counts.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/timing.txt
report_wns > $out/slack.txt
report_tns >> $out/slack.txt

# reference for the equivalence check
write_reference -findings $out/reference_findings.txt $out/reference.v
