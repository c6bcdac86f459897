t22: the A top routed at the register-port RTL
===============================================

Run t22 continues run t21 in the same build folder, at ``THREADS=8`` and
``THREADS_TOP=13``, on the RTL of commit 9cd45ed. Synthesis, floorplan,
grid and placement were kept from t21 (their inputs are unchanged); every
stage from the tree on was built again. Figures are from this run unless
another is named.

Detailed route: the trunk rule at the narrow clock pins
--------------------------------------------------------

Runs t20 and t21 kept 21 to 28 "Rect Only" markers on M4 and M5 where
clock wires meet the top's ``clk`` port (M4, 0.024 um high), the
partitions' ``clk`` pins (M5, 0.024 um wide) and the trunk tap net. The
trunk's ten nets were routed alone in scratch sessions on t21's
global-route database, every other signal net removed:

=========================================  ==============================
Trunk rule                                 Markers after the detailed route
=========================================  ==============================
double width and spacing, M4 to M7          3, all Rect Only on M4 at the
                                            ``clk`` port
no rule                                     0
double spacing M4 to M7, double width       0
M6 and M7 only
=========================================  ==============================

With M4 and M5 doubled, the router joined the 0.024 um ``clk`` port with a
0.048 um wide M4 wire (``NEW M4 ( 60 4908 0 ) ( 108 * 24 )`` in the DEF of
the scratch route), whose union with the pin is not a rectangle. M4 and M5
widths of 0.048 um are not on the layers' width tables either, and the M4
trunk runs jogged down to M2 and M3 at each M5 strap pair's via stack. The
rule is now double width on M6 and M7 only, with double spacing on M4 to M7
(``flow/agate_rdx/clock.tcl``, commit b76b09a).

Global route
------------

The tree stages ran again with the new rule. The global-route stage's
``repair_timing`` then stopped with ``[ERROR EST-0104] inconsistent
parasitics state`` on global-route parasitics, twice, the second time
straight after a new global route and estimate; t21 had reached it with no
endpoint to repair. It now repairs setup on placement parasitics, as the
stage's slew repair already did (commit 18b99f3). Figures at SS on the
global routes: setup +16.8 ps, no overflow, 577,988 um, 36,445 cells.

Route stage
-----------

Hold at FF on placement parasitics, to the SDC's uncertainty alone, gave
the same figures as in t21 (3,534 endpoints, 2,875 cells inserted, 3,444
hold cells, 5.35% of the cell area; hold -7.9 ps on the global routes).
The detailed route then ended clean in its sixth iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16695.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 2732.     (iteration 1)
   [INFO DRT-0199]   Number of violations = 93.       (iteration 3)
   [INFO DRT-0199]   Number of violations = 23.       (iterations 4 and 5)
   [INFO DRT-0199]   Number of violations = 0.        (iteration 6)

The route stage took 3,327 s, the detailed route about 45 minutes of it.

First routed stage
------------------

Its first FF session saved ``6_post1.odb`` and then stopped with
``STA-0107`` (SS is not the name of a scene): the stage's closing
extraction was read for SS and FF whatever corners the session had. It now
reads the session's own corners (commit d77281f). The B partition's ECO,
whose stage file that is, came out byte for byte equal to t21's, so its
final database and views were kept. The same stage skipped the top's hold
cell count without a word, because ``$block`` names the database block by
then; it reads the level from ``BLOCK`` now (commit d6063b5).

On the route's extraction the tree's 841 leaves lay from 447.8 to 618.8 ps
at SS. The late end was the register port: its clock gate sits behind a
chain of seven ``u_regs/delaybuf_N_clk`` cells (about 19.6 ps each) that
the tree builder put in and that the tree stage did not take out, since it
matches ``delaybuf_*`` at the top level only (17 of the builder's 47 delay
cells stayed, in ``u_merge``, ``u_col_asm`` and ``u_regs``). Resizing leaf
drivers cannot reach 140 ps. The stage's balance step now takes cells out
of such a chain from its head until the middle of the leaves behind it is
nearest the target (commit c0da113):

