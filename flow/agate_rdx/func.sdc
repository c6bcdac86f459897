# ----------------------------------------------------------------------------
# func.sdc : agate_rdx functional mode constraints
# ----------------------------------------------------------------------------
# Times in ps, capacitances in fF.

# ================================================================ clock clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  5  [get_clocks clk]

# ================================================================ clock clk_reg
# The divider's clock gate passes every second clk edge. The gate has arcs
# from CLK only, so the latency follows clk through the gate and not through
# the toggle register on ENA.
#
# The tree builder balances each gated branch by the arrival of clk at its
# registers, which a divided clock hides. The clock stage therefore reads
# this file once with clock_tree_built at 0, before the tree, and the two
# divided clocks and the ports timed by them are left out of that reading.
set divided_clocks [expr {![info exists ::clock_tree_built] || $::clock_tree_built}]
if {$divided_clocks} {
    # clk_reg on the gate output, one edge for every second clk edge.
    create_generated_clock -name clk_reg -source [get_ports clk] -divide_by 2 \
        [get_pins u_clk_div.u_gate.u_icg/GCLK]
    set_clock_uncertainty -setup 30 [get_clocks clk_reg]
    set_clock_uncertainty -hold  5  [get_clocks clk_reg]

    # clk_reg forwarded at the north edge for the AXI4-Lite master.
    create_generated_clock -name clk_reg_out -source [get_pins u_clk_div.u_gate.u_icg/GCLK] -divide_by 1 \
        [get_ports clk_reg_out]
    set_clock_uncertainty -setup 30 [get_clocks clk_reg_out]
    set_clock_uncertainty -hold  5  [get_clocks clk_reg_out]
}

# ================================================================ mode
# Scan is off in functional mode, and the divider's gate follows its toggle.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ================================================================ variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The tile SRAM has a typical view only, so it gets 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# ================================================================ electrical
set_max_transition 150 [current_design]
# Clock nets are held to 85 ps at SS, which keeps the tree near 55 ps at TT
# and matches the partitions' own trees.
set_max_transition 85 -clock_path [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ================================================================ port budgets
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# ---------------------------------------------------------------- fill
set_input_delay  {*}$core_clock -max 550 [get_ports {s_fill_tvalid s_fill_tdata* s_fill_tdest* s_fill_tuser* s_fill_tlast}]
set_input_delay  {*}$core_clock -min 0   [get_ports {s_fill_tvalid s_fill_tdata* s_fill_tdest* s_fill_tuser* s_fill_tlast}]
set_output_delay {*}$core_clock -max 550 [get_ports s_fill_tready]
set_output_delay {*}$core_clock -min 0   [get_ports s_fill_tready]

# ---------------------------------------------------------------- listing
set_output_delay {*}$core_clock -max 400 [get_ports {m_list_tvalid m_list_tdata* m_list_tlast}]
set_output_delay {*}$core_clock -min 0   [get_ports {m_list_tvalid m_list_tdata* m_list_tlast}]
set_input_delay  {*}$core_clock -max 400 [get_ports m_list_tready]
set_input_delay  {*}$core_clock -min 0   [get_ports m_list_tready]

# ---------------------------------------------------------------- columns
set_output_delay {*}$core_clock -max 500 [get_ports {m_col_tvalid m_col_tdata* m_col_tlast}]
set_output_delay {*}$core_clock -min 0   [get_ports {m_col_tvalid m_col_tdata* m_col_tlast}]
set_input_delay  {*}$core_clock -max 500 [get_ports m_col_tready]
set_input_delay  {*}$core_clock -min 0   [get_ports m_col_tready]

# ---------------------------------------------------------------- registers and interrupt
# The AXI4-Lite master runs on clk_reg_out, so these ports count from that pin.
if {$divided_clocks} {
    set_input_delay  -clock clk_reg_out -max 900 [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
    set_input_delay  -clock clk_reg_out -min 0   [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
    set_output_delay -clock clk_reg_out -max 900 [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
    set_output_delay -clock clk_reg_out -min 0   [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
    set_output_delay -clock clk_reg_out -max 450 [get_ports irq]
    set_output_delay -clock clk_reg_out -min 0   [get_ports irq]
}

# ---------------------------------------------------------------- resets
# rst_n and reg_rst_n are asynchronous pins that only enter two-flop
# synchronizers. Their arrival is bounded to one core period, and their
# hold check has no meaning.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ---------------------------------------------------------------- test
# Scan ports have a function only in shift mode (Agate-RDX interface,
# section 2). scan_en and test_mode are constants here.
set_input_delay  {*}$core_clock -max 500 [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$core_clock -min 0   [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core_clock -max 500 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0   [get_ports scan_out*]

# A scan_in bit reaches only the SI pins of scan flops, which capture it
# only while scan_en is 1, yet the SDFH setup arc on SI ignores SE. Setup
# from scan_in is false with scan_en at 0 (make scan-proof shows the cones
# on the final netlists); its hold check stays.
set_false_path -setup -from [get_ports scan_in*]
# scan_out shows the last flop of a chain, whose value is unspecified
# outside shift mode; its hold check stays.
set_false_path -setup -to [get_ports scan_out*]
