t17: the B top in rounds on A's layout, the top bench split, release 1.2
=========================================================================

Stepping B of the top was rebuilt on run t16's A layout (the fourteenth ECO
round and its extraction, kept by content hash) with a stage of its own,
``flow/agate_rdx/stage_eco_b.tcl``. A's database, constraints and stages
are unchanged: every A stage read "inputs unchanged, kept" in the runs
below.

What A's layout reads with B's constraints
------------------------------------------

Six sessions, one a mode and corner, timed ``6_route.odb`` of the B folder
(A's ``6_eco14.odb``) on its extraction with ``func_b.sdc`` and
``shift_b.sdc`` (the first round's measure step, ``build/agate_rdx_b/b/r1``):

.. code-block:: text

   eco_b: func_b FF hold: 0 endpoints below 0 ps, 1 below the margin, worst 0.33 ps at u_router/ready_q$_SDFF_PN0_/D
   eco_b: func_b SS hold: 0 endpoints below 0 ps, 0 below the margin, worst 11.13 ps at u_merge/fifo_mem[0][399]$_DFFE_PP_/SI
   eco_b: func_b TT hold: 0 endpoints below 0 ps, 1 below the margin, worst 2.07 ps at u_router/ready_q$_SDFF_PN0_/D
   eco_b: func_b SS setup: worst 16.52 ps at u_group3/scan_in[2] (register and block inputs)

The counts below come from the lists (``shift_b`` reads 5.25, 26.25 and
0.27 ps at FF, SS and TT; the ``clk_reg_out`` port, a forwarded clock,
reads 0.00 ps in ``shift`` and is left out).

============  ==========  ========  ========  ========  =========  ==============
Corner        Endpoints   below 0   below 3   below 5   below 10   worst (ps)
============  ==========  ========  ========  ========  =========  ==============
FF, func_b    21,366      0         1         32        1,778      +0.33
TT, func_b    21,366      0         1         1         11         +2.07
SS, func_b    21,366      0         0         0         0          +11.13
============  ==========  ========  ========  ========  =========  ==============

No endpoint misses B's 10 ps at any corner through the partition's views.
The 1,778 endpoints under 10 ps at FF are where the earlier B step, which
repaired to 10 ps above the uncertainty with SS and FF in one session,
put its 1,902 delay cells (run t16 B). Setup at SS reads +16.52 ps in the
session on ``scan_in[14]`` into ``u_group3``, the path that sign-off reads
+6.7 ps on A; the session reads this port path about 10 ps better than
sign-off. Slew: 1,034 pins over 110 ps at SS (266 of them cell outputs),
63 at TT, 67 at FF, worst 148.5 ps at SS on ``place12448/A``.

Partition paths, views against flat
-----------------------------------

``scripts/partition_hold_gap.tcl`` timed the release runs' top netlists and
extractions of run t16 (A) and t16 B at FF with ``func_b.sdc``, once
through the partition's FF view and once flat with the partition's netlist
and extraction, and ``scripts/partition_hold_gap.py`` compared every pin
under 20 ps flat (``make partition-hold-gap`` does both):

.. code-block:: text

   A: path               pins   median    worst  worst pin (views, flat)
      from a partition   1380     6.96     8.79  u_merge/fifo_mem[3][447]$_DFFE_PP_/D (28.79, 20.00)
      inside the top     8873     0.00     0.00  u_router/last_grant_q[0]$_SDFFE_PN1P_/SI (14.11, 14.11)
   B: from a partition   1622     6.93     8.21  u_merge/fifo_mem[3][598]$_DFFE_PP_/D (27.70, 19.49)
      inside the top     7455     0.00     0.28  u_router/in_user_q[7]$_DFFE_PP_/D (16.51, 16.23)

Flat, A's layout with B's constraints reads -1.90 ps at FF on
``u_col_asm/slice_mem[1][297]`` from ``u_group1``'s port register. The B
stage reads every path from a partition 9 ps worse than its views give;
21 endpoints on A's layout read below zero so. No path into a partition
reads under 30 ps in either reading, so the gap into a partition is not
measured. The comparison script was seen to fail on a line it cannot
read and on an empty list.

The B stage
-----------

``make eco-top-b`` to ``make eco5-top-b`` run five rounds of
``stage_eco_b.tcl`` (the specification, section 8.6): six timing sessions
(one a mode and corner, 30 s in all), one repair session at SS with every
unchanged cell locked, and an extraction. Hold is repaired from the lists
where a reading is below zero or worse than the first round's, with 3 ps of
margin and 9 ps more on paths from a partition. Slew is repaired on nets
with a pin over 104 ps at SS, aiming at 98 ps.

Trial rounds
~~~~~~~~~~~~

The first three rounds ran without a setup guard on the slew repair (a
buffer beside a driver needed 25 ps of setup slack at its loads, one
halfway along a wire 10 ps, a resized driver none). Their readings after
each round, at SS:

=============  ===============  ==============  ==================
After round    pins over 110    worst slew      worst setup (list)
=============  ===============  ==============  ==================
(A's layout)   1,034            148.5 ps        +16.52 ps
1              303              310.2 ps        +5.91 ps
2              73               167.9 ps        +6.42 ps
=============  ===============  ==============  ==================

The first round fixed 949 of the 1,034 pins and made 282 others worse or
new, on 147 nets. 75 of those nets had a resized driver and were rerouted
much longer than the route stage had made them. ``odb.dbWireDecoder`` on
``net9995`` (``place9996``, BUFx4 to BUFx5 in the round, read 106.5 to
95.0 ps in the session):

.. code-block:: text

   6_route net9995 {'M2': 0.4, 'M3': 1.3, 'M4': 23.9, 'M5': 12.7, 'M6': 40.1, 'M7': 12.5} total 90.9
   6_eco   net9995 {'M2': 33.4, 'M3': 46.8, 'M4': 30.9, 'M5': 63.6, 'M6': 14.7, 'M7': 4.9} total 194.3

and its extracted resistance went from 1.9 to 6.5 kohm, 310.2 ps at SS.
Others were nets that the round had not changed (``cfg_win_start[39]``,
under 90 ps before and 187.9 ps after), rerouted by the detailed router
around the changed ones. A halfway buffer on the ``scan_in[7]`` wire took
``u_group1/scan_in[3]`` from +36.4 to +5.9 ps of setup in the lists, about
-4 ps as sign-off reads that port path. The third round's route ended
clean, but ``design_is_routed`` then found nets without a wire and the
stage stopped.

Three changes followed: no net is changed whose loads have less than 40 ps
of setup slack at SS; every net whose wire is destroyed is reconnected
once, so that the global router gives it new guides (it marks a net only
when its pins change, not when a cell on it is resized); and a net left
without a wire is routed once more before the stage gives up. Two more
rounds were added, since each round changes fewer nets.

The B top built
~~~~~~~~~~~~~~~

``make views-top-b THREADS=8 THREADS_TOP=10`` at c58675e (the B
partition's ECO ran again because the bench changed the B sources' copy,
and gave the same database, so its final stage and views were kept):

Each round's repair session, and the readings of the next round's lists
(the last row is the B top's sign-off run):

=====  =========  =========  ============  =======  ========  ========  ========  =====  ==========
Round  hold       hold       slew nets     resized  buffered  moved     time (s)  SS     worst
       endpoints  cells      over 104 ps                      vs A                over   setup
                  added/up                                                        110    (lists)
=====  =========  =========  ============  =======  ========  ========  ========  =====  ==========
1      21         20 / 1     791           414      374       0.64%     1,943     292    +14.41
2      143        110 / 33   236           138      95        0.81%     1,980     111    +17.79
3      4          3 / 1      119           72       44        0.88%     826       19     +17.98
4      0          0 / 0      29            14       12        0.90%     676       6      +17.90
5      1          1 / 0      8             2        3         0.90%     664       3      (sign-off)
=====  =========  =========  ============  =======  ========  ========  ========  =====  ==========

A measure session on the fifth round's database and extraction read 3 pins
over 110 ps at SS, TT and FF, as sign-off does, and 569 pins between 100
and 110 ps at SS (9 at TT, 28 at FF); the worst pin is ``place12448/A`` at
152.5 ps. Every round left three nets alone for the setup guard (``net13356``,
``net11903``, ``net32077``, at 17.9 to 36.6 ps of setup slack). Rounds 1 and
2 each stopped once on DRT-1231 (``u_merge/fifo_mem[3][11]/D``, as in A's
rounds, and ``u_col_asm/queue_mem[0][212]/D``) and routed after one retry;
no round left a net without a wire. No clock cell changed in any round.

Sign-off of the B top
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/agate_rdx_b.toml --record -j 5 --out
build/signoff/agate_rdx_b`` in the project checkout (02:47 to 03:23; not a
release run):

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 90 s
   OPEN  electrical   7 of 13 items passed, 337 s
         fail slew/func/SS: 3 pins over; worst place12448/A 0.1525 ns (at most 0.11), u_group1/scan_in[3] 0.1287 ns (at most 0.11)
   FAIL  slack        36 of 37 items passed, 337 s
         fail pending/setup/*: nothing fails under the pending row agate_rdx_b:slack:setup/*: remove the row
   PASS  drc          3 of 3 items passed, 2076 s
   PASS  mutants      2 of 2 items passed, 1878 s
   SIGNOFF FAIL agate_rdx_b (not signed off): 28 passed; failed: slack; open: electrical; not applicable: antenna, rebuilt, faults, record

The setup and hold-buffer rows were then removed from ``signoff/pending``,
the slew and flat-timing rows brought to these figures, and ``--only
slack,electrical`` read ``PASS slack 36 of 36`` and electrical open. The
run wrote the B rows of ``runs/signoff.csv``.

=================================  ==============  ===============
Figure                             t16 B           t17 B
=================================  ==============  ===============
Setup WNS at SS                    -37.3 ps        +5.6 ps (A +6.7)
Hold WNS at FF, TT, SS             +1.7, +9.5,     +3.4, +6.7,
                                   +13.7 ps        +11.6 ps
Pins over 110 ps at SS, TT, FF     498, 106, 67    3, 3, 3
Worst slew at SS                   223.2 ps        152.5 ps
Hold buffers (make check-top-b)    10.74%          9.06%
Cells moved, clock cells changed   0.20%, 0        0.99%, 0
Flat setup at SS, hold at FF       -64, -3 ps      -26, +3 ps
Port register skew at SS           40.9 ps         31.6 ps
Clock skew at SS, insertion        95.0, 554.4 ps  91.8, 555.4 ps
IR drop with the partition         2.15 / 2.07%    2.15 / 2.07%
Power (estimate)                   193.0 mW        193.0 mW
=================================  ==============  ===============

The worst setup path is ``scan_in[14]`` into ``u_group3``, as in A. The B
checks on this layout: ``make check-top-b`` PASS (4,429 hold buffers of
the flow and 5,073 of the ECO stages, 626.3 of 6,912.0 um2; A's layout
holds 9,368 of these 9,502, and the B stage added 134 and sized up 35),
``make layout-metrics-b`` PASS (tree slew 80.0 ps at SS), ``make
ir-sum-b`` PASS, and ``flat_timing.tcl`` and ``clock_report.tcl`` by hand
on the run's netlist and extraction with the partition's B extraction from
``signoff run signoff/rdx_group_b.toml --only parasitics --out
build/signoff/t17_group_b_par`` (the partition's full run folder had no
extraction left). Flat timing still fails on the scan input paths, which
stay listed under A's cause. The scan-shift simulation of the B top
(``make scan-shift-top-b``) passed: 20 chains, 27,534 flops.

What failed or went unchecked
-----------------------------

- The B top keeps 3 pins over 110 ps, on the scan input wires that its
  setup guard leaves alone (``signoff/pending``).
- The B top's figures come from a run in the project checkout, not from a
  release run; release 1.2 is started from a new clone at the commit that
  carries these changes.
- The session's hold reading of a port path (``u_router/ready_q`` from
  ``s_fill_tvalid``, +0.33 ps at FF) differs from sign-off's, whose port
  budgets follow the tree; sign-off reads the B top's worst hold at FF on a
  register path (+3.4 ps).
- The gap into a partition was not measured, because no path into a
  partition reads under 30 ps in either reading.

The top bench split
-------------------

CI took 3,588 s at the last landing, most of it three Verilator builds of
the top bench. Verilator inlines every task and function of the bench and
unrolls loops of up to 64 iterations, and the bench's SEC-DED encoder and
decoder called ``data_column`` (a 61-step search with an early return)
inside their 56-bit loops, so every unrolled bit held a full copy of the
search. The main ``initial`` block has timing controls and becomes one C++
coroutine, which Verilator splits only at its top-level statements, and the
``case`` over the tests was one statement. ``--stats`` with the sign-off
command's own bench command line:

=================================  ==========  ==========
Figure                             fd6c6c8     b4a68ef
=================================  ==========  ==========
Loop iterations unrolled           777,987     21,091
IF nodes                           727,744     31,889
Largest C++ file, bench            372 MB      9.4 MB
Largest C++ file, coverage         613 MB      11.3 MB
Top bench C++ in all (bench)       384 MB      50 MB, 43 files
=================================  ==========  ==========

The code loops now read ``DATA_COLUMNS``, a constant table that
``data_column`` fills at elaboration (checked equal for all 56 bits), and
each test and sweep is one ``if`` of its own. The RTL is unchanged.
``.ci/run`` from an empty build folder and an empty HOME passed in 2,748 s
at fd6c6c8 (largest process 18.1 GB) and in 558 s at b4a68ef (2.5 GB), with
other jobs on the machine both times; the top's bench, coverage and
mutants checks took 352, 244 and 542 s instead of 1,858, 2,747 and 2,208 s.
Every bench run prints the same lines as before, coverage reads 99.8% of
lines and 99.2% of branches with the same lines uncovered, and every mutant
has the same verdict and catching run. The packed-array table is not
compiled by Icarus, which builds no top bench in this project.

Release 1.2
-----------

``make signoff`` was started from a new clone at 615dc1c, with ``build/``
linked to a new, empty cache folder that nothing else writes:

.. code-block:: text

   make -j2 THREADS=8 THREADS_TOP=10 SIGNOFF_JOBS=4 SIGNOFF_JOBS_TOP=5 SIGNOFF_FLAGS=--release signoff

It started at 03:27 UTC on 2026-12-28 in the session that made t17 B.
Its log (``stage.py`` now prints each stage's start, end and elapsed
time, and each sign-off run its start and end) read, by 04:28 UTC in that
session:

=======================================  ==============  ===========================
Part                                     Elapsed         Result
=======================================  ==============  ===========================
``rdx_group`` synthesis to views         03:27 to 03:53  final database and SS view
                                                         byte-identical to the main
                                                         build's
``rdx_group`` sign-off run               600 s           SIGNOFF PASS, 29 passed
``rdx_group_b`` ECO, final, views        03:53 to 04:04  final database and FF view
                                                         byte-identical to the main
                                                         build's
``rdx_group_b`` sign-off run             646 s           SIGNOFF PASS, 30 passed
``agate_rdx`` synthesis to global route  03:27 to 04:14  place 397 s, tree 104 s,
                                                         global route 305 s
``agate_rdx`` detailed route             from 04:14      running
=======================================  ==============  ===========================

Both partitions' release runs give exactly release 1.1's figures:
``rdx_group`` setup +19.511 ps, hold +6.984 ps, 3,730.7 um2; ``rdx_group_b``
+22.494 ps, +8.896 ps, 3,778.3 um2. The lock check compared the locked
files in the clone (2 of 2 and 1 of 1 passed). The top's fourteen ECO
rounds, the B top's five rounds, the two top sign-off runs and the
project checks were still ahead when the session ended. The same command,
at 615dc1c on the same clone and build folder, resumes from the stages
already done.

The next session ran the same command again at 615dc1c on the same clone
and folder from 04:38 UTC on 2026-12-28. Sign-off runs are not kept by
hash, so both partitions' runs ran again first (SIGNOFF PASS, 29 and 30
passed, the same figures) and held the top for 11 minutes; every stage
before the top's detailed route read "inputs unchanged, kept".

=====================================  ===============  ===========================
Part                                   Elapsed          Result
=====================================  ===============  ===========================
``agate_rdx`` detailed route           4,215 s          04:49 to 05:59
ECO round 1                            6,650 s          one DRT-1231 retry; its
                                                        last route iteration took
                                                        46 minutes, as in the main
                                                        build's round 1
ECO rounds 2 to 6                      1,051, 1,585,    beside the B trials of
                                       880, 796, 753 s  run t18
=====================================  ===============  ===========================

The routed database and the first six rounds' databases are
byte-identical to the main build's (``cmp``). The B top's wire step (run
t18) came after 615dc1c and changes only B's files, so the release goes on
at the commit that carries it, on the same clone and folder; A's stages
and the first five B rounds are kept there by content hash.

The run went on past that session's landing. A's rounds 9 to 12 came out
byte-identical to the main build's; rounds 13 and 14 and the final
database did not. Both builds of round 13 stopped once on DRT-1231 at
``u_merge/fifo_mem[1][244]/SI`` and destroyed the same four nets' wires,
in another order: ``stage_eco.tcl``'s ``eco_access_nets`` sorts the nets
with ``lsort -unique`` on their object handles, which are memory addresses
and differ from one session to the next. The router then routed
differently: 6.2 M of the 84 MB database's bytes differ. The A top's release sign-off run at
615dc1c (14:03 to 14:37 UTC) read:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 714 s
   PASS  slack        36 of 36 items passed, 714 s
   PASS  drc          3 of 3 items passed, 2076 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS agate_rdx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +6.698 ps and hold +8.608 ps, 6,714.4 um2 and 520,100 um of wire,
release 1.1's figures, and 192.81 mW (192.79 in release 1.1). The B top's
five rounds and old finish stage had then run at 615dc1c. The make was
stopped at 14:43 during the B partition's sign-off run, the clone checked
out at bee7606 (the B wire step), and the same command started again on
the same folder.

The run went on at bee7606 in the next session and ended there; its full
record, with every stage's elapsed time and all four sign-off verdicts,
is ``runs/t19.rst`` (run t19).
