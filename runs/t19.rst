t19: release 1.2, one ``make signoff`` from an empty build folder
=================================================================

Release 1.2 is one call of ``make signoff`` with ``SIGNOFF_FLAGS=--release``
from a new clone, with ``build/`` linked to a cache folder that started
empty and that nothing else wrote:

.. code-block:: text

   make -j2 THREADS=8 THREADS_TOP=10 SIGNOFF_JOBS=4 SIGNOFF_JOBS_TOP=5 SIGNOFF_FLAGS=--release signoff

It rebuilds both partitions, the A top through its fourteen ECO rounds, the
B partition's step, the B top's five rounds and its wire step, and then
makes the four levels' sign-off runs and the project checks of both steppings. That
is longer than a working session, so the same command was started three
more times at the same place, and each call resumed from the stages that
the folder already held, kept by content hash. No stage was built anywhere
else or copied in.

The run began at 615dc1c and ended at bee7606. The commits between them
(the B top's wire step, ``make eco6-top-b``, and run records) change none
of A's inputs and none of the B rounds' inputs: at bee7606 every stage
built at 615dc1c read "inputs unchanged, kept", and only the B wire step,
B's final stage and B's views were built at bee7606. **The release's
commit is bee7606**, and every sign-off verdict below was made at it. The
first session's part of the run is also recorded in the "Release 1.2"
section of ``runs/t17.rst``.

Calls and sessions
------------------

==  ========  ================================  =====================================
#   Commit    Call (UTC, 2026-12-28)            Session
==  ========  ================================  =====================================
1   615dc1c   03:27 to 04:28, cut off by the    the session of run t17 B
              session's end
2   615dc1c   04:38 to 14:43, stopped by hand   the session of run t18 B
              to move to bee7606
3   bee7606   14:44 to about 15:52, cut off     the session of run t18 B
              when that session's machine was
              restarted
4   bee7606   16:16 to 19:10, ran to the end                   the session of this record
==  ========  ================================  =====================================

Stage times
-----------

From the make log, which prints each stage's start, end and elapsed time,
and each sign-off run's start and end. Every stage not listed at a call
read "inputs unchanged, kept" there.

=====================================  =====  ============================================
Stage                                  Call   Elapsed (start to end, UTC)
=====================================  =====  ============================================
``agate_rdx`` synthesis                1      25 s (03:27:14 to 03:27:39)
``rdx_group`` synthesis                1      29 s
``rdx_group`` floorplan, grid          1      7 s, 16 s
``rdx_group`` placement                1      68 s
``rdx_group`` placed views SS, TT, FF  1      8, 8, 7 s
``rdx_group`` tree                     1      80 s
``rdx_group`` route                    1      1,262 s (03:30:34 to 03:51:36)
``rdx_group`` final, views SS/TT/FF    1      40 s; 21, 19, 19 s
``rdx_group_b`` ECO measure, ECO,      1      31 s, 424 s, 42 s; 23, 21, 20 s
final, views SS/TT/FF
``agate_rdx`` floorplan, grid          1      7 s, 31 s
``agate_rdx`` placement                1      397 s
``agate_rdx`` tree (trunk, branches,   1      35 s, 6 s, 63 s
repair)
``agate_rdx`` global route             1      305 s (04:09:27 to 04:14:32)
``agate_rdx`` detailed route           2      4,215 s (04:49:28 to 05:59:43); cut off in
                                              call 1 and started again in call 2
``agate_rdx`` ECO round 1              2      54 s measure, 6,650 s (06:00:38 to 07:51:28)
``agate_rdx`` ECO rounds 2 to 14       2      1,051, 1,585, 880, 796, 753, 741, 771,
                                              738, 836, 799, 1,202, 2,182, 1,813 s,
                                              each after a 52 to 62 s measure step
                                              (07:51:28 to 11:59:13)
``agate_rdx`` final, views SS/TT/FF    2      73 s; 38, 33, 34 s
``agate_rdx_b`` first measure          2      52 s
``agate_rdx_b`` rounds 1 to 5          2      1,928, 2,044, 874, 718, 673 s, each with a
                                              29 to 31 s measure and a 20 to 22 s
                                              extraction (12:01:19 to 13:49:35)
``agate_rdx_b`` wire step measure,     3      31 s, 694 s (14:55:08 to 15:07:13)
wire step
``agate_rdx_b`` final, views SS/TT/FF  3      74 s; 39, 34, 35 s
=====================================  =====  ============================================

The B rounds' final stage and views also ran at 615dc1c in call 2
(13:49:36 to 13:52:42); at bee7606 the wire step's output replaced their
input, and they ran again in call 3.

Sign-off runs
-------------

Sign-off runs are not kept by hash: every call runs them again. In call 4:

=================  ========================  ========  =========================================
Level              Run (UTC)                 Elapsed   Verdict
=================  ========================  ========  =========================================
``rdx_group``      16:16:03 to 16:26:02      599 s     SIGNOFF PASS, 29 passed; N/A frozen,
                                                       antenna, rebuilt, levels, faults
``rdx_group_b``    16:16:04 to 16:25:51      587 s     SIGNOFF PASS, 30 passed; N/A antenna,
                                                       rebuilt, levels, faults
``agate_rdx``      16:36:18 to 17:10:44      2,066 s   SIGNOFF PASS, 30 passed; N/A frozen,
                                                       antenna, rebuilt, faults
``agate_rdx_b``    17:21:27 to 17:56:42      2,115 s   SIGNOFF PASS, 31 passed; N/A antenna,
                                                       rebuilt, faults
=================  ========================  ========  =========================================

``make signoff`` also ran each partition's sign-off run a second time
(``rdx_group`` 16:26:13 to 16:36:18, ``rdx_group_b`` 17:10:47 to 17:21:27,
both SIGNOFF PASS with the same figures): ``signoff-top`` and
``signoff-top-b`` depend on the partition's run, and ``make signoff`` calls
them in make calls of their own after ``signoff-layouts`` has already run
it. That costs about 20 minutes a release; it was not changed during the
run. In calls 2 and 3 the A top's run had also passed at 615dc1c (14:03 to
14:37, 30 passed, the same figures), and at bee7606 in call 3 it was cut
off by the restart after its gate-level simulation.

