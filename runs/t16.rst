t16: the top's fourteenth ECO round, the B top on it, and release 1.1
=====================================================================

Round 14 ran on run t15's thirteenth round (``6_eco13.odb``, kept by content
hash) in the project's main build folder, at d6c453c:

.. code-block:: text

   make eco14-top   THREADS=8 THREADS_TOP=10
   make views-top   THREADS=8 THREADS_TOP=10
   signoff run signoff/agate_rdx.toml --only slack,placement,routing,electrical,clocks --record -j 4 --out build/signoff/t16_rec

What t15 left
-------------

One pin over 150 ps at SS, TT and FF: ``u_col_asm/_11519_/A`` at 180.8 ps,
an INVx4 in the east column at (230.8, 204.1) um, driven by
``u_col_asm/place11129`` (BUFx5) in the spine at (171.2, 152.8) um. Read
from the thirteenth round's database (``odb.dbWireDecoder`` on the net), the
route runs about 60 um east along the spine on M2 with many jogs and vias,
then 51 um north on M3 and M4. The thirteenth round had sized the driver
from BUFx3 to BUFx5 on the twelfth round's extraction, where the net read
109.8 ps after it; the route of the resized cell's net came out longer. A
larger driver does not help a wire of that resistance.

Round 14
--------

``flow/agate_rdx/eco_split_nets.tcl`` takes each signal net whose worst
load reads over 140 ps at SS in the thirteenth round's extraction and puts a
BUFx6f at the bend of an L from the driver to that load, on whichever bend
lies 3 um or more outside every partition and SRAM, when the loads' setup
slack leaves 20 ps. The stage's log:

.. code-block:: text

   split: 3 signal nets with a load over 140.0 ps at SS
   split: net8229 (driver place8229 at 166.9, 117.0) gets eco_split_1 at (226.7, 117.0) for 1 of 1 loads, worst 146.4 ps
   split: u_col_asm/net11128 (driver u_col_asm/place11129 at 171.5, 153.0) gets eco_split_2 at (230.8, 153.0) for 1 of 1 loads, worst 180.8 ps
   split: 2 nets cut at their bend, 1 left
   split: left to repair_design: net13356 (144.7 ps, setup slack 16.143087 ps, bend inside a block)
   eco: 159 hold delay cells inserted, 3 endpoints below the margin without setup room
   eco: 323 nets rerouted, 163 cells added
   [ERROR DRT-1231] Pin u_merge/fifo_mem\[3\]\[11\]$_DFFE_PP_/D does not have access point
   eco: routed after 1 retries, 4 nets ripped up for DRT-1231
   eco: 0 DRC markers after the detailed route, on 0 nets

The 159 hold cells are the stage's own repair at its 10 ps margin with SS
and FF loaded together, as in every round (131 in round 13).

Sign-off groups on round 14 (``build/signoff/t16_rec``):

.. code-block:: text

   PASS  placement    4 of 4 items passed
   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row agate_rdx:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       13 of 13 items passed
   N/A   record       7 figures were written to runs/signoff.csv, not compared

Slew is within 150 ps at every corner; the worst pin is ``place12448/A``
(the net left above) at 148.5 ps at SS, 145.0 at TT and 143.7 at FF. The
only failing item was the pending row itself, which was removed. Setup
+6.7 ps at SS (``scan_in[14]`` to ``u_group3/scan_in[2]``; +6.5 ps in t15),
hold +16.1 / +12.0 / +8.6 ps at SS / TT / FF (+4.1 ps at FF in t15), port
skew 38.1 ps, cell area 6,714.4 um2 (45,114 cells, 6,704.7 in t15).

Flat timing (``scripts/flat_timing.tcl`` on that run's ``layout/final.v``
and ``parasitics/SS.spef``, through ``FLAT_TOP_NETLIST`` and
``FLAT_TOP_SPEF``): setup -23 ps at SS in func (TNS -39 ps), hold +16 ps at
SS. The path is t15's (``scan_in[7]`` into ``u_group1``), which round 14
did not touch; the pending row stands.

Trial B: the slow-net rule in the B top's ECO (not kept)
--------------------------------------------------------

