t09 and g21: make signoff from a clean checkout
================================================

``make signoff`` was run to the end at commit f5f5317 in a fresh clone whose
``build/`` folder had started empty earlier the same evening, on 15 cores:

.. code-block:: text

   make -j3 THREADS=8 THREADS_TOP=12 SIGNOFF_JOBS=4 SIGNOFF_JOBS_TOP=12 SIGNOFF_FLAGS=--record signoff

The folder was filled by three invocations of make, all with the thread
counts above, so every stage stamp carries the same settings:

1. 18:22, commit 675a529, a fresh clone with an empty ``build/``:
   ``make -j2 THREADS=8 signoff-group synth-top`` built the partition from
   synthesis to its routed views (18:22 to 18:51) and was stopped before
   its sign-off run. A make started at 18:59 on commit 8fa58b8 in that first
   clone wrote the top's floorplan stage and was stopped a minute later,
   because in that folder the sign-off command had no lock to compare with.
2. 19:00, commit 8fa58b8, a fresh clone with ``build/`` linked to the same
   folder, ``make ... signoff``: every partition stage was kept by content
   hash, the partition's sign-off run passed, and the top was built from its
   floorplan to the routed database (placement 19:00 to 19:10, tree to
   19:14, global route and repair to 19:23, detailed route to 20:11). The ECO
   stage then failed (below) and make stopped.
3. 20:41, the clone moved to commit f5f5317 (the RTL change of ff0832e, and
   final-top reading the routed database), same command. Synthesis reran on
   the changed RTL and wrote byte-identical netlists of both levels, so every
   later stage was kept except ``final-top`` and ``views-top``, whose inputs
   had changed. Both sign-off runs and the project's checks followed.

While the project's checks of that make run were going (from scan-shift-top
on), the clone was moved on to commit caa66f4, which changes only the top
bench, the list of open items and the recorded figures; none of those is an
input of the checks. Each kept stage's inputs hash to the same content at f5f5317, so the folder
holds what a single run from an empty ``build/`` at f5f5317 would give. The
flow repeats exactly: the partition's final DEF and FF view are byte-identical
to those of run g16 (signed off in g20), and the top's final DEF to that of
run t07.

Partition (g21)
---------------

.. code-block:: text

   SIGNOFF PASS rdx_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: power_mw=39.313 setup_slack_ns=0.019511 hold_slack_ns=0.006984 cell_area_um2=3730.7
            wire_length_um=1.3861e+05 timed_endpoints=19562

Top (t09)
---------

The top's stage figures, from the flow's own session with SS and FF loaded
together:

================  ==============  ==============  ==============
Figure            After the tree  Global route    Final
================  ==============  ==============  ==============
Setup WNS         -47.2 ps        -417.6 ps       -408.9 ps
Setup TNS         -114.7 ps       -1,363.8 ps     -1,014.4 ps
Hold WNS          -20.4 ps        -25.6 ps        -9.3 ps
Cells (no fill)   43,205          44,378          44,378
================  ==============  ==============  ==============

The detailed route took 17,612 markers after its first iteration to none
after its last. The ECO stage (``make eco-top``) extracted the routed top,
put 63 delay cells in front of the endpoints under 5 ps of hold,
``repair_design`` inserted 135 buffers in 147 nets with slew misses, and
setup repair resized five cells; 420 nets were unrouted. Its incremental
route then went wrong: the guide check reported 7,352 pins not visited
(``scan_in[6]`` among them), the first detailed-route iteration ended with
1,846,675 markers, and the stage stopped on "checkConnectivity break" errors
and a crash (exit -11). final-top therefore finishes the routed database.

The top's whole sign-off run (excerpt in
``runs/excerpts/agate_rdx_signoff_t09.txt``):

