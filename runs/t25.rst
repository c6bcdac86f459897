t25: the A top at ccc085a, port budgets measured as sign-off counts them
=========================================================================

Run t25 builds every level from an empty build folder on a new machine
(15 cores, 47 GB), at ``THREADS=8`` and ``THREADS_TOP=13``, on the RTL of
commit ccc085a. The first layout of the A top was built with the flow of
commit 1bd331e (as at ab9e602); the second restarts from the fourth routed
stage with commit 13d3d58. Figures are from this run unless another is
named. This machine ran the stages about three times as fast as run t24's
(the partition's route 1,344 s against 4,316 s).

The partitions
--------------

``make views-group`` rebuilt ``rdx_group`` from synthesis (route 1,344 s).
``make window-group`` read the same insertion as run t24:

.. code-block:: text

   earliest 227.5 u_read/raw[125]$_DFFE_PP_/CLK
   latest 272.6 u_expand/u_glitch/g_timer[15].deadline_low[1]$_DFFE_PP_/CLK
   sinks 4589

``make signoff-group SIGNOFF_FLAGS=--record``: SIGNOFF PASS, 28 passed
(06:53 to 07:06 UTC). ``make views-group-b`` then built the B partition's
step on it, and ``make signoff-group-b SIGNOFF_FLAGS=--record`` read
SIGNOFF PASS, 29 passed (07:05 to 07:18 UTC). Neither changed its rows in
``runs/signoff.csv`` (setup +19.5 ps and +22.5 ps, hold +7.0 ps and +8.9 ps,
3,730.7 and 3,778.3 um2, as in runs t19 and t21).

Coverage of the top at ccc085a
------------------------------

``signoff run signoff/agate_rdx.toml --only coverage -j 2`` at ab9e602 (RTL
of ccc085a), before any layout:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 225 s
   lines: 99.819 % (at least 90), 1105 of 1107 covered; not rtl/rdx_grp_fill.sv:128, rtl/rdx_grp_fill.sv:129
   branches: 99.189 % (at least 90), 489 of 493 covered; not rtl/rdx_grp_fill.sv:106 (cond_then), rtl/rdx_grp_fill.sv:128 (if), rtl/rdx_grp_read.sv:132 (cond_else), rtl/rdx_unpack.sv:468 (cond_then)

The first layout (flow of 1bd331e)
----------------------------------

``make views-top`` from 06:51 UTC. Up to global route the figures are run
t24's (tree: registers 535.7 ps, partition pins 294.8 ps, two delay
buffers ahead of the partition branches). The detailed route took 3,092 s
(clean in its sixth iteration). The stages' own figures at SS:

==========  ============  ============  =========  =========
Stage       Setup SS      Hold          Cells      Area
==========  ============  ============  =========  =========
grt         +150.6 ps     -12.1 ps      40,634     6,633.7
post1       +227.9 ps     -69.7 ps      44,293     6,757.2
post2       +210.1 ps     +2.8 ps       45,750     6,841.1
post3       +209.7 ps     +6.6 ps       45,741     6,838.7
post4       +47.6 ps      +15.0 ps      45,897     6,851.4
post5       +47.6 ps      +15.0 ps      45,897     6,851.6
post6       +47.6 ps      +5.9 ps       45,893     6,850.6
post7       +47.6 ps      +5.9 ps       45,893     6,850.6
post8       +47.6 ps      +6.9 ps       45,894     6,850.7
==========  ============  ============  =========  =========

Skew through the hierarchy. The first routed stage put two delay buffers
ahead of the partition branches, and the partitions' sinks came to lie
from 503.3 ps (``u_group0``) to 561.0 ps (``u_group3``) at SS on the fifth
stage's extraction, against the top's earliest sink at 475.3 ps. The sixth
stage counted its limit as 570.3 ps and took four repeaters out in front
of 43 late ``u_col_asm`` registers (top sinks 475.3 to 592.6 ps before,
475.3 to 564.8 ps after, on the seventh stage's reading); the seventh
stage took nothing out. The clock report's script on the final stage's
own netlist and extraction (``CLOCK_TOP_NETLIST``, ``CLOCK_TOP_SPEF``,
before sign-off) read:

.. code-block:: text

   clock_insertion_clk_SS_ps              564.8     600.0 PASS
   clock_skew_clk_SS_ps                    89.5     100.0 PASS
   clock_insertion_clk_reg_SS_ps          570.2     700.0 PASS
   clock_skew_clk_reg_SS_ps                54.8     100.0 PASS

The eighth stage's measure read one endpoint below zero (func, FF,
``u_regs/cfg_win_start[22]`` SI, -1.08 ps) and none from a port; it put
one delay cell in front of it.

