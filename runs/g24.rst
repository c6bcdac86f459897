g24: the partition's B stepping, second ECO round
=================================================

The B stepping's ECO was run again on a copy of the partition's routed A
database of run g21, with the B constraints (``func_b.sdc``, ``shift_b.sdc``),
the clock-buffer resizing step and a hold margin of 10 ps, at THREADS=8.
Sign-off ran twice on the same layout: first as the repository stood, then
with the two g23 rows taken out of ``signoff/pending`` and with ``--record``.

.. code-block:: text

   make final-group-b views-group-b THREADS=8
   make signoff-group-b THREADS=8
   make signoff-group-b THREADS=8 SIGNOFF_FLAGS=--record
   make check-group-b THREADS=8
   make scan-shift-group-b THREADS=8

The partition's line of ``make layout-metrics-b`` and ``scripts/clock_report.tcl``
with ``CLOCK_TOP=rdx_group CLOCK_BLOCK=none`` were run on their own, because
both targets also read the top's B layout, which does not exist yet.

Cause of the g23 miss
---------------------

Sign-off and the ECO session time the same database alike. A two-corner
session of the g23 layout with the flow's own extraction read the failing
path at FF as sign-off did, to 0.1 ps:

.. code-block:: text

   sign-off        u_expand/s1_ts[24]$_DFF_P_/QN to u_expand/s2_offset[27]$_DFF_P_/SI   -6.783 ps
   ECO session     same path, 6_final.odb and 6_final.spef, corner FF                   -6.783 ps

The loss came from the repairs that follow the hold cells in the ECO stage.
``repair_design`` put ``u_expand/load_slew5900`` (BUFx2) in front of the
functional loads of ``s1_ts[24]/QN`` and left the scan leg alone on that
net:

.. code-block:: text

   s1_ts[24]/QN   7.70 fF  slew 45.1 ps   hold +9.6 ps    A layout, ECO session before the repair
   s1_ts[24]/QN   1.51 fF  slew 15.4 ps   hold -6.8 ps    g23 final layout

Eight register inputs lost 13 to 24 ps between the ECO session and the
final layout. Seven sit on nets that the slew repair split (``load_slew5888``
to ``5902``, ``wire5905`` and ``5907``). The eighth, ``u_port/beat_data[58]$_DFF_P_/D``,
is behind the route stage's delay cell ``hold3818``, which the same repair
resized from HB4xp67 to HB1xp67. No other endpoint lost more than 4.1 ps.

The second round with a 20 ps margin inserted 4,544 delay cells (3,975, 560
and 9 in its three rounds) and rerouted 8,582 nets, which would have put the
hold buffers at about 13% of the cell area against the 10% limit. Its
detailed route stopped on ``[ERROR DRT-1231] Pin
u_fill/armed_mask\[34\]$_DFFE_PP_/SE does not have access point`` at 12.3 GB.

Fix
---

The ECO stage checks hold again after ``repair_design`` and ``repair_timing``,
with the same delay cells and margin. The session still times a split net
with its old extracted wire (3.8 fF on ``u_read/_0349_``, against 0.4 fF
once routed), so this pass catches only part of the loss. In this run the
split scan legs ended 5 to 10 ps under the session's figure, which the
10 ps margin (``B_HOLD_MARGIN``, back from 20) covered.

When ``detailed_route`` stops with DRT-1231, the stage reads the pin names
from the router's output and destroys the wires of the signal nets on those
cells, of a clock net only where a named pin is on it, and of the signal
nets of the markers within 1 um of the cells in the stopped route's last
iteration report. It gives back the non-default rule of any net that loses its
wires, checks that each keeps its route guides, runs ``pin_access`` to
rebuild the router's own copy of the design, and routes again, at most
``ECO_ROUTE_RETRIES`` (3) times. Another error ends the stage as before.
Each route of the stage's retry on marked nets goes through this recovery.

Results
-------

The ECO session and route gave:

.. code-block:: text

   eco_clock_resize: 0 clock buffers resized, 0 clock nets left over 100.0 ps
   eco: 743 hold delay cells inserted, 0 endpoints below the margin without setup room
   eco: 11 hold delay cells inserted, 0 endpoints below the margin without setup room
   [INFO RSZ-0034] Found 49 slew violations.
   [INFO RSZ-0038] Inserted 39 buffers in 28 nets.
   eco: 1 hold delay cells inserted, 0 endpoints below the margin without setup room
   eco: 1598 nets rerouted, 794 cells added
   [INFO DRT-0199]   Number of violations = 1380.
   [INFO DRT-0199]   Number of violations = 72.
   [INFO DRT-0199]   Number of violations = 43.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 DRC markers after the detailed route

