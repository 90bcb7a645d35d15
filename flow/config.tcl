# INPUTS
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design_top macrame_msch
set netlist_file [setting_from_env NETLIST build/synth/macrame_msch.v]
set sdc_file [setting_from_env SDC constraints/func.sdc]
set signoff_sdc_file [setting_from_env SIGNOFF_SDC constraints/func.sdc]
set result_dir [setting_from_env PNR_DIR build/pnr]
set thread_count 8

# PLATFORM
set platform_dir [setting_from_env PLATFORM_DIR [setting_from_env FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master fakeregfile_64x64
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $platform_dir/lib/NLDM/$sram_master.lib
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set rc_script $platform_dir/setRC.tcl
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDFL*}

# FLOORPLAN
# The outline was set at RTL freeze, where the netlist filled 52% of the core.
set die_size {192.78 96.39}  ;# um, 2:1
set core_utilization 0.52    ;# starting utilization that the outline was sized for
set core_margin 1.08         ;# 20 sites, 4 rows
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo {0.54 0.27}

# MACROS
set port_names {disp cam gpu cpu vid npu dsp sys}
set hold_buffers_per_input 5
set hold_buffer_cell BUFx2_ASAP7_75t_R
set hold_keepout_density 0.6
set command_column_width 24.0   ;# logic between RAM A and RAM B

# PINS
set north_pin_layers {M5 M7}
set south_pin_layers {M5 M7}
set west_pin_layers {M4 M6}
set pin_depth 0.6
set noc_pin_fields {req_valid req_ready req_data cpl_valid cpl_tag}
set issue_pin_fields {valid write port id rank bank row col last ap}
set dfi_pin_fields {address cs wck_en init_start init_complete phyupd_req phyupd_type phyupd_ack}

# POWER GRID
set supply_volts 0.7
set rail_width 0.018
set m5_strap {0.12 0.072 5.4}      ;# width, spacing, pitch
set m6_strap {0.288 0.096 5.4}
set select_strap_pitch 8.1         ;# M5 and M6 over the select region
set select_region {0.25 0.25 0.75 0.75}   ;# share of the core: x0 y0 x1 y1
set m7_strap {0.544 0.352 10.8}
set m8_strap {1.9 1.0 5.8}
set m9_strap {1.9 1.0 5.8}
set sram_strap_width 0.12
set sram_strap_step 2              ;# a strap in every second gap between M5 pin tracks
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114
set m8_m9_resistance {8.4e-3 8.9e-3}   ;# kohm per um at least width, from the extraction rules
set bump_file [setting_from_env BUMPS flow/bumps.csv]
set bump_gap 2.0                   ;# M9 of one rail stops this far from the other rail's landing
set pin_strap_clearance 0.1
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# SCAN
set scan_chain_count 16
set async_input_ports {rst_n cfg_rst_n}   ;# sampled only by synchronizers
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4}
set scan_inverter INVx2_ASAP7_75t_R
set scan_buffer BUFx2_ASAP7_75t_R
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.55
set place_seed 1
set improve_effort 2       ;# from 2 on, the last annealing pass is judged by the timer
set report_path_count 10

# TIMING CORNERS
# Setup is repaired at the slow corner and hold at both. The SRAM has a
# typical view only, so the same file serves every corner.
set timing_corners {slow fast}
set corner_process {slow SS fast FF typical TT}
proc corner_libs {process} {
  global platform_dir
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]] 0]
    }
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  return $libs
}
set extraction_rules $platform_dir/rcx_patterns.rules

# CLOCK TREE
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_tree_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_slew 45             ;# at SS, so that TT stays under 60 ps
set clock_max_skew 30
set clock_balance_tolerance 8     ;# about half a delay stage
set clock_trunk_rule clock_trunk
set clock_trunk_spacing *2        ;# twice each layer's spacing, default width
set cts_options {}
set hold_margin 5
set setup_margin 10

# ROUTING
set global_route_adjustment {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.1}
set route_seed 1
set bottom_routing_layer M2
set top_routing_layer M7
set route_slack_allowance 25      ;# 2 % of the clk period

# FINISH
# Rows hold cells of three thresholds, and a gap takes fill of the threshold
# beside it.
set filler_cells [lmap cell $fill_cells {regsub {_R$} $cell {_*}}]
set physical_cells [concat $filler_cells $tap_cell]
set view_corners {slow fast typical}

# GDS
set layer_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [lmap vt {R L SL} {format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir $vt}]
set gds_allow_empty {fakeregfile_.*}   ;# the kit ships no layout for its register files

# ECO
# Hold is repaired to 10 ps on the routed database, because a parent's flat
# timing reads hold inside a block a few ps worse than the block alone.
set eco_setup_margin 0
set eco_hold_margin 10
# With eco_hold_padding at 1 the repair may also pad ends that already meet the margin; at 0 it mends
# only the ends that miss it. eco_hold_options carries the repair's own option for that (tools/pnr_hooks.tcl).
set eco_hold_padding 1
set eco_hold_options {}

# TRIAL SETTINGS
if {[setting_from_env PNR_TRIAL ""] ne ""} {
  source $::env(PNR_TRIAL)
}

# SPARE CELLS
if {[setting_from_env SPARE_PLAN ""] ne ""} {
  source $::env(SPARE_PLAN)
}