Sign-off of the first layout, ``make -o signoff-group -o final-top -o
views-top signoff-top SIGNOFF_FLAGS=--record`` (09:58 UTC on):

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 1371 s
         fail hold/func/FF: -0.004618 ns (at least 0), s_fill_tdata[169] to u_router/in_data_q[153]$_DFFE_PP_/D; 157 of 20842 endpoints miss, by 0.3411 ns in all
         fail hold/shift/FF: -0.004306 ns (at least 0), s_fill_tdata[169] to u_router/in_data_q[153]$_DFFE_PP_/D; 148 of 20842 endpoints miss, by 0.2952 ns in all

Every other check passed (28 passed; drc 4,148 s, the whole run 09:58 to
11:07 UTC): setup +43.5 ps at SS, hold +6.9 ps at SS and +1.9 ps at TT in
func, port register skew 29.1 ps at SS, IR drop 1.75% and power 193.8 mW
(estimates on the abstract SRAM models), 6,850.7 um2. The run wrote its
figures into ``runs/signoff.csv`` with ``--record``; as the run failed,
that change was not kept.

Cause of the hold miss. Sign-off's port budgets count from the register
that ``at_mean_arrival`` picks when the SDC is read; sign-off reads the
extraction before the SDC and again after it. At func FF it picked
``u_merge/fifo_mem[3][488]`` (273.6 ps at the launch). The measure
sessions (``flow/agate_rdx/stage_eco_b.tcl``) read the SDC ahead of the
extraction, so the SDC picked its register on arrivals without wires,
``u_col_asm/write_data[152]``, at 291.9 ps on the extraction: the same
path read +13.64 ps there and -4.62 ps in sign-off. Besides, the measure
never marked a path as starting at a port: for a top-level port pin
``get_cells -of_objects`` returns the cell that the port drives, so the
test for a port was never reached, and the fourth and eighth stages'
10 ps margin on port paths selected nothing (0 of 21,371 endpoints in each
of the twelve lists of the fourth and eighth stages). Run t23's miss of
-4.3 ps on ``s_fill_tuser[29]`` had the same cause.

Commit 13d3d58 reads the extraction, the SDC and the extraction again in
the measure sessions, and tests for a port first. The measure session on
the first layout's final database then read what sign-off read:

.. code-block:: text

   eco_b: func FF hold: 157 endpoints below 0 ps, 226 below the margin, worst -4.62 ps at u_router/in_data_q[153]$_DFFE_PP_/D

The stages' repair sessions (``flow/lib/stage_eco.tcl``) read the SDC
ahead of the extraction in the same way; they are left as they are, since
the measure-based passes of the fourth and eighth stages set the port
paths' hold, and changing them would rebuild every routed stage.

The second layout (flow of 13d3d58)
-----------------------------------

``make views-top`` from 10:31 UTC kept every stage up to the third routed
stage and rebuilt from the fourth stage's measure on. The fourth stage's
measure now read:

.. code-block:: text

   eco_b: func FF hold: 193 endpoints below 0 ps, 258 below the margin, worst -7.51 ps at u_router/in_data_q[6]$_DFFE_PP_/D
   eco_b: func SS hold: 0 endpoints below 0 ps, 0 below the margin, worst 17.14 ps at u_regs/read_data_q[8]$_SDFFE_PN0P_/SI
   eco_b: func TT hold: 0 endpoints below 0 ps, 0 below the margin, worst 3.52 ps at u_router/in_user_q[54]$_DFFE_PP_/D
   eco_b: shift FF hold: 242 endpoints below 0 ps, 312 below the margin, worst -49.15 ps at u_regs/write_data_q[31]$_DFFE_PP_/D
   eco_b: shift SS hold: 65 endpoints below 0 ps, 66 below the margin, worst -78.65 ps at u_regs/write_data_q[9]$_DFFE_PP_/D
   eco_b: shift TT hold: 66 endpoints below 0 ps, 67 below the margin, worst -56.47 ps at u_regs/write_strobe_q[3]$_DFFE_PP_/D

and the stage put 435 delay cells in front of 377 endpoints (hold cells
8.37% of the cell area).

The fifth stage then stopped: five nets from the new delay cells (HB1xp67
to HB4xp67, about 10 um to their loads) read 151.5 to 219.5 ps at SS, over
the 150 ps limit, and the stage's lookup did not find the bracketed pin
``u_router/in_data_q[94]$_DFFE_PP_/D`` in the database. Commit b3f87f7
finds pins through the timer and puts a BUFx6f beside a delay cell that
drives a net over the limit; the stage then mended the five nets and four
``scan_out`` drivers (BUFx3 to BUFx6f).

The stages from the fourth on, at SS on each stage's own extraction:

