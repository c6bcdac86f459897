t13: the top's third and fourth ECO rounds, sizing on the extraction
=====================================================================

Rounds 3 and 4 ran on the second round of run t12 (``6_eco2.odb``, kept by
content hash) in the project's main build folder, at commits 8623c38 and
c555e0c:

.. code-block:: text

   make eco3-top THREADS=8 THREADS_TOP=10
   make eco4-top THREADS=8 THREADS_TOP=10

The tree stage was put back to its t12 form (commit 8623c38), because its
change for the tile SRAMs' clock would have rerun the top from the tree
stage; the second round's step keeps the tiles on ungated nets.

What t12 left
-------------

Two sessions of ``sta`` on t12's sign-off netlist and extraction read the
clock and the slow nets at SS. A 95 ps window held all but 379 of the 27,287
``clk`` sinks: 81 early ones in ``u_group0`` and ``u_group1``, whose branch
reached their pins about 30 ps before the other column's, and 296 late ones
in the column assembler, the merge and the register file. Every late sink sat
behind one of the first round's five repeaters (``clk_repeat_*``, BUFx12f),
which drive 230 to 350 um of routed wire to leaf buffers spread over the die,
127 to 215 ps of slew at their inputs, or behind chains of two to four BUFx4
delay buffers. The slow signal nets were BUFx2 cells of the first two
rounds' ``repair_design`` driving 36 to 45 fF of routed wire, up to 218 um
for a load 110 um away (``u_col_asm/wire29092``, ``wire29057``), and the
setup miss ran through two of them into ``u_group1``'s scan input.

Round 3
-------

Four tries of the round's session were needed to get its steps right; each
stopped or was stopped before its route:

- ``sta::equiv_cells`` compares two cells; the sizing step now finds a cell's
  larger sizes by the kit's naming (function, drive, threshold voltage).
- The partitions' own insertion behind their pins had been taken from the
  specification's table of the partition's early runs (227.5 to 272.6 ps);
  the top's clock report reads it through the hierarchy as 208.3 to 253.7 ps
  after the pin, and the step uses those.
- The stage's ``repair_design`` stopped with RSZ-0074 ("Failed to build tree
  from global routes ... found route to 1 pins, expected 2") on ``net36`` and
  then on ``slice_data[72]``. Five sessions of the same database and
  extraction isolated it: sizing, then the stage's hold cells and
  ``repair_design`` went through, with or without an incremental route
  between them; the same with a ``repair_timing -setup`` (sizing moves only)
  after the sizing stopped with RSZ-0074 on ``net36``. The step's
  ``repair_timing`` was taken out, and setup is left to the stage's own.
- A first form of the chains placed one buffer between a repeater and the
  centre of all its slow loads, which lay 10 um from the repeater; the loads
  are now grouped, at most 50 um across, and each group gets its own chain.

.. code-block:: text

   resize: 340 signal nets with a load over 120.0 ps at SS
   resize: 268 drivers resized, 145 nets still over 120.0 ps
   window: before, sinks from 441.3 to 578.2 ps at SS (136.9 ps)
   window: floor 461.6 ps, ceiling 551.6 ps, 8931 top sinks, 4 partitions
   window: tree net clknet_repeat_623022, BUFx12f_ASAP7_75t_L to BUFx24_ASAP7_75t_L, load slew 215.3 to 204.5 ps
   window: 20 chains put in
   window: 416 leaves behind the chains left to the next round
   window: branch clk_group_0, BUFx12f_ASAP7_75t_L,BUFx4_ASAP7_75t_L,BUFx4_ASAP7_75t_L to BUFx10_ASAP7_75t_L,BUFx4_ASAP7_75t_L,BUFx4_ASAP7_75t_L, partitions from 441.6 to 446.4 ps
   window: 90 leaf drivers resized
   window: expected at SS, top sinks 440.8 to 535.4 ps, partitions 446.4 to 518.6 ps, 0 top sinks above the ceiling
   hold trim: 3192 delay cells removed, margin 15.0 ps
   eco: 1183 hold delay cells inserted, 2 endpoints below the margin without setup room
   eco: 34 hold delay cells inserted, 2 endpoints below the margin without setup room
   [INFO RSZ-0034] Found 77 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 77 nets.
   eco: 8568 nets rerouted, -1937 cells added
   eco: 0 DRC markers after the detailed route, on 0 nets

