.. ----------------------------------------------------------------------------
.. design_review.rst : review findings of the Agate-RDX plan
.. ----------------------------------------------------------------------------

=====================================
Agate-RDX design review findings
=====================================

1. Scope
========

The plan of Agate-RDX was reviewed against the Agate-RDX requirements by reading
concrete cases through it. No flow was run for the review. Each finding below
names the failing case, its severity, the change made to the plan (or the reason
for none) and the bench run or flow run that shows the case is covered. Findings
R1 to R13 come from the first review of the plan. Findings C1 to C6 come from a
second review of the plan and the requirements, also by reading. Gaps V1 to
V5 were found in the benches after the RTL freeze, by reading the runs.
Findings F1 to F4 were found in the release 1.2 flow, by reading its runs.

Bench runs are named by their plusargs, for example ``test=findings`` of the
``agate_rdx`` bench. A run named in the last column that is not yet passing is
listed in ``tb/pending`` or ``signoff/pending`` with its figure.

2. First review
===============

The table below gives the findings of the first review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Change
     - Covered by
   * - R1
     - A half went back to the fill on the last beat of the next segment while a
       listing pass still read it. The third segment then overwrote words that
       the pass had not read, and the listing came out wrong with no error.
     - high
     - A half is free, filling, full or reading. A segment is written only into a
       free half, and a pass frees its halves only when it ends.
     - ``rdx_group`` bench ``test=r1``: the third segment gets no fill credit
       while the pass reads its half. ``agate_rdx`` bench ``test=findings``: S1's
       records equal the model's, and at most four beats of S3 wait in the
       buffers until the pass ends.
   * - R2
     - Groups' segments covered different time spans, so listing order broke
       across passes and a display pass could wait for slices that never came.
     - high
     - A pass covers one interval for all four groups. The last beat carries the
       end timestamp, and a start is refused unless the four oldest full halves
       have equal base and equal end.
     - ``agate_rdx`` bench ``test=findings`` and ``rdx_group`` bench
       ``test=r2``: two passes with dense and sparse groups, timestamps never
       decrease, columns equal the model's, and a start with unequal ends or
       bases sets ``CMD_ERROR`` with no output.
   * - R3
     - A double error in the end-code word or in a header, or a segment without
       an end code, stalled the engine or misframed every later record.
     - high
     - The group ends its part at the first word it needs that has a double
       error, or at the segment length. It sends one flagged record, records the
       word index and raises an interrupt. Single errors are corrected and
       counted.
     - ``rdx_group`` bench ``test=ecc`` and ``agate_rdx`` bench ``test=ecc``.
   * - R4
     - Resetting the divider's toggle from ``reg_rst_n`` stopped ``clk_reg`` or
       moved its phase, so the register flops never reset or the master lost
       1 ns of its period.
     - high
     - The toggle is never reset by one domain alone. Reset synchronizers run on
       ``clk``. See also C1.
     - The four-state reset simulation (``make xcheck``), and ``agate_rdx``
       bench ``test=reg_release``: ``reg_rst_n`` alone released on and between
       ``clk_reg`` edges leaves the phase of ``clk_reg_out`` unchanged, and an
       access just after the ports reopen completes as fast as from idle.
   * - R5
     - The AXI4-Lite and interrupt ports were timed against the internal
       register clock, so a master on the other phase had 100 ps instead of
       1,100 ps.
     - high
     - ``clk_reg`` is forwarded on ``clk_reg_out`` as a generated clock on the
       port, and ``s_axil_*`` and ``irq`` are timed against it.
     - Sign-off timing of ``agate_rdx`` in ``func``. The bench drives AXI4-Lite
       from ``clk_reg_out``.
   * - R6
     - A port whose flops reset synchronously completed a transfer on the first
       edge of a reset.
     - high
     - Every top-level ready and valid output is gated by its domain's reset
       level. After C3 that level is a flop, so the gate also changes only at a
       clock edge.
     - ``agate_rdx`` bench ``test=resets_mid`` and ``test=resets_min``: no
       handshake completes while a domain is in reset, for resets asserted at
       four points within a cycle.
   * - R7
     - During a core-only reset, a pass-start write completed with OKAY and was
       lost, and a count read returned a reset value.
     - high
     - ``rdx_regs`` holds off every access to a core-backed address that is
       taken after the core enters reset. The interface document lists those
       addresses.
     - ``agate_rdx`` bench ``test=r7``: START and STATUS offered in every
       register cycle of a core reset complete only after it. The held START is
       refused because the reset freed every half, and the first START after a
       new fill runs a pass to DONE.
   * - R8
     - The 12-cycle listing latency was stated for four streaming groups, where
       the merge makes it impossible, and the stage table left out the wait in
       the bit window.
     - high
     - The bound applies to a record that meets no backpressure. The interleaved
       latency is a separate figure. See also C6 for the read-ahead rule.
     - The stage table of the specification (section 6.1), ``rdx_group`` bench
       ``test=latency`` (first record 8 cycles after ``cfg_start``, then one per
       cycle) and ``agate_rdx`` bench ``test=findings`` with one group streaming.
       No bench sees the SRAM read of each record, so the bound per record is
       not measured (listed in ``tb/pending``).
   * - R9
     - A clock slew of 100 ps at SS fails the sign-off bar of 60 ps at the
       typical corner.
     - high
     - Both trees are built to at most 55 ps at TT (about 85 ps at SS). A clock
       gate drives at most about 5.5 fF, with a buffer after it for larger
       groups.
     - ``signoff run --only timing`` on each level after the clock tree, and
       ``scripts/layout_metrics.py`` for the slew at every clock pin.
   * - R10
     - The plan's sizes gave a die of 1.19:1, and utilization had two readings.
     - medium
     - Utilization is standard-cell area with scan flops plus macro area over the
       core area, at the floorplan. Partitions are taller than wide.
     - ``scripts/check_floorplan.py`` in CI: partition utilization 53% and die
       aspect ratio within 1 +/- 0.05.
   * - R11
     - The glitch-timer count changes the column codes, and only 16 and 32 timers
       had a rule.
     - medium
     - The sharing rule is given for every count from 16 to 32, and the model
       takes the count as a parameter.
     - Model self-test for 16, 24 and 32 timers, ``rdx_group`` bench
       ``test=r11`` at the design's count and ``agate_rdx`` bench
       ``test=findings``.
   * - R12
     - Plain 40-bit compares broke order and the window across the timestamp
       wrap.
     - medium
     - Timestamps compare modulo 2^40, and every pass and window lies within
       2^39 ticks.
     - Model self-test, ``rdx_group`` bench ``test=r12`` and ``agate_rdx``
       bench ``test=findings`` with bases just below 2^40.
   * - R13
     - A tile swap with one idle cycle would give 996 columns per 1,000 cycles.
     - medium
     - Tiles swap with no idle cycle.
     - ``agate_rdx`` bench ``test=workload``: ``columns_per_kcycle`` over
       several tiles.