The lock check compared the clone's locked files in every run (``lock``
2 of 2, or 1 of 1, passed). The top runs' tool lines, call 4:

.. code-block:: text

   signoff 1.6d: agate_rdx (block, asap7)
   PASS  electrical   13 of 13 items passed, 430 s
   PASS  slack        36 of 36 items passed, 431 s
   PASS  mutants      2 of 2 items passed, 2031 s
   PASS  drc          3 of 3 items passed, 2058 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS agate_rdx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff 1.6d: agate_rdx_b (block, asap7)
   PASS  frozen       10 of 10 items passed, 99 s
   PASS  electrical   13 of 13 items passed, 284 s
   PASS  slack        36 of 36 items passed, 286 s
   PASS  mutants      2 of 2 items passed, 1856 s
   PASS  drc          3 of 3 items passed, 2108 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS agate_rdx_b: 31 passed; not applicable: antenna, rebuilt, faults

Figures
-------

From each run's ``report.json`` (call 4, bee7606). Before: release 1.1
(runs g21, g24, t16 and t16 B).

=========================  =====================  =====================  =====================  ======================
Figure                     ``rdx_group``          ``rdx_group_b``        ``agate_rdx``          ``agate_rdx_b``
=========================  =====================  =====================  =====================  ======================
Verdict, release 1.1       PASS                   PASS                   PASS                   FAIL, 26 passed
Verdict, release 1.2       PASS, 29               PASS, 30               PASS, 30               PASS, 31
Setup at SS                +19.511 ps             +22.494 ps             +6.698 ps              +19.124 ps (-37.3)
Hold at FF / TT / SS       +6.984 / +13.2 /       +8.896 / +13.4 /       +8.608 / +12.0 /       +3.398 / +6.7 /
                           +19.2 ps               +19.0 ps               +16.1 ps               +11.6 ps (+1.7 at FF)
Worst slew at SS (limit)   137.5 ps (150)         109.8 ps (110)         148.5 ps (150)         104.4 ps (110); 0 pins
                                                                                                over (498 in t16 B)
Cell area                  3,730.7 um2            3,778.3 um2            6,714.4 um2            6,912.4 um2
Cells placed               23,967                 24,761                 45,114                 45,777 (47,461)
Wire                       138,614 um             139,528 um             520,097 um             523,925 um
Clock skew (sign-off)      44.9 ps                44.9 ps                85.8 ps                86.0 ps
Port register skew         19.5 ps                19.5 ps                38.4 ps                31.6 ps
Clock-pin slew             30.3 ps                30.3 ps                46.3 ps                48.0 ps
Moved cells (B)                                   0.03%                                         0.99%
Power at TT (estimate)     39.31 mW               39.36 mW               192.81 mW              193.04 mW
IR drop (estimate)         0.40%                  0.40%                  1.75%                  1.75%
Lines / branches           100 / 99.2%            100 / 99.2%            99.8 / 99.2%           99.8 / 99.2%
Mutants, all / control     100 / 100%             100 / 100%             93.3 / 95.0%           93.3 / 95.0%
=========================  =====================  =====================  =====================  ======================

Both partitions' and the A top's figures are release 1.1's to the last
digit. The B top's are run t18 B's to the last digit (made in the
project checkout), although the databases differ in bytes from the main
build's from the A top's thirteenth ECO round on: that round's DRT-1231
retry destroys the same nets' wires in another order (``runs/t17.rst``),
and the B stages follow from A's fourteenth round.

Project checks
--------------

After the four runs, ``make signoff`` ran the project checks of both
steppings on the release layouts and reports (call 4, 17:56 to 19:10 UTC).
Every one passed except the two flat-timing checks, whose setup misses are
the pending rows ``agate_rdx_flat_timing`` and ``agate_rdx_b_flat_timing``:

