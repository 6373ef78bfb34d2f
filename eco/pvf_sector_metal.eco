# ============================================================================
# pvf_sector_metal.eco  distance limit veto on the score flag, in metal
# ============================================================================

# Statements of the metal-only stage (flow/common/metal_eco.tcl) on release
# 1.3's routed partition. Spares keep their names. The held distance
# features_held[30:24] reaches the spares as the registers' QN nets
# (_03616_ to _03622_, bits 24 to 30 inverted).

# ----------------------------------------------------------------------------
# at_limit = &features_held[30:24], islands 13 and 12
# ----------------------------------------------------------------------------

# features_held[24] & features_held[25]
net   eco_held_24_25
join  spare_i13_nor2 A _03616_
join  spare_i13_nor2 B _03617_
join  spare_i13_nor2 Y eco_held_24_25

# features_held[26] & features_held[27], the OAI22 as a NOR2 with B1 high
net   eco_tie_13
join  spare_i13_tiehi H eco_tie_13
net   eco_held_26_27
join  spare_i13_oai22 A1 _03618_
join  spare_i13_oai22 A2 _03619_
join  spare_i13_oai22 B1 eco_tie_13
join  spare_i13_oai22 Y eco_held_26_27

# ~(features_held[27:24] all set)
net   eco_held_24_27_n
join  spare_i13_nand2 A eco_held_24_25
join  spare_i13_nand2 B eco_held_26_27
join  spare_i13_nand2 Y eco_held_24_27_n

# features_held[28] & features_held[29]
net   eco_held_28_29
join  spare_i12_nor2 A _03620_
join  spare_i12_nor2 B _03621_
join  spare_i12_nor2 Y eco_held_28_29

# features_held[30]
net   eco_held_30
join  spare_i12_inv2 A _03622_
join  spare_i12_inv2 Y eco_held_30

# ~(features_held[30:28] all set)
net   eco_held_28_30_n
join  spare_i12_nand2 A eco_held_28_29
join  spare_i12_nand2 B eco_held_30
join  spare_i12_nand2 Y eco_held_28_30_n

# at_limit, the OAI22 as a NOR2 with B1 high
net   eco_tie_12
join  spare_i12_tiehi H eco_tie_12
net   eco_at_limit
join  spare_i12_oai22 A1 eco_held_24_27_n
join  spare_i12_oai22 A2 eco_held_28_30_n
join  spare_i12_oai22 B1 eco_tie_12
join  spare_i12_oai22 Y eco_at_limit

# ----------------------------------------------------------------------------
# limit_pipe[6:1], one spare flop an island
# ----------------------------------------------------------------------------

# Each stage is clocked from the nearest leaf of clk and takes its place in
# a scan chain between two flops of that leaf. The flop has only QN, so an
# inverter of its island gives the next stage the true value, and the
# chain's polarity flips after it.

# limit_pipe[1], island 13, clknet_leaf_33_clk, chain product_valid ->
# product_phase[0]
net   eco_limit_pipe_1_n
join  spare_i13_dff CLK clknet_leaf_33_clk
join  spare_i13_dff D   eco_at_limit
join  spare_i13_dff SE  net1138
join  spare_i13_dff SI  _04016_
join  spare_i13_dff QN  eco_limit_pipe_1_n
net   eco_limit_pipe_1
join  spare_i13_inv2 A eco_limit_pipe_1_n
join  spare_i13_inv2 Y eco_limit_pipe_1

# limit_pipe[2], island 12, clknet_leaf_33_clk, chain limit_pipe[1] ->
# product_phase[0]
net   eco_limit_pipe_2_n
join  spare_i12_dff CLK clknet_leaf_33_clk
join  spare_i12_dff D   eco_limit_pipe_1
join  spare_i12_dff SE  net1138
join  spare_i12_dff SI  eco_limit_pipe_1_n
join  spare_i12_dff QN  eco_limit_pipe_2_n
cut   u_assoc_engine.node_wise.product_phase[0]$_DFF_P_ SI
join  u_assoc_engine.node_wise.product_phase[0]$_DFF_P_ SI eco_limit_pipe_2_n
net   eco_limit_pipe_2
join  spare_i12_inv4 A eco_limit_pipe_2_n
join  spare_i12_inv4 Y eco_limit_pipe_2

