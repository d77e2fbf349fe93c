# STATUS bit 5 poor_seen from spares, and metal revision 2

# spare flip-flops: the collector and the flag on the crossing's core_clk
# leaf, the two synchronizer stages side by side near the read mux
take_spare collect spare_c03_sdfh_0 {u_config_cdc.frame_active_held$_DFF_P_}
take_spare flag spare_c03_sdfh_1 {u_config_cdc.frame_active_held$_DFF_P_}
take_spare sync_meta spare_c29_sdfh_0 {u_apb_regs.read_data[5]$_SDFF_PP0_}
take_spare sync_out spare_c29_sdfh_1 {u_apb_regs.read_data[5]$_SDFF_PP0_}

# spare gates
use_spare beat_vq NOR2x1 {lane[0].u_update_lane.poor_0$_DFF_P_}
use_spare beat_n NAND2x1 {lane[0].u_update_lane.poor_0$_DFF_P_}
use_spare start_n NAND2x1 collect
use_spare clear NAND2x1 collect
use_spare collect_d AOI21x1 collect
use_spare flag_hold AO22x1 collect
use_spare flag_d NOR2x1 collect
use_spare read_hit NOR2x1 sync_out
use_spare read_d AO22x1 sync_out

# beat_n is low for a lane beat with valid and poor and without pass; the
# lane flip-flops give their complements on QN
connect beat_vq A {lane[0].u_update_lane.valid_0$_DFF_P_}
connect beat_vq B {lane[0].u_update_lane.poor_0$_DFF_P_}
connect beat_n A beat_vq
connect beat_n B {lane[0].u_update_lane.pass_0$_DFF_P_}

# collector: cleared by the core reset and in a frame's first cycle
# (frame_active high, frame_active_held low), else set by a beat
connect start_n A rebuffer1279
connect start_n B {u_config_cdc.frame_active_held$_DFF_P_}
connect clear A rebuffer4045
connect clear B start_n
connect collect_d A1 collect
connect collect_d A2 beat_n
connect collect_d B clear
connect collect D collect_d

# flag: cleared by the core reset, follows the collector while
# frame_active_held is low
connect flag_hold A1 _094669_
connect flag_hold A2 flag
connect flag_hold B1 {u_config_cdc.frame_active_held$_DFF_P_}
connect flag_hold B2 collect
connect flag_d A rebuffer4076
connect flag_d B flag_hold
connect flag D flag_d

# core flip-flops: clock leaf, scan enable and a place in two chains of
# 1,638 (chain 5 after st_marker_sticky, chain 3 after sum_active[44][2])
connect collect CLK clkbuf_leaf_63_core_clk
connect flag CLK clkbuf_leaf_63_core_clk
connect collect SE rebuffer3947
connect flag SE rebuffer3923
connect collect SI {u_config_cdc.st_marker_sticky$_DFFE_PP_}
connect {u_config_cdc.pix_marker_sticky$_DFFE_PP_} SI collect
connect flag SI {u_block_matcher.sum_active[44][2]$_DFF_P_}
connect {u_block_matcher.difference[44][4]$_DFF_P_} SI flag

# synchronizer: the first stage takes the flag's QN, the second the
# first's, and both sit in the apb_pclk chain after noise[144]
connect sync_meta D flag
connect sync_out D sync_meta
connect sync_meta CLK clkbuf_leaf_9_apb_pclk
connect sync_out CLK clkbuf_leaf_9_apb_pclk
connect sync_meta SE rebuffer4011
connect sync_out SE rebuffer4011
connect sync_meta SI {u_apb_regs.noise[144]$_DFFE_PP_}
connect sync_out SI sync_meta
connect {u_apb_regs.noise[146]$_DFFE_PP_} SI sync_out

# STATUS bit 5: read_data[5] takes its old term or a status read with the
# flag set (_105441_ is low for address 0x008, _107009_ high for a read
# access outside reset)
connect read_hit A _105441_
connect read_hit B sync_out
connect read_d A1 _107009_
connect read_d A2 read_hit
connect read_d B1 _128084_
connect read_d B2 _128084_
connect {u_apb_regs.read_data[5]$_SDFF_PP0_} D read_d

# metal revision 2: bit 0 back to its low tie, bit 1 to its high tie
move_loads {u_apb_regs.u_revision.g_bit[0].u_high} {u_apb_regs.u_revision.g_bit[0].u_low}
move_loads {u_apb_regs.u_revision.g_bit[1].u_low} {u_apb_regs.u_revision.g_bit[1].u_high}
