t08: sign-off of the routed top of t07, and ECO trials on it
=============================================================

The routed top of run t07 (flow of commit 868687a) was judged by a whole
``signoff run signoff/agate_rdx.toml -j 6`` in the working checkout, with the
SDCs and allowances of commit ddec392. The run was started while the partition
flow ran beside it and was later given a low priority, so its times are long.
Results of the checks that decided the next steps:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  crossings    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   slew/func/SS: 297 pins over; worst place12304/A 1.25 ns (at most 0.15)
   FAIL  slack        setup/func/SS: -0.44669 ns, scan_in[4] to u_group1/scan_in[0]; 33 of 20844 endpoints miss
                      hold/func/FF: -0.00877 ns, u_merge/out_beat[65]$_DFFE_PP_/QN to
                      u_regs/oldest_end_q[97]$_DFF_P_/SI; 15 of 20842 endpoints miss
                      output_hold/shift/SS: -0.022664 ns, clk to clk_reg_out
   FAIL  clocks       port_skew/func/SS/clk: 0.0552 ns (at most 0.05), u_col_asm/write_data[23]$_DFFE_PP_/CLK
                      at 0.469, mean 0.5242; 2 of 666 port registers over
                      slew/func/TT: 105.59 ps (at most 60), u_merge/read_ptr[1][2]$_SDFF_PN0_/CLK;
                      2 of 9198 pins over
   PASS  power        3 of 3 items passed
   FAIL  gatesim      0 of 24 items passed
                      [0] %Error: rdx_grp_read.sv:167: Assertion failed in agate_rdx_tb.dut.u_u_group0.u_read:
                      unique case, but multiple matches found for '1'h1'
   FAIL  ir           drop/VSS: 10.365 % (at most 2), 72.6 mV at hold23311 (2.457, 116.64)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       runs/signoff.csv has no row for agate_rdx
   SIGNOFF FAIL agate_rdx (not signed off): 24 passed; failed: gatesim, ir, slack, clocks, electrical, record

Power at TT on the workload was 192.5 mW (estimate, abstract SRAM models).
The whole run took 6,474 s at low priority.

The route stage repairs on estimated parasitics, so the long nets that the
detailed route took round the partitions kept their placement buffers: three
scan inputs whose pins lie on the south edge under ``u_group0`` reach
``u_group1`` through one BUFx3 driving 71 fF and about 570 ps of wire.

The gate-level runs simulate the partitions as RTL from random values and
from all ones; a ``unique case`` on ``u_read``'s one-hot selector failed its
check at time 0, before reset had acted. An ``$assertoff`` at time 0 in the
bench did not help, since Verilator settles the combinational logic before
any initial block runs. The RTL change of commit ff0832e (``parallel_case``,
the same synthesized netlists) followed; the partition's bench and
gate-level runs pass on it.

The VSS drop lies on the two rails at the spine's edges, y = 116.64 um and
153.36 um (877 cells above 20 mV), next to the halos of the partitions. In
the power-grid database the spine's VSS M5 straps run from y = 117.157 to
152.843 um, so 40 vias reach each of those two rails against 187 on the
next rails in; the rails are fed along their length from few points.

Two flops of the ungated register tree hang on trunk nets of that tree
(``clknet_2_1_0_clk_regs`` with 14 loads, ``clknet_2_3_0_clk_regs``), which
gives their clock pins 120 ps and 90 ps of slew at SS. The builder left them
there; the flow has no step that moves them to a leaf.

The project's checks on this layout (``make flat-timing``, ``make
clock-report``) gave:

.. code-block:: text

   flat_setup_wns_func_SS_ns             -0.449     0.000 FAIL
   flat_hold_wns_func_FF_ns              -0.009     0.000 FAIL
   flat_hold_wns_shift_FF_ns             -0.007     0.000 FAIL
   clock_insertion_clk_SS_ps              626.8     600.0 FAIL
   clock_skew_clk_SS_ps                   178.7     100.0 FAIL
   clock_insertion_clk_reg_SS_ps          574.9     700.0 PASS

ECO trials
----------

An ECO stage (``flow/lib/stage_eco.tcl``) was written for these misses: it
extracts the routed database, repairs on the extracted parasitics, legalizes
only new and resized cells, takes the wires off the nets whose pins changed
and routes again. The first trial, with ``repair_design`` and ``repair_timing
-setup -hold`` in one pass, gave:

.. code-block:: text

   [INFO RSZ-0034] Found 147 slew violations.
   [INFO RSZ-0038] Inserted 130 buffers in 147 nets.
   [INFO RSZ-0046] Found 244 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: 715 nets rerouted, 343 cells added

Hold repair inserted no cell. Afterwards the session showed one endpoint
under 10 ps of hold, where a fresh session of the same database and
parasitics showed 240; the fresh session read
``u_regs/oldest_end_q[97]$_DFF_P_/SI`` at -8.77 ps with SS and FF together
and with FF alone, as sign-off did. The trial's detailed route was ended by
the kernel's out-of-memory killer (17.8 GB) while another run shared the
machine.

The stage now inserts an HB1 delay cell in front of each endpoint under 5 ps
of hold that has 100 ps of setup to spare, on the extracted parasitics and
before the other repairs. On this database that took two rounds:

.. code-block:: text

   eco: 62 hold delay cells inserted, 1 endpoints below the margin without setup room
   eco: 1 hold delay cells inserted, 1 endpoints below the margin without setup room
   eco: 0 hold delay cells inserted, 1 endpoints below the margin without setup room

The endpoint left is ``u_router/in_dest_q[1]`` behind the fill input port,
at -1.4 ps in the flow's session; sign-off does not read it as a miss. The
routed result of this stage is run t09.
