# Flow settings of liger_rfi, by stage

# Design and kit
set design liger_rfi
set thread_count 8
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set slow_corner slow_1p08V_125C
set slow_cell_lib $platform_dir/lib/sg13g2_stdcell_$slow_corner.lib
set rc_settings $platform_dir/setRC.tcl
set macro_masters {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
}
set macro_lefs [lmap master $macro_masters { string cat $sram_dir/lef/$master.lef }]
set slow_macro_libs [lmap master $macro_masters { string cat $sram_dir/lib/${master}_$slow_corner.lib }]
set func_sdc flow/sdc/func.sdc

# Synthesis
set dont_use_cells {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp}
set clock_gate_cell sg13g2_slgcp_1

# Floorplan
set synth_netlist build/flow/synth/$design.v
set target_utilization 0.58
set aspect_ratio 1.5
set core_margin_y 11.34
# The outline is fixed since RTL freeze, at the core that 58% gave release
# 1.0's cells: 468 rows of 5,528 sites in a 2,688.00 x 1,791.72 um die.
set frozen_core {rows 468 sites 5528}
set site CoreSite
set site_width 0.48
set row_height 3.78
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Macro placement
# Rows run west to east, the top row at the north edge and the bottom row
# at the south edge; a macro's pins face the logic band that its row
# borders, and "gap" marks the channel that is sized by the row's rule.
# The bottom row of nine macros needs 2,659 um before channels, more than
# the core's width, so the flag state sits at the east end of the middle
# row, turned to face its pins south onto the flagger in the south band.
# Neighbouring macros share their 20 um halos, so a channel is 20 um wide;
# at 58% utilization the core is only about 2,650 um wide, and 40 um
# channels would not leave the top row its channel for the AHB wires.
set macro_halo 20.0
set macro_channel 20.0
set bus_gap 80.0
set macro_rows {
  top {
    rule flush
    least_gap 40.0
    macros {
      u_framer.u_frame_ram.u_macro R90
      u_fft_fwd.u_delay256.u_macro R0
      u_fft_fwd.u_delay128.u_macro R0
      gap -
      u_fft_inv.u_delay256.u_macro R0
      u_overlap.u_ola_ram.u_macro R270
    }
  }
  middle {
    rule centre
    macros {
      u_fft_fwd.u_delay64.u_macro MX
      gap -
      u_fft_inv.u_delay128.u_macro MX
      u_fft_inv.u_delay64.u_macro MX
      u_flagger.u_state_ram.u_macro R0
    }
  }
  bottom {
    rule spread
    macros {
      u_reorder.u_bank0.u_macro MX
      u_reorder.u_bank1.u_macro MX
      u_history.u_bank0.u_macro MX
      u_history.u_bank1.u_macro MX
      u_history.u_bank2.u_macro MX
      u_history.u_bank3.u_macro MX
      u_history.u_bank4.u_macro MX
      u_history.u_bank5.u_macro MX
    }
  }
}
set south_band_units {u_reorder u_logpow u_history u_median u_flagger}

# Pins
# West and east pins sit between the middle row and the turned rams,
# north pins in the channel between the two FFTs' top macros. That
# channel is at least 40 um between the macros' bodies: its 103 pins take
# every track of Metal2 and Metal4 (166 places) and route down over the
# halos, since the macros' sides there carry no pins.
set pin_sides {
  west {clk rst_n in_valid in_i* in_q*}
  east {out_valid out_i* out_q*}
  north {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq scan_en test_mode scan_in* scan_out*}
}
set west_pin_macro u_framer.u_frame_ram.u_macro
set east_pin_macro u_overlap.u_ola_ram.u_macro
set north_pin_channel {u_fft_fwd.u_delay128.u_macro u_fft_inv.u_delay256.u_macro}
set pin_layer_horizontal Metal3
set pin_layer_vertical {Metal2 Metal4}
set signal_layers Metal2-Metal5

# Scan
set scan_enable_port scan_en
set clock_gate_test_pin SCE

# Power grid
# Metal1 rails meet TopMetal1 straps, which carry the block's supply pins.
# Metal5 straps over the upright macros cross their Metal4 supply pins and
# join the TopMetal1 straps; over the turned rams those pins lie across,
# so the TopMetal1 straps meet them directly. Metal5 is kept off the rest
# of the core, where it blocked the rails' via stacks to TopMetal1.
set rail_width 0.44
set macro_metal5_width 2.0
set macro_metal5_pitch 20.0
set topmetal1_width 3.2
set topmetal1_pitch 60.0
set topmetal1_offset 10.0

