lassign $argv out_dir lib_dir sdc
set sources [lrange $argv 3 end]
set platform $env(FLOW_HOME)/platforms/asap7

if {[info exists env(SYNTH_THREADS)] && $env(SYNTH_THREADS) ne ""} {
    set_thread_count $env(SYNTH_THREADS)
} else {
    set_thread_count 8
}

# LIBRARIES
# The SRAM view comes last because it is in ns, and the first file read sets the units.
foreach vt {RVT LVT SLVT} {
    read_liberty [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib]]
}
read_liberty $lib_dir/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_*.lef]
read_lef $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# CELL CHOICE
# DFFHQx4 has no scan twin, and the scan swap after floorplan expects DFFHQN flops. The rest follows the
# platform's own list, so that placement and repair see the same cells. Clock gates are not inferred, and the
# ICG cells that the RTL places stay as they are.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*}

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so that the sign-off logic check
# can pair every register of the RTL with one flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN AND CONSTRAINTS
read_rtl -top macrame_msch $sources
read_sdc -read_dir /opt/signoff $sdc

# Synthesis alone times cells with 5% more late derate than sign-off, to leave room for placement and wires.
set_timing_derate -late 1.10 -cell_delay

# BUILD
# A build for area (SYNTH_FOR_AREA=1) weighs area first and keeps the best of four seeds by the estimate,
# for a grade whose starting utilization is tight.
file mkdir $out_dir/reports
if {[info exists env(SYNTH_FOR_AREA)] && $env(SYNTH_FOR_AREA) eq "1"} {
    synthesize -effort high -goal area -tries 4 -stages $out_dir/stages
} else {
    synthesize -effort high -stages $out_dir/stages
}

# REPORTS
report_estimate -path_count 4 > $out_dir/reports/estimate.txt

# The remaining reports time at the sign-off derate.
set_timing_derate -late 1.05 -cell_delay
report_results > $out_dir/reports/results.txt
report_design_area > $out_dir/reports/area.txt
report_cell_usage > $out_dir/reports/cells.txt
report_checks -group_path_count 20 > $out_dir/reports/setup_paths.txt
report_checks -group_path_count 2000 -format end > $out_dir/reports/setup_ends.txt
report_check_types > $out_dir/reports/design_rules.txt
report_self_check > $out_dir/reports/self_check.txt
write_register_record $out_dir/reports/registers.tsv

write_netlist $out_dir/macrame_msch.v
