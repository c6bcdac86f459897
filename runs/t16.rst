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