# Global placement
# The median network above the history banks and the flagger above its
# state memory are held below the core's average density, the first for
# its wide crossing buses, the second for the later revision's cells.
set place_density_margin 0.10
set sparse_share 0.75
set sparse_regions {
  median {u_history.u_bank*}
  flagger {u_flagger.u_state_ram.u_macro}
}
set place_seed 1
set capture_rows 4

# Placed timing
set report_paths 20

# Spare cells (the specification, Spare cells)
# Islands on a 200 um grid over the logic bands hold one cell of each kind
# and a clk flop, and an hclk flop near hclk logic. The pools beside the
# logic that the revisions change hold twice what each revision takes
# when synthesized onto these kinds. Inputs are tied low, a flop's reset
# high; spare gates and ties are dont_touch, and flops become so once the
# clock trees are built.
set spare_pitch 200.0
set spare_flop sg13g2_sdfrbpq_1
set spare_ties {low sg13g2_tielo high sg13g2_tiehi}
set spare_tie_fanout 8
set spare_island_kinds {
  sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nand3_1 sg13g2_nor3_1 sg13g2_a21oi_1 sg13g2_o21ai_1
  sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_dlygate4sd3_1
}
# Kinds that a revision's change logic is synthesized onto: the islands'
# less the delay cell, which only hold repair takes, and the flop's plain
# twin, with the tie cells
set spare_logic_kinds {
  sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nand3_1 sg13g2_nor3_1 sg13g2_a21oi_1 sg13g2_o21ai_1
  sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_dfrbpq_1 sg13g2_tielo sg13g2_tiehi
}
set spare_pools {
  flag_compare {
    anchor_loads {u_history.judge_threshold*}
    clock clk
    cells {
      {sg13g2_inv_1 28} {sg13g2_nand2_1 26} {sg13g2_nor2_1 42} {sg13g2_nand3_1 16} {sg13g2_nor3_1 18}
      {sg13g2_a21oi_1 14} {sg13g2_o21ai_1 16} {sg13g2_xor2_1 6} {sg13g2_xnor2_1 4} {sg13g2_mux2_1 2}
      {sg13g2_buf_2 24} {sg13g2_buf_8 44} {sg13g2_dlygate4sd3_1 4} {sg13g2_sdfrbpq_1 2}
    }
  }
  flag_state {
    anchor {u_flagger.state_word* u_flagger.state_write_data*}
    clock clk
    cells {
      {sg13g2_sdfrbpq_1 4} {sg13g2_buf_8 2} {sg13g2_buf_2 2} {sg13g2_dlygate4sd3_1 2}
      {sg13g2_inv_1 4} {sg13g2_nand2_1 4} {sg13g2_nor2_1 4} {sg13g2_mux2_1 2}
    }
  }
  register_file {
    anchor {u_regs.*}
    clock u_regs.u_register_gate.u_cell
    cells {
      {sg13g2_inv_1 26} {sg13g2_nand2_1 16} {sg13g2_nor2_1 28} {sg13g2_nand3_1 18} {sg13g2_nor3_1 12}
      {sg13g2_a21oi_1 8} {sg13g2_o21ai_1 8} {sg13g2_xor2_1 2} {sg13g2_xnor2_1 2} {sg13g2_mux2_1 2}
      {sg13g2_buf_2 4} {sg13g2_buf_8 4} {sg13g2_dlygate4sd3_1 4} {sg13g2_sdfrbpq_1 4} {sg13g2_sdfrbpq_1 2 hclk}
    }
  }
}

# An unused memory output that revision 1 reads, bit 15 of the flag-state
# memory's read data, drives a spare buf_8 beside its pin: group, macro,
# pin, kind.
set spare_taps {flag_state u_flagger.u_state_ram.u_macro {B_DOUT[15]} sg13g2_buf_8}

# A metal-only revision takes spare buffers for fanout and spare delay
# cells for hold, and routes on Metal2 and Metal3, so that only the masks
# of Metal1 to Metal3 and Via1 to Via2 change.
set spare_fanout_buffer sg13g2_buf_2
set spare_delay_cell sg13g2_dlygate4sd3_1
set revision_layers Metal2-Metal3

# The spares' tie nets and the base nets that the pending revisions rewire
# are routed on those layers in the base too, since a revision draws each
# such net again whole and would otherwise change its upper wires.
set revision_rewired_pins {
  u_history.judge_threshold* Q
  u_regs.phase_* Q
  u_status_sync.msg_* Q
  {u_regs.status\[2\]*} RESET_B
  u_flagger.u_state_ram.u_macro {B_DOUT[15]}
}
set revision_rewired_ports {hrdata[0] hrdata[1] hrdata[3] irq hwdata[3]}