.. code-block:: text

   balance: target 474.8 ps, window 15.0 ps either side
   balance: chain from u_merge/delaybuf_0_clk, 6 cells, leaves behind it 498.9 to 507.1 ps, 1 taken out
   balance: chain from u_merge/delaybuf_14_clk, 1 cells, leaves behind it 461.0 to 497.9 ps, 0 taken out
   balance: chain from u_regs/delaybuf_16_clk, 7 cells, leaves behind it 568.8 to 618.8 ps, 6 taken out
   balance: after the chains, 7 cells taken out, 841 leaves from 447.8 to 548.5 ps
   balance: after, 841 leaves from 452.4 to 548.8 ps

The tree stage's match is left as it is in this run, because mending it
rebuilds every stage from the tree on.

Routed stages
-------------

Figures of each stage's own extraction, at SS for setup and at FF for hold
(the stage's FF session), with the hold cells that the stage leaves:

==========  ================  ==============  ===========  ==========================
Stage       Setup SS (ps)     Hold FF (ps)    Hold cells   Share of cell area
==========  ================  ==============  ===========  ==========================
route       -61.6             -9.6            3,444        5.35%
post1       +21.5             -20.3           7,191        6.95%
post2       +17.6             +8.1            9,192        8.64%
post3       +11.4 (sign-off)  +3.5            9,048        8.46%
post4       +19.0             +12.0 (SS)      9,187        8.64%
post5       +18.9             +12.0 (SS)      9,187        8.64%
post6       +18.9             +12.0 (SS)      9,187        8.64%
==========  ================  ==============  ===========  ==========================

The route's -61.6 ps was one path, ``m_col_tready`` into a column-assembler
clock gate's enable through a hold cell (HB4xp67) that the route stage had
put on the input; the first stage's SS session repaired it. The first
stage's FF session took 838 hold cells out and put 4,585 in, the second 400
out and 2,401 in, the third 195 out and 51 in. ``make flat-hold-post2``
read flat hold at FF on the second stage +4 ps (no net unannotated).

Stage times: post1 157 s at SS and about 40 minutes at FF with its
detailed route, post2 68 s and 1,052 s, post3 77 s and 2,443 s.

First sign-off of the layout
----------------------------

``make signoff-top SIGNOFF_FLAGS=--record`` on the final database of the
third stage (07:14 to about 08:25 UTC, beside other runs):

.. code-block:: text

   FAIL  crossings    2 of 3 items passed
           fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_group3.scan_in[3] (clk).
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 7 pins over; worst wire13421/A 0.1539 ns (at most 0.15), wire13393/A 0.1537 ns (at most 0.15)
   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.087552 ns (at least 0), s_axil_wdata[22] to u_regs/write_data_q[22]$_DFFE_PP_/D; 65 of 20842 endpoints miss, by 4.107 ns in all
           fail hold/shift/TT: -0.067565 ns ...; 65 of 20842 endpoints miss
           fail hold/shift/FF: -0.058199 ns ...; 65 of 20842 endpoints miss
   SIGNOFF FAIL agate_rdx (not signed off): 26 passed; failed: crossings, slack, electrical

``equiv`` (the final netlist against the RTL of 9cd45ed), ``rtl``,
``gatesim``, ``lvs``, ``drc``, ``bench``, ``coverage`` and ``mutants``
passed in it. Each fail has its mend:

- ``crossings``: ``func.sdc`` makes setup from ``scan_in`` false
  (specification, section 8.6), so sign-off takes the input as
  asynchronous in func. The path has no function there (scan_en and
  test_mode held at 0, ``make scan-proof``), and both levels' sign-off
  configurations now list it as a static crossing in func.
- ``slack``: the shift-mode hold misses are the register port's inputs
  into the ``clk_reg`` registers, timed against the mean arrival of
  ``clk``. The routed stages repair func at FF alone, and a shift session
  of the flow had them untimed, because OpenSTA passes no clock edge
  through a gate held open by case analysis. The fourth routed stage
  (``make post4-top``, commit d74cb32) measures with scan_en and test_mode
  free: 66 endpoints below zero (-83.0 ps at SS, -71.8 TT, -61.6 FF on
  ``u_regs/write_data_q[22]``), 139 delay cells put in front of them.
- ``electrical``: the same stage's repair_design at SS on the extraction
  found the 7 slew violations and mended them with one buffer and resized
  drivers.

The fourth stage's first launch ran beside its own stale copy (the make
had been started again without stopping the first); the stale session was
killed by the kernel for memory, and only the second one's result was kept
(its stamp and its log's last part).

Second sign-off: the fourth stage
---------------------------------

``make signoff-top SIGNOFF_FLAGS=--record`` on the final database of the
fourth stage (08:53 to 09:30 UTC) read every check but one as passed,
``slack`` among them (setup +13.8 ps at SS on ``m_col_tready`` into a
column-assembler clock gate, hold +2.7 ps at FF, shift hold met):

.. code-block:: text

   FAIL  electrical
           fail slew/func/SS: 7 pins over; worst wire13393/A 0.2248 ns (at most 0.15), wire27299/Y 0.1805 ns (at most 0.15)
           fail slew/func/TT: 1 pins over; worst wire13393/A 0.1785 ns (at most 0.15)
           fail slew/func/FF: 1 pins over; worst wire13393/A 0.158 ns (at most 0.15)

The seven pins, read again in a session of the final database on
sign-off's SS extraction (the same figures to 0.01 ps):

================  ==========  ==============================================
Pin               Slew (ps)   Net
================  ==========  ==============================================
wire13393/A       224.79      114 um from ``wire27299`` (BUFx2), which the
                              fourth stage's repair_design had put beside
                              the BUFx12f that drove the wire before
wire27299/Y       180.51      the same net, at its driver
scan_out[5]       153.47      BUFx3 output buffer 57 um from its pin, 10 fF
scan_out[6]       153.34      the same
scan_out[7]       152.99      the same
scan_out[4]       151.55      BUFx2, 49 um
scan_out[3]       151.17      BUFx3, 57 um
================  ==========  ==============================================

The 114 um net carries ``scan_in[16]`` to ``u_router/in_data_q[17]``'s scan
input: no setup path in func (the setup exception on ``scan_in``) and 220
ps of hold at SS. The ``scan_out`` nets end at output ports whose setup is
false in func as well. The fourth stage's repair_design had timed the net
that it changed from the platform's wire estimate, which reads a long wire
lighter than extraction does, and the port nets from an extraction on
which no repair sized them.

Fifth routed stage
------------------

``make post5-top`` (commit 98de158, ``flow/agate_rdx/post_slew.tcl``)
reads the violators on the fourth stage's extraction at SS and mends each
net:

.. code-block:: text

   post_slew: 7 pins over the slew limit at SS on the extraction
   post_slew: net net27287, wire13393/A 224.79 ps, wire27299/Y 180.51 ps, driver wire27299 BUFx2_ASAP7_75t_L, 113.7 um to its farthest load: post_slew_127300 BUFx12f_ASAP7_75t_L asked at (69.8, 98.8); wire27299 BUFx2_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
   post_slew: net scan_out[3], scan_out[3] 151.17 ps, driver output13357 BUFx3_ASAP7_75t_R, 56.5 um to its farthest load: output13357 BUFx3_ASAP7_75t_R to BUFx6f_ASAP7_75t_R
   ...
   eco: 13 nets rerouted, 1 cells added
   eco: 0 DRC markers after the detailed route, on 0 nets

The repeater's point lay on ``u_group0``; legalization put it at (69.8,
116.6) in the channel above it. The stage's repair_design changed nothing
more. Its own extraction reads no pin over the limit, setup +18.9 ps at SS
and hold +12.0 ps at SS. The stage took 684 s, the final stage 73 s and the
three views 34 to 39 s each.

