# Engine settings

# Outline, about 1.2:1, for 50% utilization (cells and SRAM over the core) on the routed
# layout. The first routed layout of commit ace875a held 798,000 um2 of cells and SRAM
# (synthesis at LANES = 4: 570,000 um2 of cells, the scan swap 5,424 x 14.5 um2, and
# repair, clock tree and hold buffers the rest), so the core is about 1.60 mm2.
# The width is a multiple of 1.92 um, so that the reserved Metal4 tracks of all four
# placements fall on the top's grid; the core is whole rows (3.78 um).
set die_width 1386.24
set core_margin_x 7.68
set core_margin_y 7.56
set core_rows 308
set die_height [expr {$core_rows * 3.78 + 2 * $core_margin_y}]

# Context SRAM: 4 um below the core's top edge, centred in x on the 1.92 um grid
set sram_top_gap 2.0

# Engine pins on the south edge, by interface, left to right
set pin_layer Metal2
set pin_pitch 1.92
set pin_gap 9.6
set pin_groups {
    scan_in {scan_in[*]}
    commands {cmd_valid cmd_data[*] cmd_credit}
    seeds {seed_valid seed_data[*] seed_credit}
    samples {smp_valid smp_next smp_data[*] smp_credit}
    control {clk_core rst_core_n test_mode scan_en idle}
    symbols {sym_valid sym_data[*] sym_credit}
    memory {mem_valid mem_write mem_addr[*] mem_wdata[*] mem_done mem_rdata[*]}
    scan_out {scan_out[*]}
}

# Power grid: TopMetal1 straps of 2.2 um at a pitch of 76.8 um (40 reserved tracks),
# Metal5 straps of 2 um every 10 um across the SRAM
set grid_strap_width 2.2
set grid_strap_pitch 76.8
set grid_strap_start 20.0
set grid_macro_width 2.0
set grid_macro_pitch 10.0

# placement
set place_density 0.60
set scan_chains 8
set scan_band 20.0

# The chains end beside the scan outputs on the south edge. Walked toward the north, they ended at
# the registers beside the context SRAM, and engine 3's scan_out[2] left its pin 3.51 ns after the
# engine's clock pin, which missed the top's 4.0 ns outside budget at its scan outputs.
set scan_chain_end south

# Spare cells: one group within reach of every logic cell, all inputs tied low
set spare_kinds {sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_2 sg13g2_xor2_1
                 sg13g2_mux2_2}
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 7
set spare_pitch 180.0
set spare_reach 150.0
set spare_halo 10.0

# clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_max_skew 0.15
set hold_margin 0.10

# Trunk drivers take the next size of the list where their edge on the global routes is slower
# than 0.25 ns at the slow corner, about the 0.15 ns that sign-off allows at clock pins at the
# typical corner
set cts_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set trunk_slew_limit 0.25

# ECO on the routed engine: hold on the extracted wires, with routing up to Metal5
set route_top_layer Metal5
set eco_hold_margin 0.12
