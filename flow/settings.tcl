# setup
set site asap7sc7p5t
set vt_flavours {L SL R}
set macro_masters {fakeram_256x64 fakeram7_2048x39}
set clock_wire_layer M5
set thread_count 8
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# floorplan
set core_utilization 0.52
set core_margin 1.08
set layout_grid 0.054
set stack_grid 2.16
# Stacked macros stand two M4 tracks apart. Abutted, the lowest pin of the
# upper macro lies 0.048 um from the obstruction below, under the 0.072-um
# spacing that M4 keeps to wide metal.
set stack_gap 0.096
set channel_density 0.50
set halo_pin 3.024
set halo_back 1.08
set halo_end 1.08
set logic_width_min 2.16
set strip_width_min 10.8
set band_height_min 10.8
set row_width_min 2.16

# pins
set pin_layer_west_east M4
set pin_layer_thru M6
set pin_layer_north_south M5
set pin_layer_scan M3
set pin_pitch_tracks 10
set pin_length 0.4

# routing
set min_routing_layer M2
set max_routing_layer M7
set clock_min_layer M5
set route_setup_floor -44

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.3}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.544 10.8 2.0}
set m6_m7_cut_pitch {0.078 0.078}

# parent's M8 grid over the block: width, spacing, pitch, VDD centre above the origin
set soc_m8_stripe {1.6 1.6 21.6 9.2}
set soc_v7_cut {0.032 0.078}

# placement
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set place_density 0.60
set placed_utilization_max 0.65
set transient_padding 2
set passthru_margin 2.16
set scan_chains 16
set scan_en_fanout 24
set scan_en_buffer BUFx4_ASAP7_75t_L

# spares
set spare_prefix spare_
set spare_tie TIELOx1_ASAP7_75t_L
set spare_group {SDFHx1_ASAP7_75t_L 1 INVx1_ASAP7_75t_R 4 INVx4_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1 AND3x1_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 2 AO32x1_ASAP7_75t_R 1 OA331x1_ASAP7_75t_R 1 XOR2x2_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 2}
set spare_pitch 60
set spare_focus {transient capture_word capture_pins lookahead regs}
set spare_focus_transient {4 u_transient.slot* u_transient.rail_line* u_transient.address*}
set spare_focus_capture_word {1 u_capture.tx_ram_word*}
set spare_focus_capture_pins {1 u_capture.u_ram_tx.u_macro/wd_in*}
set spare_focus_lookahead {1 u_lookahead.rail[[]* u_lookahead.dwell* u_lookahead.target* u_lookahead.below_down*}
set spare_focus_regs {1 u_regs.rsp_rdata*}

# clock tree and repair
set timing_corners {ss SS ff FF}
set clock_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 30
set clock_balance_corner ss
set clock_balance_tolerance 12
set setup_margin 0
set hold_margin 10

# fill
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# pictures
set image_resolution 0.22
set route_image_resolution 0.44

# eco
set eco_patterns 256
set eco_scope u_transient.*
set eco_registers {u_transient.address* u_transient.correct_38*}
set eco_prefix eco_
set eco_fill_share 3.0
set eco_changed_max_pct 3.0
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_buffers_max 4
set eco_image_margin 8.0
set eco_image_resolution 0.02

# metal eco
set metal_patterns 2048
set metal_weights {1 3 -3 5}
set metal_ones_min 16
set metal_scope {u_capture.u_ram_tx.u_macro/wd_in* u_regs.rsp_rdata*}
set metal_reserve_cells {u_regs.rsp_rdata*}
set metal_reserve_base 25
set metal_reserve 150
set metal_proof_rounds 3
set metal_patch_gates {or OR2x2_ASAP7_75t_R and AND2x2_ASAP7_75t_R xor XOR2x2_ASAP7_75t_R}
set metal_passes 2
set metal_prefix metal_
set metal_hold_buffer BUFx2_ASAP7_75t_R
set metal_hold_rounds 3
set metal_image_resolution 0.08