==========================  ========  =============================================
Check                       Result    Figures
==========================  ========  =============================================
``scan-shift-group``        PASS      4 chains, 4,585 flops
``scan-shift-top``          PASS      20 chains, 27,534 flops
``flat-timing``             FAIL      setup -23 ps at SS in func (TNS -39 ps);
                                      hold +16 ps SS, +3 ps FF; shift met
                                      (+940 ps setup, +31 / +8 ps hold)
``clock-report``            PASS      insertion 551.2 ps (``clk_reg`` 543.0) at
                                      SS; skew 93.2 / 75.9 / 67.2 ps at SS, TT, FF
``layout-metrics``          PASS      partition: hold buffers 7.19%, tree slew
                                      55.9 ps; top: hold buffers 9.20%, tree slew
                                      80.0 / 65.2 / 59.3 ps, channels 10.37 um
``ir-sum``                  PASS      2.147% VDD, 2.068% VSS
``pdn-vias``                PASS      0 of 3,666 rails short of a strap
``ir-map``                  PASS      worst 12.2 mV VDD, 12.0 mV VSS; the
                                      picture it writes came out byte-identical
                                      to the committed one
``xcheck``                  PASS      7 of 7 rows, no X after reset
``check-group-b``           PASS      moved 0.03%, clock cells 0/0/0, hold
                                      buffers 8.27%, B SDC limits
``check-top-b``             PASS      moved 0.99%, clock cells 0/0/0, removed 0,
                                      hold buffers 9.06%, B SDC limits
``scan-shift-group-b``      PASS      4 chains, 4,585 flops
``scan-shift-top-b``        PASS      20 chains, 27,534 flops
``flat-timing-b``           FAIL      setup -3.1 ps at SS in func (TNS -3 ps);
                                      hold +12 ps SS, +3 ps FF; shift met
                                      (+939 ps setup, +26 / +5 ps hold)
``clock-report-b``          PASS      insertion 555.4 ps (``clk_reg`` 540.7) at
                                      SS; skew 91.8 / 73.9 / 66.7 ps
``layout-metrics-b``        PASS      partition: hold buffers 8.27%, tree slew
                                      55.9 ps; top: hold buffers 9.06%, tree slew
                                      80.0 / 65.1 / 59.3 ps
``ir-sum-b``                PASS      2.149% VDD, 2.070% VSS
==========================  ========  =============================================

``make signoff`` therefore exited 2 (make's code for a failed target),
from the two flat-timing checks alone.

Hand-off
--------

``make handoff`` in the release clone, on the same folder, after the run
(29 s; every stage read "inputs unchanged, kept") wrote four folders under
``build/handoff/``: ``a_rdx_group`` and ``a_agate_rdx`` (12 files each: GDS,
netlist, LEF, Liberty and SPEF at SS, TT and FF, the mode SDCs and
``SHA256SUMS``) and ``b_rdx_group`` and ``b_agate_rdx`` (14 files each, the
B SDCs beside A's). The GDS checksums begin:

.. code-block:: text

   a_rdx_group/rdx_group.gds   bf9fed703b751fa1573e48c7...
   a_agate_rdx/agate_rdx.gds   6905b45a2c2a568ef59c78...
   b_rdx_group/rdx_group.gds   7925e2a6549b8f3cc11f0114...
   b_agate_rdx/agate_rdx.gds   cdb0d57879402cdcb5643d95...

What failed or went unchecked
-----------------------------

- Flat timing fails in both steppings on the scan input path from
  ``scan_in[7]`` into ``u_group1`` (A -23 ps, B -3.1 ps at SS), under the
  cause that ``signoff/pending`` gives; timing through the partition's views,
  which sign-off uses, meets the path (A +6.7 ps, B +19.1 ps).
- The run was one command on one folder, but it ran in four calls over
  three sessions and at two commits. The stages built at 615dc1c were kept
  at bee7606 because their inputs' content was unchanged; nothing was
  rebuilt at bee7606 to show that they would come out the same, apart from
  the partitions and the A top, whose release figures at bee7606 equal
  those at 615dc1c and release 1.1's.
- The A top's rounds from the thirteenth on differ in bytes from the main
  build's (``runs/t17.rst``); their figures do not.
- ``make signoff`` ran each partition's sign-off run twice, and every
  resumed call ran the finished runs again (about 20 minutes a call).
- The A top's release run at bee7606 in call 3 was cut off by the restart
  after its gate-level simulation; its call-4 run is the verdict.
- Not run in the release: ``make picture-top-final`` and ``make clock-picture`` (the committed
  pictures are of runs t16 and t14), and LVS by a device-level deck (the
  kit has none; sign-off traces the GDS's metal to the cells' pins).
- Power, IR drop and paths through the tile SRAMs rest on the abstract SRAM
  models and are estimates.