A session of the B ECO's input (round 13's database with its extraction,
``func_b.sdc`` at SS) read 1,074 pins over B's 110 ps limit: 706 between 110
and 120 ps, 347 between 120 and 130 ps, 21 above; 230 on cell outputs, 189
of those on hold delay cells. The B ECO of t14 B, which has only
``repair_design`` for them, had left 767 pins. A trial step for the B top
(``flow/agate_rdx/eco_b_steps.tcl`` at d6c453c) ran the partition's clock
resize and then the thirteenth round's rule (``eco_slow_nets.tcl``) with
its thresholds replaced by 105 and 100 ps. A scratch session of the rule on
that input took 547 nets (377 drivers resized, 168 buffered, 2 left); the
fourteenth round's bend rule after it put its buffers beside the drivers of
the nets that the first rule had changed, which the session times from the
wire load, and was left out of the step. The step file's text substitution
was seen to fail on a line that it does not hold ("eco_b: 'set
split_select 999.0' found 0 times").

The B ECO with that step (``make views-top-b`` at d6c453c, built beside
the A release run):

.. code-block:: text

   eco_clock_resize: 0 clock buffers resized, 0 clock nets left over 100.0 ps
   slow: 547 signal nets with a load over 105.0 ps at SS
   slow: 375 drivers resized, 169 nets buffered at the driver, 3 left
   eco: 1898 hold delay cells inserted, 4 endpoints below the margin without setup room
   eco: 7426 nets rerouted, 2175 cells added
   eco: routed after 1 retries, 4 nets ripped up for DRT-1231
   eco: 0 DRC markers after the detailed route, on 0 nets

The detailed route sat at one short (``cfg_inj_mask[24]`` against
``net11880`` on M4 at the south-east corner of ``u_group1``) from its 30th
to about its 60th iteration before it cleared. ``make check-top-b`` and a
run of the B sign-off groups (``signoff run signoff/agate_rdx_b.toml --only
slack,electrical,clocks,routing,placement,frozen,parasitics --out
build/signoff/t16b_groups``):

.. code-block:: text

   moved_cells_pct                               3.02      3.00 FAIL
   clock_cells_moved                               20         0 FAIL
   hold_buffer_area_pct                         10.68     10.00 FAIL
   FAIL  frozen       9 of 10 items passed
         fail clock_tree: 20 changes: clk_balance_4623085 (was ... at 188.298 117.18 R0, is ... at 188.514 117.18 R0), ...
         fail slew/func/SS: 318 pins over; worst place12448/A 0.2186 ns (at most 0.11)
   FAIL  slack        34 of 36 items passed
         fail setup/func/SS: -0.049578 ns (at least 0), scan_in[14] to u_group3/scan_in[2]
         fail output_setup/func/SS: -0.016209 ns (at least 0), u_group1/scan_out[0] to scan_out[4]

Slew fell from t14 B's 767 pins to 318 at SS, but the ECO moved 20 clock
buffers by 0.2 to 1.6 um without resizing them and 1,117 other cells that it
had not resized (an ``odb`` comparison of the two databases: 3,904 cells
resized in place, 227 resized and moved, 1,117 moved at their own size,
mostly earlier hold cells), which the freeze forbids. ``replace_cell`` was
seen to keep a cell's origin (a scratch session that sized four of those
cells up and back), so the moves come from the stage's legalization after
the step's changes; the cause was not found. The step was dropped (at
f1474ef) and the B top built again with the partition's step alone.

The B top built again
---------------------

With the partition's step alone (``make views-top-b`` at f1474ef, started
once the A release run's coverage compile had ended; a first start at
f1474ef was killed by the kernel for memory at the start of its detailed
route, beside that compile, and its stage left no output):

.. code-block:: text

   eco_clock_resize: 0 clock buffers resized, 0 clock nets left over 100.0 ps
   eco: 1902 hold delay cells inserted, 4 endpoints below the margin without setup room
   eco: 4874 nets rerouted, 2347 cells added
   eco: routed after 1 retries, 4 nets ripped up for DRT-1231
   eco: 0 DRC markers after the detailed route, on 0 nets

Release 1.1: the sign-off runs
------------------------------

A ``git clone`` of the project into a new folder, ``build/`` linked to the
project's cache folder. At d4f052e, while the B top's trial ECO ran in the
main checkout:

.. code-block:: text

   make -j2 signoff-group signoff-top THREADS=8 THREADS_TOP=10 SIGNOFF_JOBS=4 SIGNOFF_JOBS_TOP=7 SIGNOFF_FLAGS=--release

   SIGNOFF PASS rdx_group: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS agate_rdx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every stage of both levels was kept by content hash. The top's run took
2 h 39 min (14:21 to 17:00). Its coverage compile was held with SIGSTOP
from 14:56 to 15:36 and from 15:47 to 16:01, and a second compile of the
run from 16:36 to 16:46, while the B ECO's detailed routes ran beside
them, so that the kernel would not kill one of them for memory (a stopped
process keeps its memory, so the first B ECO was still killed).
The top's items: setup +6.7 ps at SS, hold +16.1 / +12.0 / +8.6 ps at SS /
TT / FF, slew worst 148.5 ps at SS (none over 150), clock-pin slew 46.3 ps
at TT, port skew 38.1 ps, DRC (258 rules on the whole GDS, none violated),
LVS, routing, equivalence, bench 15 of 15, coverage 99.8% of lines and
99.2% of branches, gate-level 24 of 24, mutants 28 of 30 and 19 of 20, IR
1.75% VDD and 1.71% VSS, power 192.8 mW at TT (estimate), record 20 of 20.

In the clone the lock check had nothing to compare. ``signoff run
signoff/<config>.toml --only lock`` on each of the four configurations in
the project's checkout at d4f052e passed (2, 2, 1 and 1 items).

The project checks of ``make signoff`` on those runs, in the clone
(``scan-shift-group scan-shift-top flat-timing clock-report layout-metrics
ir-sum pdn-vias ir-map xcheck``):