==========  ============  ============  =========  =========
Stage       Setup SS      Hold          Cells      Area
==========  ============  ============  =========  =========
post4       +20.4 ps      +17.1 ps      46,176     6,870.0
post5       +28.1 ps      +17.1 ps      46,181     6,870.9
post6       +28.1 ps      +5.9 ps       46,177     6,869.9
post7       +28.1 ps      +5.9 ps       46,177     6,869.9
post8       +28.1 ps      +6.9 ps       46,180     6,870.0
==========  ============  ============  =========  =========

The sixth and seventh stages made the same clock changes as on the first
layout. The eighth stage's measure read one endpoint below zero
(``u_regs/cfg_win_start[22]`` SI, -1.08 ps at FF) and two port paths
under the 10 ps margin at FF (``u_router/in_data_q[196]`` at 4.1 ps and
``in_data_q[45]`` at 9.8 ps), and put one delay cell in front of each. The
measure sessions on the final database, before sign-off, read no hold
below zero in either mode at any corner (worst +0.59 ps at FF on
``u_regs/cfg_win_start[19]`` SI) and setup +23.9 ps at SS; the clock
report's script on it read clk skew through the hierarchy 89.5 ps at SS
(insertion 564.8 ps) and ``clk_reg`` 54.6 ps.

Sign-off of the second layout, ``make -o signoff-group -o final-top -o
views-top signoff-top SIGNOFF_FLAGS=--record`` (11:57 to 12:44 UTC; drc
2,805 s):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1044 s
   PASS  drc          3 of 3 items passed, 2805 s
   SIGNOFF PASS agate_rdx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +23.9 ps at SS (``s_fill_tdata[159]`` to ``u_router/in_data_q[143]``),
hold +6.9 ps at SS, +1.9 ps at TT and +0.6 ps at FF (each from
``u_col_asm/write_data[81]`` to ``u_regs/cfg_win_start[19]`` SI, in both
modes), max transition 150.0 ps at SS on ``scan_out[4]`` against 150 ps,
register clock-pin slew 38.9 ps at TT, port register skew 30.8 ps at SS,
IR drop 1.75% VDD and 1.71% VSS and power 193.9 mW (estimates on the
abstract SRAM models). Its figures replace run t23's agate_rdx rows in
``runs/signoff.csv``.

Project checks on this layout and run (``make clock-report flat-timing
scan-shift-top scan-proof layout-metrics pdn-vias ir-sum ir-map``, and
``make xcheck scan-shift-group`` before them), all passing:

.. code-block:: text

   clock_skew_clk_SS_ps                    89.5     100.0 PASS
   clock_skew_clk_TT_ps                    72.6     100.0 PASS
   clock_skew_clk_FF_ps                    64.7     100.0 PASS
   clock_insertion_clk_SS_ps              564.8     600.0 PASS
   clock_skew_clk_reg_SS_ps                54.6     100.0 PASS
   flat_setup_wns_func_SS_ns              0.020     0.000 PASS
   flat_hold_wns_func_SS_ns               0.007     0.000 PASS
   flat_hold_wns_func_FF_ns               0.001     0.000 PASS
   flat_setup_wns_shift_SS_ns             0.951     0.000 PASS
   flat_hold_wns_shift_FF_ns              0.008     0.000 PASS
   scan_flops_on_chains   27534  27534 PASS
   scan_proof agate_rdx: PASS
   hold_buffer_area_pct                    8.37     10.00 PASS
   slvt_cells_pct                          5.92     35.00 PASS
   clock_slew_func_SS_ps                   75.4      85.0 PASS
   pdn_vias: 0 of 3666 M1 and M2 rails fail (share 0.5 of the class median) PASS
   ir_drop_VDD_pct    2.148   3.000 PASS
   ir_drop_VSS_pct    2.069   3.000 PASS

``make ir-sum`` first ran before the sign-off run had written its
``report.json`` and failed for the missing report; run again after the
run ended, it passed. ``make ir-map`` redrew ``runs/agate_rdx_ir.png``
from this run (worst 12.2 mV VDD, 12.0 mV VSS). The four-state reset
simulation (``make xcheck``) passed on main's RTL, and the partition's
scan shift passed on its 4 chains and 4,585 flops. The layout picture is
``runs/agate_rdx_final.png`` (``make picture-top-final``).

The pending row ``agate_rdx_clock_skew`` is removed: clk skew through the
hierarchy reads 89.5 ps at SS on this signed-off layout.

What is open
------------

- The B top at ccc085a. ``make views-top-b`` was started on the second
  layout at 12:04 UTC and had not finished when this record was written;
  its sign-off, flat timing and other project checks are not made. The B
  top of release 1.2 stays the last signed-off one.
- The repair sessions of the routed stages (``flow/lib/stage_eco.tcl``)
  read the SDC ahead of the extraction (above).
- Flat hold at FF in func reads +1 ps, and the measure sessions on the
  final database read +0.59 ps at FF on ``u_regs/cfg_win_start[19]`` SI:
  met, with little to spare.
- No release run at main.