3. Second review
================

The table below gives the findings of the second review. Each case held for the
plan as it stood.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Change
     - Covered by
   * - C1
     - With both resets low, the divider's gate passed every edge, so the chip's
       AXI4-Lite master, clocked by ``clk_reg_out``, ran at 1.0 GHz while it was
       timed for 2.0 ns.
     - high
     - In functional mode the gate passes only the edges that the toggle
       enables. The toggle runs through every reset, and it is cleared for one
       core cycle when the joint reset ends, which can lengthen one register
       period to 3 ns and never shortens one. Only test mode passes every edge.
     - ``agate_rdx`` bench: every run measures every period of
       ``clk_reg_out``, and ``test=resets_min`` applies joint resets at their
       minimum length. ``make xcheck`` checks the joint reset from power-up.
   * - C2
     - A segment of one beat had to carry its base and its end timestamp in the
       same 40 bits, so a quiet group made every start fail.
     - high
     - ``s_fill_tuser`` is 80 bits wide: the base in bits 39 to 0 of the first
       beat, the end in bits 79 to 40 of the last beat.
     - ``rdx_group`` bench ``test=corner`` and ``agate_rdx`` bench
       ``test=findings`` with a one-beat segment.
   * - C3
     - An asynchronous reset assertion pulled ready and valid low within a
       cycle, so a running peer could see them change just before its clock
       edge.
     - high
     - Reset assertion is synchronized as well as its release. The port gates
       and all synchronous resets use the registered level, and the minimum reset
       lengths count the two added cycles.
     - Every run of the ``agate_rdx`` bench samples each ready and valid output
       around every clock edge and checks that none changes between edges.
   * - C4
     - The channel levels before a segment's first record were not defined, so a
       channel high for a whole interval could show low.
     - medium
     - Every segment begins with a record of delta zero that gives the state at
       the base timestamp. The first record sets the levels and is never an
       edge.
     - ``rdx_group`` bench ``test=corner`` and ``agate_rdx`` bench
       ``test=findings`` with a group that holds only the delta-zero record.
   * - C5
     - A lost segment left halves whose intervals never matched, so every start
       was refused until a core reset destroyed good data.
     - medium
     - ``CTRL.DROP`` frees the oldest full half of one group while no pass runs.
     - ``agate_rdx`` bench ``test=findings`` and ``rdx_group`` bench
       ``test=corner``: a mismatched start is refused, a DROP frees the stale
       half and the next start runs.
   * - C6
     - The three-cycle window wait could not sustain one record per cycle on
       mixed record lengths, and the real wait used up the spine reserve.
     - medium
     - The read keeps 330 bits ahead of extraction, counting reads in flight,
       and reads one bank alone when one word reaches that target.
     - ``rdx_group`` bench ``test=workload`` (``group_records_per_kcycle``
       1000 on mixed lengths) and ``test=latency``.