.. code-block:: text

   SIGNOFF FAIL agate_rdx (not signed off): 24 passed; failed: gatesim, ir, slack, clocks, electrical
   FAIL  electrical   slew/func/SS: 297 pins over; worst place12304/A 1.25 ns (at most 0.15)
   FAIL  slack        setup/func/SS: -0.44669 ns, scan_in[4] to u_group1/scan_in[0]; 33 of 20844 endpoints miss
                      hold/func/FF: -0.00877 ns, u_merge/out_beat[65] to u_regs/oldest_end_q[97]/SI; 15 miss
                      output_hold/shift/SS: -0.022664 ns, clk to clk_reg_out
   FAIL  clocks       port_skew/func/SS/clk: 0.0552 ns (at most 0.05); 2 of 666 port registers over
                      slew/func/TT: 105.59 ps (at most 60), u_merge/read_ptr[1][2]/CLK; 2 of 9198 pins over
   FAIL  ir           drop/VSS: 10.365 % (at most 2), 72.6 mV at hold23311 (2.457, 116.64); VDD 1.75 %
   FAIL  gatesim      0 of 24: BENCH FAIL 3.000 ns: register domain in reset: awready 1 wready 1 ... (from
                      seed1, seed2, seed3; the start from all ones passed)
   PASS  drc, lvs, routing, levels, power (192.5 mW at TT, estimate), bench, coverage (99.8 % lines,
         99.2 % branches), mutants (28 of 30, 19 of 20), equiv, crossings, sdc, constrained

The gate-level failure is the bench's: it judged the register domain's
outputs from the third clk edge, but from a random start the first
``clk_reg`` edge that samples the synchronized reset can come at the fourth.
The bench now judges from the sixth edge (commit 1127e55); run t10 is the
top's sign-off run with that bench.

The three top mutants that survive, within the bar: the reset value of
``u_router.last_grant_q`` (the grant order after reset, which the
specification leaves free), ``entry.head != HEAD_END`` stuck at 1 in
``u_unpack.move_column`` of ``u_group2``, and ``filled_wide[2]`` stuck at 1
in ``u_unpack.moved_double`` of ``u_group3``. No better test has been
written for them yet.

The project's checks that ``make signoff`` runs after the sign-off runs
(excerpt in ``runs/excerpts/make_signoff_checks_t09.txt``):

.. code-block:: text

   scan-shift-group   PASS  4 chains, 4,585 flops flushed through the final netlist
   scan-shift-top     PASS  20 chains, 27,534 flops, 2,619 shift cycles, both levels' final netlists
   flat-timing        FAIL  setup -0.449 ns at SS (func); hold -0.009 ns at FF (func), -0.007 ns at FF (shift)
   clock-report       FAIL  clk insertion 626.8 / 480.5 / 399.7 ps at SS / TT / FF (limit 600),
                            skew 178.7 / 148.2 / 128.9 ps (limit 100); clk_reg 574.9 ps, skew 39.2 ps at SS
   layout-metrics     FAIL  partition: all pass (52.94 % utilization, hold buffers 7.19 %, SLVT 18.1 %,
                            tree slew 55.9 ps SS); top: aspect 0.995, channels 10.37 um, SLVT 7.88 %,
                            hold buffers 14.88 % of cell area (limit 10 %), tree slew 151.8 ps at SS on
                            clkbuf_u_col_asm_u_tile1_u_ram/A (limit 85)
   ir-sum             FAIL  VDD 0.398 + 1.749 = 2.147 % (limit 3), VSS 0.358 + 10.365 = 10.723 %
   xcheck             PASS  no control output unknown after reset

The make run took from 20:41 to 22:21; with the earlier invocations, the
partition took 29 minutes from an empty folder to its views, the top 1 hour
45 minutes from its floorplan to its views (of which about 30 minutes were the
failed ECO stage), the partition's sign-off run 10 minutes, the top's 52
minutes and the checks about 30 minutes.

Top again with the corrected bench (t10)
----------------------------------------

The top's whole sign-off run was repeated on the same build folder at commit
caa66f4, which changes only the top bench (judging from the sixth clk edge)
and moves the open items to ``signoff/pending`` with the misses of t09:

.. code-block:: text

   signoff run signoff/agate_rdx.toml -j 12 --out build/signoff/agate_rdx.t10

   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF OPEN agate_rdx (not signed off): 26 passed; open: ir, slack, clocks, electrical

Its ``record`` check compared the 20 figures that t09 recorded and found them
equal. The excerpt is ``runs/excerpts/agate_rdx_signoff_t10.txt``. The
project's checks were not repeated, since no layout changed.
