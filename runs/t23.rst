t23: the A top's seventh routed stage and the B top on it
==========================================================

Run t23 continues run t22 in the same build folder, at ``THREADS=8`` and
``THREADS_TOP=13``, on the RTL of commit 9cd45ed. Every stage up to the
A top's sixth routed stage was kept from t22 (its inputs are unchanged);
the seventh routed stage, the A top's final stage and views, and the whole
B top were built again. Figures are from this run unless another is named.

Late clk sinks of the sixth stage
---------------------------------

On t22's sixth stage, clk skew through the hierarchy read 100.3 ps at SS
(``make clock-report``). A scratch session of the sixth stage's database
and extraction traced the latest sink's clock path:

.. code-block:: text

   == u_col_asm/write_data[39]$_DFFE_PP_/CLK arr 557.3
     clk_leaf_3114517                   BUFx12f  loads 9 at (113.3,52.9)  out arr 556.2
     clkbuf_leaf_21_u_col_asm\/_09677_  BUFx12f  loads 2 at (113.7,44.0)  out arr 534.6
     clk_tree_5414627                   BUFx12f  loads 2 at (113.8,95.8)  out arr 496.7
     clk_tree_5514628                   BUFx12f  loads 1 at (131.4,116.9) out arr 465.2
     clk_tree_5614629                   BUFx12f  loads 1 at (169.9,116.9) out arr 432.2
     ...

``clk_tree_5414627`` drives two buffers: ``clkbuf_leaf_0`` of the same
gated clock, whose 13 ``write_data`` registers lie at 532 to 533 ps, and
``clkbuf_leaf_21`` (26.3 ps of its own, input at 508.3 ps), which drives
the two leaves (``clk_leaf_30`` and ``clk_leaf_31``) of the 17 late
registers at 556.5 to 557.3 ps. The next latest sinks were
``u_regs/end_ts`` at 549.8 ps. With placement parasitics (``estimate_parasitics
-placement``, which read every arrival about 110 ps later than the
extraction) the same session compared three edits:

==================================================  ==========  =======================
Edit                                                Late group  ``clkbuf_leaf_0`` group
==================================================  ==========  =======================
none                                                671.5 ps    644.6 ps
``clk_tree_5414627`` out                            670.5 ps
``clk_tree_5414627`` and ``clk_tree_5514628`` out   676.4 ps
``clkbuf_leaf_21`` out                              656.2 ps    650.0 ps
==================================================  ==========  =======================

Taking more repeaters out of the chain gains nothing with the merged wire;
taking ``clkbuf_leaf_21`` out gives its leaves one level less. Hold at the
late registers, with SS and FF loaded, was at least 22.2 ps through their
outputs and 8.9 ps into their data inputs, so moving them earlier was
safe for hold.

Seventh routed stage
--------------------

``make post7-top`` (commit 6e3105c, ``flow/agate_rdx/post_bypass.tcl``):

.. code-block:: text

   post_bypass: 9198 sinks of clk at the top, 457.0 to 557.3 ps at SS, limit 552.0 ps
   post_bypass: clkbuf_leaf_21_u_col_asm\/_09677_ (BUFx12f_ASAP7_75t_L) out, 26.3 ps of its own, 2 buffers moved to its input net, 17 sinks behind it from 556.5 to 557.3 ps
   eco: 2 nets rerouted, -1 cells added
   eco: 1 empty nets removed
   eco: 0 DRC markers after the detailed route, on 0 nets

The stage took 639 s, the final stage 86 s and the views 45 to 46 s each.
Its extraction reads setup +19.5 ps and hold +12.0 ps at SS; 45,803 cells,
6,842.3 um2, hold cells 8.64%. The clock report's script, pointed at the
final stage's own netlist and extraction (``CLOCK_TOP_NETLIST``,
``CLOCK_TOP_SPEF``) at SS before sign-off had extracted, read clk skew 92.8
ps (insertion 549.9 ps, latest ``u_regs/end_ts[27]``); the 17 registers
lay at 535.5 to 537.4 ps, and ``clkbuf_leaf_0``'s 13 at 533.4 to 534.4 ps.

Sign-off of the seventh stage
-----------------------------

``make -o signoff-group -o final-top -o views-top signoff-top
SIGNOFF_FLAGS=--record`` on the seventh stage's final database (21:49 to
22:42 UTC, the RTL of 9cd45ed):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 537 s
   PASS  slack        36 of 36 items passed, 539 s
   PASS  drc          3 of 3 items passed, 3153 s
   SIGNOFF PASS agate_rdx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +13.9 ps at SS (t22's sixth stage: +11.6 ps), hold +12.1 ps at SS,
+8.3 TT and +2.7 FF, sign-off's own clock skew 87.3 ps (94.9 ps on the
sixth stage), IR drop 1.75% and power 193.6 mW (estimates on the abstract
SRAM models), 6,842.3 um2. Its figures replace t22's agate_rdx rows in
``runs/signoff.csv``.

Project checks on it: ``make clock-report`` read clk skew through the
hierarchy 92.8 ps at SS (insertion 549.9 ps, latest ``u_regs/end_ts[27]``),
75.0 ps TT and 66.6 ps FF, ``clk_reg`` 33.4 ps at SS. Flat timing,
``layout-metrics``, ``scan-proof``, the scan-shift checks, ``pdn-vias``,
``ir-sum``, ``ir-map`` and ``xcheck`` were not run on this layout. The B top
on the seventh stage was started (its extraction and first round) and
stopped, because the RTL changed (below).

RTL change of ccc085a
---------------------