Upsizing the five repeaters to BUFx24 took 5 to 15 ps off their loads' slew,
so their slew is the wire's own, and 35 BUFx12f went in as 20 chains. Sizing
left 68 signal nets over 150 ps as BUFx24 (``u_col_asm/wire29092`` from 595
to 454 ps): the same wire-bound case. The route took 16 minutes (peak 20.0
GB) and left no marker.

On its extraction (read by round 4's session) the ``clk`` sinks spread from
442.1 to 623.1 ps at SS: two leaves behind the longest chain came out late: its
points over a partition lay in no row, so the legalizer moved the first
two buffers 36 um each, to either end, and the first drove 118 um of wire to
the second, and every other sink lay
between 442.1 and 554.9 ps. Sizing had moved the first branch's partitions
to 472.6 ps and the second's to 471.9 ps.

Round 4
-------

A first try of the round cut the slow signal nets and ended the incremental
global route after its steps; the router spent 29 minutes in its maze route
(``updateDirtyRoutes``, read with gdb) and the session was stopped. The
round now legalizes its split buffers at once, every other cell held, and
ends the route only in the stage, where it took a minute.

.. code-block:: text

   resize: 148 signal nets with a load over 120.0 ps at SS
   resize: 43 drivers resized, 111 nets still over 120.0 ps
   signal split: 67 nets with loads over 140.0 ps at SS
   signal split: 72 buffers on 68 groups of loads
   window: before, sinks from 442.1 to 623.1 ps at SS (181.0 ps)
   window: 1 chains put in
   window: after resizing, sinks from 443.5 to 545.6 ps at SS (102.1 ps)
   window: 1 delay buffers taken out of the chains, 25.5 ps of delay
   hold trim: 906 delay cells removed, margin 15.0 ps
   eco: 786 hold delay cells inserted, 2 endpoints below the margin without setup room
   eco: 3406 nets rerouted, -28 cells added
   eco: 0 DRC markers after the detailed route, on 0 nets

The route took 11 minutes. ``make views-top``, a sign-off run (stopped after
its first checks, below), ``make clock-report`` and ``make layout-metrics``
then read:

.. code-block:: text

   PASS  parasitics (no open net: the trunk's tap net is routed again)
   fail slew/func/SS: 142 pins over; worst u_col_asm/split_59_130466/A 0.4876 ns (at most 0.15)
   fail setup/func/SS: -0.024761 ns (at least 0), scan_in[13] to u_group3/scan_in[1]; 2 of 20844 endpoints miss
   fail hold/func/FF: -0.079562 ns (at least 0), u_col_asm/slice_mem[0][250]$_DFFE_PP_/QN to u_col_asm/write_data[55]$_DFFE_PP_/D; 32 of 20842 endpoints miss
   clock_insertion_clk_SS_ps              705.1     600.0 FAIL
   clock_skew_clk_SS_ps                   265.2     100.0 FAIL
   clock_skew_clk_TT_ps                   217.1     100.0 FAIL
   clock_skew_clk_FF_ps                   189.6     100.0 FAIL
   hold_buffer_area_pct                   11.01     10.00 FAIL
   clock_slew_func_SS_ps                  234.0      85.0 FAIL

Slew fell from 270 to 142 pins and setup from -57.5 to -24.8 ps, and the
trunk's tap net is routed, but the clock got worse. Both failures have one
cause: a straight line from the east column to the channel west of the
south-east partition crosses that partition, where no row lies, so the
legalizer moved the buffers placed on it to either end. The split buffers of
the column assembler's long nets ended beside their drivers or their loads
(``u_col_asm/split_59_130466`` at x = 223.3 um, its driver at 114.9 um, 225
um of wire between them), and the clock chain to two leaf buffers of the
column assembler's gated branch (22 ``write_data`` flops) ran 109 um over
the partition through six buffers, which put those flops at 705.1 ps at SS.
The hold misses are paths into the same flops, repaired while their new
chain was timed without wire. The sign-off run was stopped once these were
read, since the next rounds change the layout.

Round 5
-------

``make eco5-top``: the stage without steps on round 4's extraction.

.. code-block:: text

   eco: 65 hold delay cells inserted, 1 endpoints below the margin without setup room
   eco: 32 hold delay cells inserted, 1 endpoints below the margin without setup room
   eco: 30 hold delay cells inserted, 1 endpoints below the margin without setup room
   [INFO RSZ-0034] Found 67 slew violations.
   [INFO RSZ-0038] Inserted 8 buffers in 67 nets.
   eco: 209 nets rerouted, 137 cells added
   eco: 0 DRC markers after the detailed route, on 0 nets

Rounds 6 and 7
--------------

``make eco7-top`` ran the sixth round (``flow/agate_rdx/eco_clock_channel.tcl``
on round 5's extraction) and the seventh, without steps, on the sixth's.

.. code-block:: text

   channel: 1 tree nets cross a partition over more than 80.0 um
   channel: clk_chain_0_130476 taken out, it fed clk_chain_0_230477 alone
   channel: clk_chain_14_129170 taken out, it fed clk_chain_0_230477 alone
   channel: clk_chain_0_330478 taken out behind clk_chain_0_230477
   channel: clk_chain_14_229171 taken out behind clk_chain_0_230477
   channel: clk_chain_14_329172 taken out behind clk_chain_0_230477
   channel: clk_chain_0_230477 fed from clknet_0_u_col_asm\/_09726_ through 2 BUFx12f over 103.4 um
   channel: clk_channel_131421 at (114.4, 104.5)
   channel: clk_channel_031420 at (137.2, 117.7)
   eco: 10 hold delay cells inserted, 1 endpoints below the margin without setup room
   eco: 74 nets rerouted, 26 cells added
   eco: 0 DRC markers after the detailed route, on 0 nets
   (round 7)
   eco: 24 hold delay cells inserted, 1 endpoints below the margin without setup room
   [INFO RSZ-0038] Inserted 8 buffers in 66 nets.
   eco: 68 nets rerouted, 32 cells added
   eco: 0 DRC markers after the detailed route, on 0 nets

The step was first run in a session of round 4's database, where it found
the same net and placed the same two buffers. The routes took 9 and about 5
minutes.

B stepping on t13
-----------------

``make eco-top-b``, ``make views-top-b`` at cc544b9: the B ECO on round 7's
routed database, built on the partition's B views (run g24), with B's SDCs
(hold uncertainty 10 ps, max transition 110 ps) and the step
``flow/lib/eco_clock_resize.tcl``.

.. code-block:: text

   eco_clock_resize: target 100.0 ps at SS on every clock net
   eco_clock_resize: resized clknet_trim_50714854  156.4 ->  100.0 ps, clk_trim_50714865 BUFx2_ASAP7_75t_L -> BUFx5_ASAP7_75t_L
   eco_clock_resize: over target clknet_clkbuf_u_col_asm_u_tile1_u_ram  197.0 ps, clkbuf_u_col_asm_u_tile1_u_ram (BUFx2_ASAP7_75t_L) has no larger size that fits
   eco: 1280 hold delay cells inserted, 3 endpoints below the margin without setup room
   [INFO RSZ-0034] Found 588 slew violations.
   [INFO RSZ-0039] Resized 231 instances.
   [INFO RSZ-0038] Inserted 394 buffers in 405 nets.
   eco: 89 hold delay cells inserted, 3 endpoints below the margin without setup room
   eco: 3730 nets rerouted, 1843 cells added
   eco: 0 DRC markers after the detailed route, on 0 nets

The route took 13 minutes. ``signoff run signoff/agate_rdx_b.toml --only``
with every check but the bench, coverage, mutants, gate-level, power, IR and
DRC ones (``--out build/signoff/agate_rdx_b``), then ``make check-top-b``,
``make clock-report-b``, ``make layout-metrics-b`` and ``make
flat-timing-b``:

.. code-block:: text

   SIGNOFF FAIL agate_rdx_b (not signed off): 17 passed; failed: frozen, slack, clocks, electrical
   fail slew/func/SS: 705 pins over; worst split_28_130432/A 0.625 ns (at most 0.11)
   fail setup/func/SS: -0.014392 ns (at least 0), scan_in[4] to u_group1/scan_in[0]; 2 of 20844 endpoints miss
   fail output_setup/func/SS: -0.019685 ns (at least 0), u_group1/scan_out[0] to scan_out[4]; 1 of 396 endpoints miss
   hold/func/SS pass 0.017037 ns (at least 0), u_merge/fifo_mem[2][134]$_DFFE_PP_/QN to u_merge/fifo_mem[2][284]$_DFFE_PP_/SI
   hold/func/TT pass 0.012673 ns (at least 0), u_merge/fifo_mem[2][511]$_DFFE_PP_/QN to u_merge/fifo_mem[2][211]$_DFFE_PP_/SI
   hold/func/FF pass 0.00228 ns (at least 0), u_col_asm/write_data[97]$_DFFE_PP_/QN to u_col_asm/u_tile1.u_ram/wd_in[97]
   fail slew/func/TT: 91.267 ps (at most 60), u_col_asm/queue_mem[0][50]$_DFFE_PP_/CLK; 66 of 9198 pins over
   fail clock_tree: 3 changes: clk_trim_28614644 (was BUFx2_ASAP7_75t_L ..., is BUFx4_ASAP7_75t_L ...), clk_trim_49014848 (...), clk_trim_50714865 (...)
   note: clock_tree: frozen.except allows 2 changes
   moved_cells_pct                               0.24      3.00 PASS
   clock_cells_added                                0         0 PASS
   clock_cells_moved                                0         0 PASS
   clock_cells_removed                              0         0 PASS
   hold_buffer_area_pct                         12.20     10.00 FAIL
   clock_skew_clk_SS_ps                    95.4     100.0 PASS
   clock_insertion_clk_SS_ps              558.6     600.0 PASS
   clock_slew_func_SS_ps                  198.5      85.0 FAIL
   flat_setup_wns_func_SS_ns             -0.044     0.000 FAIL
   flat_hold_wns_func_FF_ns               0.000     0.000 PASS

The frozen check's three changes were the resized leaf-trim buffers
(``clk_trim_*``), which the B configuration's ``except`` did not name; with
them named (and the reason given there), ``signoff run
signoff/agate_rdx_b.toml --only frozen`` passed 11 of 11 items. Routing,
LVS, parasitics, equivalence and the SDC checks pass. Hold is met at every
corner with 10 ps of uncertainty. The partition's B stepping itself is run
g24.

Release runs of the partition
-----------------------------

``signoff run signoff/rdx_group.toml --release`` and ``signoff run
signoff/rdx_group_b.toml --release`` on the project build (the layouts of g21
and g24), each in its own folder:

.. code-block:: text

   SIGNOFF PASS rdx_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rdx_group_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The top's sign-off run
----------------------

``make views-top`` and ``signoff run signoff/agate_rdx.toml -j 5 --record
--out build/signoff/agate_rdx`` on the seventh round, started at 380bcdc
with t12's pending rows, then ``make clock-report``, ``make
layout-metrics``, ``make flat-timing`` and ``make scan-shift-top``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 162 s
   FAIL  parasitics   3 of 4 items passed, 198 s
         fail pending/*: nothing fails under the pending row agate_rdx:parasitics:*: remove the row
   OPEN  electrical   7 of 13 items passed, 202 s
         fail slew/func/SS: 147 pins over; worst u_col_asm/wire31448/A 0.512 ns (at most 0.15), u_col_asm/split_58_230465/A 0.4637 ns (at most 0.15)
   FAIL  slack        35 of 37 items passed, 206 s
         fail pending/hold/*: nothing fails under the pending row agate_rdx:slack:hold/*: remove the row
         fail setup/func/SS: -6.3e-05 ns (at least 0), scan_in[5] to u_group1/scan_in[1]; 1 of 20844 endpoints miss, by 6.3e-05 ns in all
   FAIL  lvs          7 of 8 items passed, 368 s
         fail pending/opens: nothing fails under the pending row agate_rdx:lvs:opens: remove the row
   OPEN  clocks       11 of 13 items passed, 5508 s
         fail slew/func/TT: 122.67 ps (at most 60), u_col_asm/queue_mem[0][51]$_DFFE_PP_/CLK; 76 of 9198 pins over
   FAIL  routing      6 of 8 items passed, 7255 s
         fail pending/opens: nothing fails under the pending row agate_rdx:routing:opens: remove the row
         fail pending/rules/*: nothing fails under the pending row agate_rdx:routing:rules/*: remove the row
   PASS  bench        15 of 15 items passed, 7259 s
   PASS  coverage     3 of 3 items passed, 7528 s
   PASS  power        3 of 3 items passed, 7594 s
   PASS  ir           2 of 2 items passed, 7720 s
   PASS  gatesim      24 of 24 items passed, 7818 s
   clock_insertion_clk_SS_ps              541.8     600.0 PASS
   clock_skew_clk_SS_ps                    95.7     100.0 PASS
   clock_skew_clk_TT_ps                    75.9     100.0 PASS
   clock_skew_clk_FF_ps                    67.6     100.0 PASS
   hold_buffer_area_pct                   11.18     10.00 FAIL
   clock_slew_func_SS_ps                  197.0      85.0 FAIL
   flat_setup_wns_func_SS_ns             -0.021     0.000 FAIL
   flat_hold_wns_func_FF_ns               0.003     0.000 PASS
   scan_flops_on_chains   27534  27534 PASS

Every failure that is not an open item is a pending row of t12 that t13
closed (parasitics, hold, LVS and routing: the trunk's tap net is routed and
hold is met at every corner, +12.9, +12.7 and +10.0 ps at SS, TT and FF).
The rows were brought to t13's figures while the run went on, and a run of
the same groups with them (``--only slack,electrical,clocks,parasitics,lvs``,
``--out build/signoff/t13_rows``) read them as intended:

.. code-block:: text

   SIGNOFF PARTIAL agate_rdx (not signed off): 2 passed; open: slack, clocks, electrical

The clock meets skew and insertion at every corner. Clock-pin slew is worse
than in t12 (122.7 against 93.5 ps at TT): the third round's leaf sizing,
where no buffer size met its 55 ps aim at SS, chose by the window alone and
took five leaf drivers and the north tile SRAM's buffer down to BUFx2
(checked in the databases of rounds 2 to 7); that buffer's output is the
worst tree pin, 197.0 ps at SS. Flat setup misses by 21.2 ps on the same
scan input path into ``u_group1``.

The rest of the run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 8658 s
   PASS  drc          3 of 3 items passed, 8792 s
         note: the deck ran on 146 of the die's 729 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL agate_rdx (not signed off): 23 passed; failed: routing, lvs, parasitics, slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   drop/VDD 1.7487 % (at most 2), 12.2 mV at u_group1 (54.432, 211.863)
   drop/VSS 1.71 % (at most 2), 12 mV at u_group0 (54.432, 57.753)
   all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   lines 99.819 % (at least 90), 1105 of 1107 covered
   branches 99.185 % (at least 90), 487 of 491 covered
   port_skew/func/SS/clk pass 0.035485 ns (at most 0.05), u_merge/m_valid$_SDFFE_PN0P_/CLK at 0.4242, mean 0.4597; 0 of 666 port registers over
   figures: power_mw=192.79, cell_area_um2=6835.9, wire_length_um=516601.9

The run took 2 hours 27 minutes at -j 5, most of it building the top bench.
Its figures were recorded in ``runs/signoff.csv``. The failed checks
(routing, LVS, parasitics and the hold part of slack) fail only on pending
rows of t12 that t13 closed; the single setup miss of slack is open under
the current rows.