4. Verification gaps
====================

The table below gives the gaps found in the benches after the RTL freeze, by
reading the runs. Each test or check was seen to fail on a planted fault, and
every planted fault was put into a scratch copy of the RTL, never into
``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 35

   * - No.
     - Gap
     - Test or check
     - Planted-fault result
   * - V1
     - Two of the top's mutants survived: the end-code test of ``u_group2``'s
       column move stuck at 1, and ``filled_wide[2]`` of ``u_group3``'s
       double move stuck at 1. A third, the reset value of the router's last
       grant, is equivalent: the first grant after any reset has exactly one
       candidate (specification, section 2).
     - The partition bench checks that an end marker repeats the last record
       of the pass (interface, section 5). Both benches' ``test=ecc`` store a
       double error in word 2 while the slot above it is empty. In the top's
       run the segment opens with a 66-bit record, so the window shifts by
       one word in the cycle that word 2 arrives.
     - The end-code mutant changes only the end marker's timestamp on the
       partition's record pins, which the top never shows: all 12 top runs
       pass, and the partition bench fails at cycle 440. The wide-fill
       mutant, planted in a copy of the RTL, fails the top's ``test=ecc`` at
       listing beat 2582 and the partition's at cycle 5126.
   * - V2
     - The 12-cycle bound from a record's last SRAM read to ``m_list_tdata``
       rested on the stage table; no bench saw each record's read.
     - The top bench rebuilds each group's record stream from the SRAM
       model's reads and judges every record that nothing could hold, and
       every record of a hold-free pass in ``test=findings``.
     - On the design the worst of 797 records is 11 cycles. One extra
       register stage on the partition's record pins gives 12, which the
       bound allows. Two give 13 and fail.
   * - V3
     - Error injection reaches only the lower word of a write cycle, so the
       odd banks' correction was never exercised.
     - Both benches' ``test=ecc`` put single errors into every stored word
       of both banks of both halves, and double errors into odd words and
       word 2, through the partition SRAM model
       (``tb/models/fakeram_256x64_probe.sv``).
     - With the odd banks' words re-encoded clean before their decoders,
       both ``test=ecc`` runs fail (top at listing beat 2250, partition at
       cycle 4621).
   * - V4
     - The one-hot selectors of ``rdx_grp_read`` and ``rdx_unpack`` lost
       their simulation check with ``parallel_case``.
     - ``make select-probes``: probes bound into both modules check every
       selector in every cycle after reset on the partition bench. The
       sign-off bench may not reach inside the design.
     - With ``read_one`` no longer excluding ``read_two``, all 12 runs fail.
   * - V5
     - The top bench judged outputs only from the sixth ``clk`` edge, so
       edges 3 to 5 of the power-up reset went unjudged.
     - Core ports are judged from the second ``clk`` edge after the pin
       falls and register ports from the first ``clk_reg_out`` edge after
       that (section 7.2 of the specification).
     - A core port gate on a third synchronizer stage fails at 2.5 ns.

5. Flow findings of release 1.2
===============================

