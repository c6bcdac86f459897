# ----------------------------------------------------------------------------
# clock.tcl : agate_rdx clock tree and repair settings
# ----------------------------------------------------------------------------

# ================================================================ register tree
# The tree is timed with M5 wire, where the builder routes it, instead of
# the platform's 51 ohm/um average.
set clock_wire_layer            M5
set clock_root_buffer           BUFx16f_ASAP7_75t_L
set clock_buffers               {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size          20
set clock_cluster_diameter      30
set clock_buffer_distance       50

# The builder counts clock gates as macro sinks. Its default clusters of
# four up to 226 um across left long leaf wires to the gates in the spine
# and the east column.
set clock_gate_cluster_size     8
set clock_gate_cluster_diameter 60

# ================================================================ trunk and branches
set clock_trunk_buffer          BUFx16f_ASAP7_75t_L
set clock_group_buffer          BUFx12f_ASAP7_75t_L
set clock_tile_buffer           BUFx12f_ASAP7_75t_L
set clock_delay_buffer          BUFx4_ASAP7_75t_L
# The trunk is twice as wide on M6 and M7 only. The top's clk port (M4)
# and the partitions' clk pins (M5) are 0.024 um wide, and a double-width
# M4 or M5 wire or jog joined to them, or to a single via's enclosure, made
# a non-rectangular shape that the detailed router kept as "Rect Only"
# markers (runs t20 and t21). Routed alone, the trunk's ten nets kept three
# such markers at the clk port with M4 and M5 doubled and none with M6 and
# M7 alone (run t22).
set clock_trunk_width           {M6:M7 *2}
set clock_trunk_spacing         {M4:M7 *2}

# ================================================================ partitions and tiles
set clock_block_pin             clk
set clock_macro_masters         {fakeram7_256x256}
set clock_macro_pin             clk

set clock_divider_gate          u_clk_div.u_gate.u_icg
set clock_divider_delay_buffer  BUFx8_ASAP7_75t_L

# Leaves below the window get a delay buffer a pass. The window's top is
# the arrival that 97% of the register sinks meet.
set clock_trim_percentile       0.97
set clock_trim_window           50.0
set clock_trim_passes           10
set clock_trim_large_buffer     BUFx6f_ASAP7_75t_L

# On the extraction of run t11 the leaves came out 30 ps earlier than on
# placement parasitics and the partition branches 45 ps earlier, so the
# branches are aimed 15 ps late here.
set clock_group_offset          15.0

# Mean of the routed partition's own insertion at SS, 227.5 to 272.6 ps.
set clock_group_insertion       250.0
set clock_balance_tolerance     20.0
set clock_delay_limit           12

# ================================================================ repair
# The partitions' hold figures come from their own views, which read a few
# ps better than flat timing, and fakeram inputs need about 50 ps of hold.
set clock_hold_margin           10
set clock_setup_margin          0
set clock_hold_cells            {HB*xp67_ASAP7_75t_R}