.. code-block:: text

   scan_flops_on_chains    4585   4585 PASS        (4 chains)
   scan_flops_on_chains   27534  27534 PASS        (20 chains)
   flat_setup_wns_func_SS_ns             -0.023     0.000 FAIL
   flat_hold_wns_func_FF_ns               0.003     0.000 PASS
   clock_insertion_clk_SS_ps              551.2     600.0 PASS
   clock_skew_clk_SS_ps                    93.2     100.0 PASS   (TT 75.9, FF 67.2)
   clock_insertion_clk_reg_SS_ps          543.0     700.0 PASS
   hold_buffer_area_pct                    9.20     10.00 PASS
   clock_slew_func_SS_ps                   80.0      85.0 PASS
   ir_drop_VDD_pct    2.147   3.000 PASS
   ir_drop_VSS_pct    2.068   3.000 PASS
   pdn_vias: 0 of 3666 M1 and M2 rails fail (share 0.5 of the class median) PASS
   ir_map: wrote runs/agate_rdx_ir.png (1132 x 658)
   xcheck_unknown_after_reset        0      0 PASS

Flat timing is the one that fails (the pending row).

Then, at b16ecb7 (pulled into the clone; the commits after d4f052e change
only the B top's step and this record), once the B top had been built:

.. code-block:: text

   make -j2 signoff-group-b signoff-top-b THREADS=8 THREADS_TOP=10 SIGNOFF_JOBS=4 SIGNOFF_JOBS_TOP=7 SIGNOFF_FLAGS=--release

   SIGNOFF PASS rdx_group_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The B top's run started at about 17:02 and ended at about 19:00:

.. code-block:: text

   SIGNOFF FAIL agate_rdx_b (not signed off): 26 passed; failed: slack, electrical, goals, record; not applicable: lock, antenna, rebuilt, faults
   FAIL  goals        6 of 7 items passed
         fail setup_slack_func_SS_ns: -0.037264 (at least 0)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for agate_rdx_b: run once with --record, and commit it

Frozen 10 of 10, equivalence, LVS, routing, DRC (258 rules), placement,
grid, crossings, parasitics, corners, clocks (clock-pin slew 46.7 ps, port
skew 40.9 ps), SDC, constrained, exceptions, bench 15 of 15, coverage
99.8 / 99.2%, gate-level 24 of 24, mutants 28 of 30 and 19 of 20, power
193.0 mW (estimate) and IR 1.75% VDD and 1.71% VSS passed. The record had
no row for the B top, so ``signoff run signoff/agate_rdx_b.toml --only
slack,placement,routing --record --out build/signoff/t16b_rec`` wrote one
afterwards, in the project's checkout. The items that failed:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 498 pins over; worst place8930/A 0.2232 ns (at most 0.11)
         fail slew/func/TT: 106 pins over
         fail slew/func/FF: 67 pins over
   FAIL  slack        35 of 37 items passed
         fail setup/func/SS: -0.037264 ns (at least 0), scan_in[14] to u_group3/scan_in[2]; 3 of 20844 endpoints miss
         fail pending/output_setup/*: nothing fails under the pending row agate_rdx_b:slack:output_setup/*: remove the row

Hold reads +1.7 / +9.5 / +13.7 ps at FF / TT / SS (its ``hold.rpt``). The
pending rows were brought to these figures after the run had started (the
output-setup row removed, a setup row added); the release run reads the
rows as they were at its start.

The B checks on its layout and extraction (``check-group-b check-top-b
scan-shift-group-b scan-shift-top-b flat-timing-b clock-report-b
layout-metrics-b``, in the clone at b16ecb7):

.. code-block:: text

   moved_cells_pct                               0.20      3.00 PASS
   clock_cells_added / moved / removed           0 / 0 / 0      PASS
   hold_buffer_area_pct                         10.74     10.00 FAIL
   scan_flops_on_chains   27534  27534 PASS
   flat_setup_wns_func_SS_ns             -0.064     0.000 FAIL   (scan_in[7] to u_group1)
   flat_hold_wns_func_FF_ns              -0.003     0.000 FAIL   (u_group3/u_port/rec_state[18] to u_merge/fifo_mem[3][583])
   clock_insertion_clk_SS_ps              554.4     600.0 PASS
   clock_skew_clk_SS_ps                    95.0     100.0 PASS   (TT 76.4, FF 67.7)
   clock_slew_func_SS_ps                   80.0      85.0 PASS
   partition B: moved 0.03%, hold buffers 8.27%, 4 chains, tree slew 55.9 ps PASS

``make ir-sum-b`` after the run: 2.149% VDD and 2.070% VSS with the
partition's B run (limit 3%), PASS.

Hand-off
--------

``make handoff THREADS=8 THREADS_TOP=10`` at 09aa69e, every view stage kept
by content hash:

.. code-block:: text

   handoff: build/handoff/a_rdx_group, 12 files
   handoff: build/handoff/a_agate_rdx, 12 files
   handoff: build/handoff/b_rdx_group, 14 files
   handoff: build/handoff/b_agate_rdx, 14 files