The route did not stop on DRT-1231, so no net was ripped up for it. The ECO
stage took 8.3 minutes, 5.2 of them in ``detailed_route``, which peaked at
11.2 GB by its own count (11.4 GB resident).

The first sign-off run failed only on the two g23 rows of
``signoff/pending``, under which nothing failed any more, and on the
record of the g23 figures:

.. code-block:: text

   fail pending/hold/*: nothing fails under the pending row rdx_group_b:slack:hold/*: remove the row
   fail pending/hold_slack_func_FF_ns: nothing fails under the pending row rdx_group_b:goals:hold_slack_func_FF_ns: remove the row
   fail moved_cells_share: 0.00033379, recorded as 0.00029207 (within 5.84e-06)
   SIGNOFF FAIL rdx_group_b (not signed off): 27 passed; failed: slack, goals, record

With the rows removed, the second run wrote its figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 78 s
   PASS  slack        36 of 36 items passed, 297 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rdx_group_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's checks of the partition passed: ``check-group-b`` (moved cells,
clock cells added, moved and removed, hold buffers, the B SDC values),
``scan-shift-group-b`` (4 chains, 4,585 flops), the layout metrics (hold
buffers 8.27%, clock slew 55.9 ps at SS against 85 ps) and the partition's
clock report (insertion 272.9 ps and skew 45.3 ps at SS).

The table compares the two rounds as sign-off and the stepping checks read
them.

===============================  ===========  ===========  ========
Figure                           g23          g24          Limit
===============================  ===========  ===========  ========
hold slack at FF                 -6.8 ps      +8.9 ps      0
hold slack at TT                 -2.8 ps      +13.4 ps     0
hold slack at SS                 +1.2 ps      +19.0 ps     0
setup slack at SS                +20.2 ps     +22.5 ps     0
existing cells moved             0.03%        0.03%        3%
hold buffers, cell area          7.26%        8.27%        10%
clock buffers resized            0            0
clock nets over 100 ps at SS     0            0
ECO delay cells                  55           755
cells added, nets rerouted       96, 207      794, 1,598
power at TT (est.)               39.3 mW      39.4 mW
===============================  ===========  ===========  ========

Not run or not checked
----------------------

- DRT-1231 did not occur, so the recovery ran only on planted faults in a
  scratch copy. A DRT-1231 planted ahead of the first route led to the
  wires of four nets being destroyed, ``pin_access`` and a second route,
  which was stopped when it passed 10 GB, at 20% of its first iteration.
  A DRT-1231 on every call ended the stage after its last retry
  (``ECO_ROUTE_RETRIES=1``), and another error passed through at once. A
  retry after a real stop in the middle of a route has not been run.
- The route needs more than 10 GB on this partition. Set to 4 threads for
  a test, it also passed 10 GB, at 30% of its first iteration, so its
  memory does not follow the thread count.
- The ECO session times the hold cells at SS and FF only. Hold at TT was
  read only at sign-off.
- The top's B was not built, so ``check-top-b``, ``scan-shift-top-b``,
  ``flat-timing-b``, ``clock-report-b`` and ``ir-sum-b`` were not run.
- The run used ``flow/lib/stage_eco.tcl`` as of commit faf62a6 with this
  round's changes, of which only the comment above the second hold check
  was corrected afterwards. The changes were then merged onto commit
  7114c84, whose stage sizes the delay cells to the shortfall and routes
  once more on nets with markers. Run up to its route with the router
  replaced by planted faults, the merged stage inserted the same 743, 11
  and 1 delay cells and rerouted the same 1,598 nets. Its route, views and
  sign-off were not run, and the next ``make`` reruns the B ECO stage.

Rebuilt in the project's build folder
-------------------------------------

``make views-group-b`` and ``make signoff-group-b SIGNOFF_FLAGS=--record``
were run again in the project's main build folder at commit 59f50c0, whose
ECO stage also sizes its hold cells and retries marked nets. The ECO
database and the final netlist came out byte-identical to this run's (every
shortfall was within the HB1xp67's delay), and sign-off read the same
figures: ``SIGNOFF PASS rdx_group_b: 29 passed``. ``check-group-b`` and
``scan-shift-group-b`` passed again, with the hold buffers at 8.27% (2,663
of the flow's and 755 of the ECO's, 312.3 of 3,778.3 um2).