The table below gives the findings read from release 1.2's runs (t11 to
t19). The last column names the check or run that covers each. A check or
run that has not yet passed on the release 2.0 layouts stands in
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Change
     - Covered by
   * - F1
     - In ``func`` the top's SDC gave the scan ports half a core period. The
       SDFH setup arc on SI ignores SE, so the paths from ``scan_in`` to the
       partitions' first scan cells were timed although they carry no
       function there, and they alone made flat timing miss in both
       steppings (-23 ps and -3.1 ps at SS, run t19).
     - medium
     - Setup from ``scan_in`` and to ``scan_out`` is false in ``func``, each
       with its reason, and hold stays. ``scan_en`` and ``test_mode`` stay
       outside the exception. The exception rests on a proof on the final
       netlists.
     - ``make scan-proof`` and ``make scan-proof-b`` (every ``scan_in`` cone
       ends at SI pins with ``scan_en`` and ``test_mode`` at 0, every
       ``scan_out`` is a chain tap), failing with ``scan_en`` free in ``make
       checks-selftest``. Sign-off's ``exceptions`` and ``constrained``
       accept the exceptions (``signoff run --early`` on the placed top, run
       t20). ``make flat-timing`` and ``flat-timing-b`` on release 2.0.
   * - F2
     - Flat timing reads hold on paths that start or end at a partition pin
       up to 8.8 ps worse than the partition's views (A, release 1.1), so a
       path repaired to +3 ps through the views read about -6 ps flat at FF,
       and B inherited the repair.
     - medium
     - The routed stages of the top repair hold with the FF corner alone to
       10 ps, and to 19 ps on paths at partition pins.
     - ``make flat-hold-post2`` before the last routed stage and ``make
       flat-timing`` on release 2.0 (hold at FF); ``make
       partition-hold-gap``.
   * - F3
     - The tree stage balanced the leaves on placement parasitics, which
       place them only to within about 17 ps of the extraction and the
       partition branches 15 ps off (skew 139.5 ps at SS after routing, run
       t11), and fourteen ECO rounds mended the tree and the nets on the
       routed database.
     - high
     - The tree stage builds and sizes the leaves and the tree nets to clock
       slew aims and aims the partition branches at the measured offset. The
       first routed stage balances the leaves and branches again on the
       extraction, and the later ones size the leaf drivers.
     - ``make clock-report`` (insertion and skew at SS, TT and FF), sign-off's
       ``clocks`` and ``electrical`` on release 2.0.
   * - F4
     - Release 1.1's B top failed its release run on stale rows of
       ``runs/signoff.csv``, because its figures had not been recorded from
       the layout that was released.
     - medium
     - Every level is signed off with ``--record`` in the project checkout
       before the release commit, and ``runs/signoff.csv`` is committed with
       it. The release run then compares its figures with those rows within
       2%.
     - Sign-off's ``record`` check in the release run of release 2.0.


6. Register-port findings after layout
======================================

The table below gives the faults of the register port that were reported
after the top was laid out, with the test that covers each. The tests of P1
and P2 fail on the RTL before commit 9cd45ed and pass on it, and the test of
P3 fails on the RTL before commit ccc085a and passes on it (specification,
section 9).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Resolution
     - Test or check
   * - P1
     - After a pass that ended group 2 on ``ERR_NOEND`` (``G2_ERRWORD``
       0x1001F), the accepted START of a clean pass left ``G2_ERRWORD`` at
       0x0001F, where ``ERRWORD`` must be cleared by an accepted START.
     - medium
     - ``rdx_regs`` shows the word index only while ``VALID`` is set. The
       partition keeps its last index, which its ports allow.
     - ``agate_rdx`` bench ``test=commands``: ``CORRECTED`` of every group
       and ``G2_ERRWORD`` read zero after each START that follows a pass
       with errors.
   * - P2
     - A STATUS read outstanding together with a START write returned
       0x00222201, RUNNING set with every half still full, and the same gap
       opened after DROP.
     - medium
     - A core-backed read is answered only once the command settle count
       has run out, which covers START, DROP, ARM and the core reset exit.
     - ``agate_rdx`` bench ``test=commands``: reads run back to back around
       each command in four phases, and each value must be exactly the old
       or the new one, and the new one once the write's response is taken.
   * - P3
     - A STATUS read held over a core reset, with a DROP written after the
       core left reset and refused (no half full), returned 0x00000004, the
       DROP's ``CMD_ERROR``, at one phase of the reset release. The read was
       taken before the write and must return 0x00000000.
     - medium
     - A command waits while a core-backed read is taken and not yet
       answered, which covers every command and every core-backed read that
       can wait together.
     - ``agate_rdx`` bench ``test=read_held_reset``: the read held over a
       core reset and the DROP after it, at both phases of the release,
       with the order of the accesses checked in the test.