# limit_pipe[3], island 08, clknet_leaf_15_clk, chain buffer_word[13] ->
# buffer_word[15]
net   eco_limit_pipe_3_n
join  spare_i08_dff CLK clknet_leaf_15_clk
join  spare_i08_dff D   eco_limit_pipe_2
join  spare_i08_dff SE  net124
join  spare_i08_dff SI  _03783_
join  spare_i08_dff QN  eco_limit_pipe_3_n
cut   u_assoc_engine.buffer_word[15]$_DFFE_PP_ SI
join  u_assoc_engine.buffer_word[15]$_DFFE_PP_ SI eco_limit_pipe_3_n
net   eco_limit_pipe_3
join  spare_i08_inv2 A eco_limit_pipe_3_n
join  spare_i08_inv2 Y eco_limit_pipe_3

# limit_pipe[4], island 05, clknet_leaf_37_clk, chain hold_1_valid ->
# x_valid
net   eco_limit_pipe_4_n
join  spare_i05_dff CLK clknet_leaf_37_clk
join  spare_i05_dff D   eco_limit_pipe_3
join  spare_i05_dff SE  net212
join  spare_i05_dff SI  _04025_
join  spare_i05_dff QN  eco_limit_pipe_4_n
cut   u_hist_update.x_valid$_DFF_P_ SI
join  u_hist_update.x_valid$_DFF_P_ SI eco_limit_pipe_4_n
net   eco_limit_pipe_4
join  spare_i05_inv2 A eco_limit_pipe_4_n
join  spare_i05_inv2 Y eco_limit_pipe_4

# limit_pipe[5], island 06, clknet_leaf_32_clk, chain score[6] -> score[5]
net   eco_limit_pipe_5_n
join  spare_i06_dff CLK clknet_leaf_32_clk
join  spare_i06_dff D   eco_limit_pipe_4
join  spare_i06_dff SE  net188
join  spare_i06_dff SI  _02641_
join  spare_i06_dff QN  eco_limit_pipe_5_n
cut   u_assoc_engine.score[5]$_DFFE_PP_ SI
join  u_assoc_engine.score[5]$_DFFE_PP_ SI eco_limit_pipe_5_n
net   eco_limit_pipe_5
join  spare_i06_inv2 A eco_limit_pipe_5_n
join  spare_i06_inv2 Y eco_limit_pipe_5

# limit_pipe[6], island 02, clknet_leaf_35_clk, chain score_out's
# score_valid -> vtx_valid_q
net   eco_limit_pipe_6_n
join  spare_i02_dff CLK clknet_leaf_35_clk
join  spare_i02_dff D   eco_limit_pipe_5
join  spare_i02_dff SE  net3
join  spare_i02_dff SI  _04048_
join  spare_i02_dff QN  eco_limit_pipe_6_n
cut   u_assoc_engine.vtx_valid_q$_DFF_P_ SI
join  u_assoc_engine.vtx_valid_q$_DFF_P_ SI eco_limit_pipe_6_n

# ----------------------------------------------------------------------------
# Flag register, island 02
# ----------------------------------------------------------------------------

# score_veto = limit_pipe[6]
net   eco_score_veto
join  spare_i02_inv2 A eco_limit_pipe_6_n
join  spare_i02_inv2 Y eco_score_veto

# The flag register's next state is its old D gated by ~(in_valid &
# score_veto): it still holds when in_valid is low. _10177_ is in_valid
# and _10193_ the old D.
net   eco_flag_keep
join  spare_i02_nand2 A _10177_
join  spare_i02_nand2 B eco_score_veto
join  spare_i02_nand2 Y eco_flag_keep

net   eco_flag_d
cut   u_score_out.score_data[0]$_DFFE_PP_ D
join  spare_i02_ao22 A1 _10193_
join  spare_i02_ao22 A2 eco_flag_keep
join  spare_i02_ao22 Y  eco_flag_d
join  u_score_out.score_data[0]$_DFFE_PP_ D eco_flag_d
