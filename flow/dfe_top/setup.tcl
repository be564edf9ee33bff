# Top settings

# Floorplan: spines, margins and the hub's memory channels
set spine_height 200.0
set edge_margin 25.0
set engine_channel_min 10.0
set engine_channel_max 40.0
set column_clearance 5.0
set macro_halo 10.0
set ingest_strip 100.0
set column_gap 20.0
set south_strip 132.3
set logic_channel 160.0
set pair_gap 40.0

# Metal5 straps over the top's rows
set row_strap_width 2.2

# Metal5 straps across the hub memories
set macro_strap_width 2.0
set macro_strap_pitch 10.0

# placement
set place_density 0.60
set scan_chains 8
set scan_band 20.0

# Spare cells: one group within reach of every logic cell, all inputs tied low
set spare_kinds {sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_2 sg13g2_xor2_1
                 sg13g2_mux2_2}
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 7
set spare_pitch 200.0
set spare_reach 150.0
set spare_halo 10.0

# Clock tree
# The tree builder balances the top's registers and SRAM clock pins against the engines' insertion
# delay, which it reads from their timing views. The top's own skew is held to 0.3 ns, so that with
# the engine's 0.15 ns the block stays within its 0.7 ns. The fan-out limit of 8 binds the leaves.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_max_skew 0.30
set hold_margin 0.10

# Trunk drivers take the next size of the list where their edge on the global routes is slower
# than 0.25 ns at the slow corner, about the 0.15 ns that sign-off allows at clock pins at the
# typical corner
set cts_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set trunk_slew_limit 0.25

# ECO on the routed top: hold on the extracted wires, with routing up to TopMetal1
set route_top_layer TopMetal1
set eco_hold_margin 0.12

# The engines' clock pins are delayed after the tree is built, by buffers beside each pin, until
# the middle of an engine's insertion delay (from its timing view) lies within half a step of the
# top's own registers' mean arrival at the slow corner. The tree builder left the engines' registers
# 0.2 to 0.45 ns before the top's in sign-off's flat timing, and the core clock skew through the
# hierarchy over its 0.7 ns limit.
set balanced_block {dfe_engine clk_core}
set block_delay_buffer sg13g2_buf_4
set block_delay_step 0.10

# Buffers that delay the roots of clk_fe and clk_reg in the route stage, and the arrival step of one
set root_delay_buffer sg13g2_buf_4
set root_delay_step 0.10