Clock skew of the fifth stage
-----------------------------

The project's checks on the fifth stage's sign-off files (run in the same
session, stopped when the layout changed) read flat timing met (setup +22
ps at SS, hold +12 ps at SS and +3 ps at FF, shift met), hold cells 8.64%
and SLVT 7.31%, but ``make clock-report`` failed:

.. code-block:: text

   clock_insertion_clk_SS_ps              568.0     600.0 PASS
   clock_skew_clk_SS_ps                   111.0     100.0 FAIL
   clock_skew_clk_TT_ps                    88.9     100.0 PASS

The earliest sinks were ``u_merge``'s head registers (457.0 ps), the latest
17 ``u_col_asm/write_data`` registers (568.0 ps), placed in the channel
between ``u_group0`` and ``u_group2`` and fed through four BUFx12f
repeaters (``clk_tree_53`` to ``56``, about 27 ps each) that the tree stage
had put along it. The next latest sink lay at 549.8 ps (``u_regs``). Hold
from those registers at FF was 18.0 ps at the least (into
``u_col_asm/slice_mem[0][383]``'s scan input).

Sixth routed stage
------------------

``make post6-top`` (commit 9f99e8b, ``flow/agate_rdx/post_skew.tcl``)
takes repeaters out in front of the sinks that lie more than 95 ps after
the earliest at SS on the fifth stage's extraction:

.. code-block:: text

   post_skew: 9198 sinks of clk at the top, 457.0 to 568.0 ps at SS, limit 552.0 ps
   post_skew: clk_tree_5314626 (BUFx12f_ASAP7_75t_L) out, 22.5 ps of its own, net left 52.5 um, 30 sinks behind it from 547.1 to 568.0 ps
   post_skew: clk_tree_5814631 (BUFx12f_ASAP7_75t_L) out, 26.4 ps of its own, net left 63.4 um, 33 sinks behind it from 530.4 to 553.6 ps
   eco: 4 nets rerouted, -2 cells added
   eco: 0 DRC markers after the detailed route, on 0 nets

The stage took 666 s, the final stage 78 s and the views 42 to 45 s each.
Its extraction reads setup +18.9 ps and hold +12.0 ps at SS. The B top's
first round, started on the fifth stage, was stopped for the sixth, and
with it the sign-off run on the fifth stage's layout, which ran in the same
process group (``bench`` had passed in it, 15 of 15); B was started again
on the sixth stage.

Sign-off of the sixth stage
---------------------------

``make signoff-top SIGNOFF_FLAGS=--record`` on the sixth stage's final
database (19:33 to about 20:10 UTC, beside B's first round and the project
checks):

.. code-block:: text

   PASS  electrical   13 of 13 items passed (worst wire13421/A 0.147 ns, at most 0.15)
   PASS  slack        36 of 36 items passed (setup 0.011576 ns, m_col_tready to u_col_asm/_17190_/ENA)
   PASS  drc          3 of 3 items passed, 2128 s
   SIGNOFF PASS agate_rdx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Hold +12.1 ps at SS, +8.3 TT, +2.7 FF; power 193.6 mW and IR drop 1.75%
(estimates on the abstract SRAM models); 45,804 cells, 6,842.5 um2. Its
figures are the agate_rdx rows of ``runs/signoff.csv``.

Project checks run on it: ``make flat-timing`` met (func setup +23 ps at
SS, hold +12 ps SS and +3 ps FF; shift met), ``make pdn-vias`` 0 of 3,666
rails short, ``make clock-report`` failed at SS:

.. code-block:: text

   clock_insertion_clk_SS_ps              557.3     600.0 PASS
   clock_skew_clk_SS_ps                   100.3     100.0 FAIL
   clock_skew_clk_TT_ps                    82.4     100.0 PASS
   clock_skew_clk_FF_ps                    72.3     100.0 PASS

The late ``write_data`` registers came down from 568.0 to 557.3 ps, 10.7
ps where the stage estimated 22.5 from the repeater's own delay, because
the wire that the removal merges is longer. ``make layout-metrics`` passed (top: hold
cells 8.64%, SLVT 7.31%; partition 7.19% and 18.10%) and ``make
scan-proof`` passed. The scan-shift checks, ``ir-sum``, ``ir-map`` and
``xcheck`` were not run on this layout, and the B top's rounds were still
running when the run was recorded.

What is open
------------

- clk skew 100.3 ps at SS against 100 ps (pending row
  ``agate_rdx_clock_skew``); a mend must take the estimate of the merged
  wire into the sixth stage, or take the third repeater out.
- The B top on the sixth stage, its sign-off and flat timing.
- The tree stage's ``delaybuf_N`` match (section "First routed stage").