A report found that a STATUS read held over a core reset could return the
``CMD_ERROR`` of a DROP written after it. The held read was answered at the
first ``clk_reg`` edge that found the settle count at zero, and the command
acted in the first core cycle at zero. Commit ccc085a makes a command wait
while a core-backed read is taken and not yet answered (specification,
sections 7.2 and 9; design review, P3). The top bench's new test
``read_held_reset`` fails on the RTL of 9cd45ed at the release between two
``clk_reg`` edges and passes on ccc085a at both phases:

.. code-block:: text

   BENCH FAIL 137.500 ns: read_held_reset 1: STATUS read taken in the core reset returned 00000004, expected 00000000 from before the DROP
   read_held_reset 0: core left reset on a clk_reg_out edge, STATUS read taken 2.0 ns into the reset, DROP taken 4.0 ns and RVALID 10.0 ns after the release, read 00000000
   read_held_reset 1: core left reset between two clk_reg_out edges, STATUS read taken 2.0 ns into the reset, DROP taken 3.0 ns and RVALID 11.0 ns after the release, read 00000000

``signoff run signoff/agate_rdx.toml --only bench`` on ccc085a with the new
test passed, 15 of 15. The top's coverage and mutants checks were not run at
ccc085a.

A layout at ccc085a
-------------------

Synthesis at ccc085a gives 28,873 cells (9cd45ed: 28,749), and a second
synthesis from a clean copy gave the same bytes. The A top was laid out
again from its floorplan in a build folder of its own (``make views-top``,
22:02 UTC on). The stages' own figures:

==========  ============  ============  =========  =========
Stage       Setup SS      Hold          Cells      Area
==========  ============  ============  =========  =========
grt         +150.6 ps     -12.1 ps      40,634     6,633.7
post1       +226.8 ps     -70.9 ps      45,382     6,821.2
post2       +209.4 ps     +5.7 ps       47,119     6,924.0
post3       +212.2 ps     +3.6 ps       47,082     6,919.3
post4       +41.4 ps      +13.0 ps      47,216     6,930.7
post5       +41.4 ps      +13.0 ps      47,216     6,930.9
==========  ============  ============  =========  =========

The sixth routed stage stopped 28 s in with signal 11 in OpenROAD, after
``post_skew.tcl`` had read clk from 485.0 to 607.4 ps at SS on the fifth
stage's extraction and taken out four buffers. One of them,
``clk_reg_delay_214420``, lies in front of the 269 ``clk_reg`` sinks, which
the step should not touch. The clock tree of this layout is later than
t22's by about 28 ps at the earliest sink and 39 ps at the latest, so both
skew and insertion (cap 600 ps) miss before the sixth stage.

Commit 6d9cc36 keeps the sixth and seventh stages to clk's own tree: the
``clk_reg`` registers and every buffer in front of them are left out. The
sixth stage then read 8,929 sinks, took out three buffers in front of the
late ``u_col_asm/write_data`` registers and routed clean (setup +41.4 ps,
hold +13.0 ps at SS, 47,213 cells). It brought the top's latest sink to
580.0 ps, the limit, so the seventh stage took nothing out. The clock
report's script on the final stage's own netlist and extraction
(``CLOCK_TOP_NETLIST``, ``CLOCK_TOP_SPEF``, before sign-off had extracted)
read:

.. code-block:: text

   clock_insertion_clk_SS_ps              580.0     600.0 PASS
   clock_skew_clk_SS_ps                   113.5     100.0 FAIL
   clock_skew_clk_FF_ps                    77.7     100.0 PASS

The earliest sinks are now ``u_group0``'s raw registers at 466.4 ps, inside
the partition, where the top's own earliest lies at 485.0 ps. Both stages
take their limit from the top's sinks alone, so they stopped 18.6 ps short.

Sign-off of the layout at ccc085a
---------------------------------

``make -o signoff-group -o final-top -o views-top signoff-top
SIGNOFF_FLAGS=--record`` on that final database (from 03:37 UTC) had not
ended at the end of the run; drc was still running. Every other check had
passed except slack, which misses hold at FF on input ports:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 249 s
           fail hold/func/FF: -0.004268 ns (at least 0), s_fill_tuser[29] to u_router/in_user_q[29]$_DFFE_PP_/D; 96 of 20842 endpoints miss, by 0.1447 ns in all
           fail hold/shift/FF: -0.004257 ns (at least 0), s_fill_tuser[29] to u_router/in_user_q[29]$_DFFE_PP_/D; 95 of 20842 endpoints miss, by 0.1437 ns in all
   PASS  electrical   13 of 13 items passed, 245 s
   PASS  equiv        6 of 6 items passed, 446 s
   PASS  bench        15 of 15 items passed, 1375 s
   PASS  coverage     3 of 3 items passed, 1389 s

The fourth stage's measure sessions had timed every endpoint at FF before
the sixth stage took clock buffers out; why these inputs miss was not
examined in this run. No figure of this run was recorded.

What is open
------------

- Hold at FF on 96 ``s_fill_*`` input endpoints, to -4.3 ps, on the layout
  at ccc085a.
- clk skew 113.5 ps at SS on the layout at ccc085a. The sixth and seventh
  stages must take their limit from the earliest sink through the
  hierarchy (the partitions' sinks at the top's clock pins plus the
  partition's own insertion), or the partition branches must come later.
- The A top's sign-off at ccc085a, the project checks, and the B top with
  its sign-off and flat timing.
- Coverage and mutants of the top at ccc085a.
- The tree stage's ``delaybuf_N`` match (run t22).
