t21: register-port mends, the A top's route stage without the hold margin
=========================================================================

Run t21 builds the RTL of commit 9cd45ed (the register port's read waits
for the command settle count, ``ERRWORD`` shows its index only with
``VALID``, ``rdx_sync`` removed) from an empty build folder in the project
checkout, at ``THREADS=8`` and ``THREADS_TOP=13``, on a machine about as
fast as run t19's (partition placement 75 s against 68 s in t19). The
partition's RTL is unchanged. Figures are from this run unless another is
named.

Partition
---------

``rdx_group`` was rebuilt from its committed stages (31 minutes from synthesis
to its three views) and signed off with ``--record``: SIGNOFF PASS, 28
passed, ``record`` not applicable under ``--record``. Its row in
``runs/signoff.csv`` came out equal to release 1.2's (setup +19.511 ps, hold
+6.984 ps, 3,730.7 um2, 39.313 mW).

A top through global route
--------------------------

Synthesis gave 28,749 cells (28,783 in t19), 9,198 flops. The new RTL moved
placement, so the tree stage came out differently from t20's:

.. code-block:: text

   cts: 87 leaf group buffers, 20 leaf drivers moved
   cts: 9 tree drivers sized, 97 tree buffers, 0 leaf drivers sized
   cts: window 506.4 to 556.4 ps, 8931 sinks on 841 leaves
   cts: 1532 delay buffers in front of early leaves
   cts: registers 521.1 ps, partition pins 291.5 ps, pins early by -5.4 ps
   cts: 0 leaf drivers sized after the trim, 0 leaves still over 45.0 ps

The global-route stage gave 53 port tie cells, took 57 nets round a
partition through the spine with 223 buffers, and sized 339 of the 450
drivers over 100 ps on the global routes. Its figures at SS on the global
routes are setup -1.9 ps (TNS -1.9 ps), 36,445 cells, 6,215.2 um2, with no
overflow (577,977 um of wire).

Route stage
-----------

Hold at FF on placement parasitics was repaired to the SDC's own
uncertainty, without the 10 ps margin of t20, which had stopped the repair
at its buffer limit with 8,988 hold cells (12.96% of the cell area). The
margin is left to the routed stages, which repair on the extraction.

.. code-block:: text

   [INFO RSZ-0046] Found 3533 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2875 hold buffers.
   hold: 6_grt, 3444 hold cells, 351.5 um2, 5.35% of the standard-cell area

After the repair the FF session read hold -7.9 ps on the global routes,
with 39,889 cells and 6,566.7 um2.

Stage times
-----------

=====================  ===========  ==========  ===========
Stage                  t19 (s)      t20 (s)     t21 (s)
=====================  ===========  ==========  ===========
floorplan, grid        7, 31        22, 66      10, 46
placement              397          1,098       760
tree (three stages)    35, 6, 63    115, 17,    44, 7, 228
                                    372
global route           305          789         428
=====================  ===========  ==========  ===========

Detailed route
--------------

The first route stage kept the trunk's double-width rule and stopped its
first pass after twelve iterations, as the stage now does, with 21 markers
on three nets. Routing those three again without the rule and their wires
left 53 on the others:

.. code-block:: text

   route: 21 DRC markers after 12 iterations, on 3 nets
   route: routing again without the rule and wires of clk, clknet_clk_group_1, clknet_trunk_tap14470
   [INFO DRT-0199]   Number of violations = 156.
   ...
   [INFO DRT-0199]   Number of violations = 53.
   Viol/Layer          M4     M5
   Metal Spacing        5      0
   Rect Only            6     42

That stage was stopped in its retry, and the route stage was run again with
the rule taken off all 223 nets that carried it before the detailed route
(commit 34cb12a). The hold repair gave the same 3,444 cells. The detailed
route fell from 17,032 markers after iteration 0 to 25 after iteration 7, in
66 minutes, and the same "Rect Only" markers stayed at default width:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25.
   Viol/Layer          M4     M5
   Metal Spacing        1      0
   Rect Only            6     18

