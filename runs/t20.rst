t20: the A top's new tree and global-route stages, scan exceptions proved
=========================================================================

Run t20 starts the build of release 2.0 from an empty build folder in the
project checkout, at the pinned thread counts (``THREADS=8``, and
``THREADS_TOP=13`` for the top's stages, 10 before). Its machine is slower
than the earlier runs': the partition's detailed route took 3,596 s
against 1,262 s in run t19, placement 157 s against 68 s, and the top's
placement 1,098 s against 397 s. Figures below are from this run unless
another is named.

Partitions
----------

Both partitions were rebuilt from their committed stages and signed off
with ``--record`` in the checkout. ``rdx_group`` read SIGNOFF PASS, 28
passed (``record`` not applicable under ``--record``), and ``rdx_group_b``
SIGNOFF PASS, 29 passed. Both wrote ``runs/signoff.csv`` rows equal to
release 1.2's to the last digit (setup +19.511 and +22.494 ps, hold +6.984
and +8.896 ps, 3,730.7 and 3,778.3 um2, 39.313 and 39.359 mW), so git saw
no change in the file. The partitions keep release 1.2's layouts.

Func-mode scan exceptions
-------------------------

``func.sdc`` declares setup from ``scan_in`` and to ``scan_out`` false with
their hold checks kept (specification, section 8.6). ``signoff run
--early`` on the placed top accepted them:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 109 s
   PASS  constrained  19 of 19 items passed, 110 s
   PASS  sdc          22 of 22 items passed, 111 s
   figures: timed_endpoints=42440 exceptions=10 excepted_endpoints=48 max_delays_ns=1

``make scan-proof`` (``scripts/scan_proof.py``) was run on netlists written
from the partition's routed database and from the top's placed database
with the partition linked, since the final netlists under
``build/signoff/`` do not exist for the top yet:

==========================================  ==========================================  =======
Netlist                                     Result                                      Time
==========================================  ==========================================  =======
partition alone, scan_en and test_mode 0    PASS, 4 of 4 scan_in, 4 of 4 scan_out       13.0 s
partition alone, scan_en free               FAIL, every scan_in reaches its first SI    11.8 s
placed top with the partition, held         PASS, 20 of 20 scan_in, 20 of 20 scan_out   17.5 s
placed top with the partition, scan_en      FAIL, all 20 scan_in                        15.3 s
free
==========================================  ==========================================  =======

On the top all 27,534 scan flops read SE at constant 0. OpenSTA with the
same case analysis found the same SI endpoint for each ``scan_in`` bit and
the same tap flop for each ``scan_out``. Thirteen damaged copies of the
partition netlist each gave the expected verdict. The proof on the final
netlists of both steppings has not run.

Tree stage
----------

Three builds of the tree stage were judged at global route:

1. Tree nets were sized and repeated only where they had no non-default
   rule, and the builder gives one to every upper net, so one driver was
   sized. A repeater halfway to 16 loads left its net at 164 ps on placement
   parasitics and 297 ps on the global routes (``clkbuf_leaf_43_clk_regs/A``),
   and eight leaf buffer inputs read over 150 ps.
2. With the rule test limited to the trunk and a 40 ps aim, every pass split
   its nets again: 109 nets over the aim, 145 tree buffers, and the
   window's top at 654.1 ps against 534.4 ps before, over the 600 ps
   insertion limit. Stopped in the trim.
3. With a 55 ps aim, splits in the first pass only, and one BUFx12f every
   50 um along an L off the blocks from the driver to each far group: 8
   nets over the aim, 4 drivers sized, 51 tree buffers, none over after the
   third pass. A first try without the L chain put a group 143 um south of
   its driver (``clknet_2_1__leaf_clk_regs``), 344 ps at its input on the
   global routes.

The kept build's tree stage logged:

.. code-block:: text

   cts: 57 ungated register leaves for the tile clocks, 177 gated ones passed over
   cts: 44 leaf group buffers, 2 leaf drivers moved
   cts: 4 tree drivers sized, 51 tree buffers, 0 leaf drivers sized
   cts: window 495.9 to 545.9 ps, 8931 sinks on 815 leaves
   cts: 1708 delay buffers in front of early leaves
   cts: registers 508.1 ps, partition pins 264.7 ps, pins early by 8.4 ps
   cts: 0 leaf drivers sized after the trim, 0 leaves still over 45.0 ps

Global-route stage
------------------

53 tie cells gave the tied ports their own nets (50 of them
``m_list_tdata``), 19 nets round a partition were taken through the spine
with 64 buffers, repair_design on placement parasitics with a 25% margin
fixed 54 slew misses (25 resized, 58 buffers), and 289 drivers of the 413
nets over 100 ps on the global routes were sized there. No setup repair was
needed. The final global route has no overflow (26.2% usage, 553,900 um).

================================  ==================  ==================
Figure (SS, global routes)        t19 (old stages)    t20
================================  ==================  ==================
Setup slack                       not recorded        +17.5 ps
Pins over 150 ps                  not recorded        6 (3 nets, worst
                                                      186.9 ps)
Clock pins over 150 ps            not recorded        0
Cells after the stage             35,074 (tree)       36,024
================================  ==================  ==================

Route stage
-----------

Hold was repaired with the FF corner alone on placement parasitics, to the
10 ps margin, as in run t19. The resizer found 8,340 endpoints short and
stopped at its buffer limit (RSZ-0060) after 8,099 cells, with hold at
-11.8 ps at FF; the stage's count (``reports/6_grt_hold_cells.txt``) reads
8,988 hold cells, 917.3 um2, 12.96% of the standard-cell area, against the
10% limit, and 45,012 cells in all (42,973 in t19, where the same repair
stopped at 7,907 cells). The first routed stage trims and sizes those cells
on the extraction (``eco_hold_trim.tcl``, and ``eco_hold_downsize.tcl``,
which is back in the flow for this), but a repair that stops at a limit
rather than at its margin is the first thing to mend in the next build of
this stage.

.. code-block:: text

   [INFO RSZ-0046] Found 8340 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8099 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   hold: 6_grt, 8988 hold cells, 917.3 um2, 12.96% of the standard-cell area

The detailed route started at 23:29 UTC with 13 threads. After iteration 0
(30 minutes) it read 17,474 markers, 3,495 after the first iteration, 188
after the third and 38 after the sixth. From then on it stalled: at 03:30
UTC, in its twentieth iteration, 24 to 28 markers remained, every one of
them "Rect Only" on the trunk's double-width nets and the partition
branches (``clknet_trunk_tap``, ``clknet_trunk_lower``,
``clknet_trunk_entry``, ``clknet_clk_group_0`` and ``_1``, ``clk``), at
jogs near (92.5, 133.8) um west of the tap. Run t19's route stage routed the
same trunk clean; what moved the jogs in t20 has not been found. The
session ended before the route did, so the stage has no output.

Stage times
-----------

==============================  ===========  ==========================
Stage                           t19 (s)      t20 (s)
==============================  ===========  ==========================
floorplan, grid                 7, 31        22, 66
placement                       397          1,098
tree (builder, branches, rest)  35, 6, 63    115, 17, 372
global route                    305          789
detailed route                  4,215        over 14,400, not ended
==============================  ===========  ==========================

Open after this run
-------------------

The detailed route did not end, and the three routed stages, the final
stage and the top's sign-off have not run on these stages, so no figure of the routed A top or its clock report
exists yet, nor the proof and flat
timing on final netlists. The B top has not been rebuilt on the new A.