# Revision 1's change logic lengthens the paths into the flag registers by
# about 1.6 ns, which its metal-only change can't mend (r22: -0.48 ns), so
# the base's setup repair holds these registers to 1.6 ns more setup
# uncertainty than the constraints give. Sign-off times them as usual.
set revision_room_registers {u_flagger.cleaned_re* u_flagger.cleaned_im* u_flagger.state_write_data* u_flagger.flag_q*}
set revision_room_ns 1.6
set clk_setup_uncertainty 0.24

# Scan stitching
# Chains 0 to 6 share the clk flops in strips of equal count, west to east,
# and chain 7 takes the hclk flops. A chain runs down the west half of its
# strip and back up the east half, in bands of rows, so that both of its
# ends face the scan pins on the north edge.
set scan_chains {clk {0 1 2 3 4 5 6} hclk {7}}
set scan_data_pin SCD
set scan_band_rows 9
set scan_port_buffer sg13g2_buf_2
set scan_enable_fanout 8
set scan_enable_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sync_first_stage {*.stage1$*}

# Clock tree
# Leaves drive at most 8 sinks, the kit's fanout limit, and in the flagger
# and the register file at most 6, so that the revisions' new flops can
# join them. The SRAM clock pins lead the register tree for the read path,
# and hold into the SRAMs gets a margin.
set clock_leaf_sinks 8
set region_leaf_sinks 6
set region_leaf_units {u_flagger u_regs}
set ungated_leaf_unit u_regs
set macro_clock_lead 0.4
set clock_max_skew 0.15
# Small cells at the leaves. With every size to choose from, the tree
# builder took sizes 16 for nearly every cell, at 26 mW of the clock's
# 29 mW (r21).
set clock_tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set clock_leaf_cells {sg13g2_buf_4 sg13g2_inv_4}
# Each tree below a tap or a gate gets a third of the skew. Given all of
# it, trees of those cells spread their registers by up to 0.16 ns (r21).
set clock_tree_skew 0.05
# The layout check holds the registers of each clock to the plan's 0.15 ns
# of skew, on the flow's extraction.
set clock_skew_limit $clock_max_skew
# Gated words are trimmed on the routed wires until the registers' spread
# is within the goal, the layout check's limit less 0.03 ns, a word moving
# where it holds a register within the reach of either end
set clock_trim_goal 0.12
set clock_trim_rounds 6
set clock_trim_reach 0.015
set clock_trim_cell sg13g2_buf_2
set fast_corner fast_1p32V_m40C
set fast_macro_corner fast_1p32V_m55C
set fast_cell_lib $platform_dir/lib/sg13g2_stdcell_$fast_corner.lib
set fast_macro_libs [lmap master $macro_masters { string cat $sram_dir/lib/${master}_$fast_macro_corner.lib }]
set shift_sdc flow/sdc/shift.sdc
set hold_margin 0.1

# Trunk of the clk tree (the specification, Scan and clock trees): a root
# beside the port, a centre buffer, a column buffer in each quarter of the
# core, and taps in each half of a quarter and below each gap of the middle
# row that a wire can take.
set trunk_columns 4
set trunk_least_gap 20.0
set trunk_cell_master sg13g2_buf_16
set trunk_tap_master sg13g2_buf_16
set trunk_input_pin A
set trunk_output_pin X
set trunk_port_inset 10.0
set trunk_mouth_inset 25.0
set trunk_tap_delay 0.08
set trunk_pad_master sg13g2_buf_2
set trunk_pad_sizes {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set trunk_pad_delay 0.1
set trunk_region_gate_lead 0.7
set trunk_tap_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set trunk_tune_threshold 0.02
set trunk_estimate_layer Metal4
set trunk_ndr clk_trunk
set trunk_layers Metal4-Metal5
set trunk_width_factor 2
set trunk_spacing_factor 2
set trunk_length_factor 1.2
set trunk_length_allowance 40
set trunk_pad_rounds 4
set trunk_balance_rounds 4
set trunk_pad_share 0.7
set trunk_macro_tap_offset 40.0
set trunk_feed_offset 15.0

# Routing
# Global routing leaves room on Metal2 and Metal3, where the detailed
# router spends most of its time. Metal1 holds the rails and the cells'
# pins, which the router reaches from above.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $platform_dir/rcx_patterns.rules

# Repair on the routed design
# Sign-off times the slow corner with 12% more wire capacitance than the
# extraction rules give, and the fast corner with 12% less, so repair
# keeps margins against both.
set eco_setup_margin 0.3
set eco_hold_margin 0.05
set eco_electrical_margin 30

# GDS merge
set stdcell_gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set layer_map $platform_dir/sg13g2.map
set stream_technology $platform_dir/sg13g2.lyt