So the rule is not their cause. Every marker sits on a clock net where a
wire or via meets a narrow pin or a stub: the partitions' ``clk`` pins
(M5, 0.024 x 0.084 um on the partition's edge, at 115.1 and 154.8 um on
``clknet_clk_group_1``), the top's ``clk`` port (M4, at the west edge), and
four points of the trunk tap net at y = 134.7 um on M5. The marker boxes,
0.036 to 0.048 um wide, are via enclosures that make the union with the
0.024 um shape non-rectangular. Run t12 saw three such markers on the tap
net clear only in the router's 60th iteration, and run t19's route stage
ended clean with the same partition pins, so the router can find a clean
access there, but not within the iterations that this stage allows.

A reading of the global-route database places them exactly. The two
markers of ``clknet_clk_group_1`` sit on M5 just outside the partition
edges beside the ``clk`` pins of ``u_group2`` (R0 at y = 2.16 um, pin at
x = 169.632 um on its top edge, marker at y = 115.09 to 115.14 um) and
``u_group3`` (MX at y = 154.98 um, marker at y = 154.85 to 154.89 um). The
top's ``clk`` port is an M4 pin of 0.084 x 0.024 um at (0, 4.896) um, and its
marker is a 0.048 um square centred on it. The branch driver ``clk_group_1``
and the delay buffer in front of it stand in adjacent rows at the same x
(169.614 um). The next step is to see which via the router takes at those
pins and whether the pins lie on the top's M4 and M5 tracks.

Neither the twelve-iteration stop with its retry nor the rule's removal
brought the route nearer to clean, so both were taken out of the stage
again. The route stage keeps only the hold repair without margin, and it
runs the router's own iterations as in run t20. The cause at those pins is
the first thing to mend in the next build of this stage.

Checks on the new RTL
---------------------

These ran on the RTL and bench of this run:

====================================================  ==============================
Run                                                    Verdict
====================================================  ==============================
``signoff run --only lock,design,bench`` (top)         PASS, bench 15 of 15 items
``signoff run --only coverage`` (top)                  PASS, 3 of 3 items, 670 s
``signoff run --only mutants`` (top)                   PASS, 28 of 30 caught, none
                                                       left in ``rdx_regs``
``make xcheck`` (four-state reset simulation)          PASS
``make early-top`` (``signoff run --early``)           exceptions 3/3, constrained
                                                       19/19, sdc 22/22 PASS
``rdx_group`` sign-off with ``--record``               SIGNOFF PASS, 28 passed
``rdx_group_b`` sign-off with ``--record``             SIGNOFF PASS, 29 passed
====================================================  ==============================

``test=commands`` failed on the RTL before 9cd45ed with 26 errors, among
them:

.. code-block:: text

   BENCH FAIL 1298.600 ns: commands: START of pass 0: read 1 of 0x008 taken 2.0 ns before the write's response returned 00222201, neither the old value 00222204 nor the new 00333301
   BENCH FAIL 1932.600 ns: commands pass 1: G2_ERRWORD after START: 0x064 reads 0000001f, expected 00000000 under mask ffffffff

A CI run from a fresh clone at 153e0e8 passed every part in 581 s, but its
mutants check, while passing, left one control mutant beside the two that
the top cannot catch: ``u_group3``'s ``filled_wide[2]`` stuck at 1 in the
one-word shift of ``moved_double`` (``rtl/rdx_unpack.sv`` line 241). The
bench's ``stored_errors`` opened group 3's double-error segment with a
42-bit record, which the unpacker takes without a pop in the cycle in which
word 2 arrives, so word 2 passed only through the no-shift cell. The
segment now opens with a 66-bit record, which pops word 0 in that cycle
(commit 06fa749). On a copy of the RTL with that one cell planted,
``test=ecc`` then fails at listing beat 2582. The mutants check at 06fa749
reads:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 314 s
   all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught
   note: survivor 11 (all): rtl/rdx_fill_router.sv:126: ... u_router.last_grant_q
   note: survivor 21 (all): rtl/rdx_unpack.sv:146: 'entry.head != HEAD_END' stuck at 1, ... u_group2.u_unpack.move_column

The partition bench was not examined for the same weakness in its
one-word shift.

The coverage and mutants rows of the table were run before ``test=fill_rate`` was added, and the bench
run with it. ``test=fill_rate`` printed ``FIGURE
single_group_fill_cycles 502`` and failed, as it should, on a copy of the
RTL whose router started with one credit (1,004 cycles). Gate-level
simulation and the top's sign-off were not run, because the top at this
RTL is not laid out.
