t12: the top's ECO round with the clock balanced on the extraction
==================================================================

The ECO round was run on the routed top of run t11 (``6_route.odb``, kept by
content hash) in the project's main build folder, at commits 7114c84 to
59f50c0:

.. code-block:: text

   make eco-top THREADS=8 THREADS_TOP=10
   make views-top THREADS=8 THREADS_TOP=10

Clock balance on the extraction
-------------------------------

A session of the t11 database with its extraction and one with placement
parasitics gave the leaves' arrivals at SS side by side. Every leaf came out
29.5 ps earlier on the extraction on average, with a standard deviation of
16.7 ps between leaves (from 70.0 ps earlier to 15.7 ps later), and the
partition branch pins about 40 ps earlier. A session with global-route
parasitics was no closer (mean 47.6 ps, deviation 14.4 ps). A tree balanced
before routing therefore cannot keep a 50 ps window, and the ECO round now
balances it again on the extraction before it repairs hold
(``flow/agate_rdx/eco_clock_balance.tcl``; the specification, section 8.4).

.. code-block:: text

   balance: before, 796 leaves from 435.6 to 534.1 ps
   balance: target 472.5 ps, window 15.0 ps either side
   balance: tree net clknet_1_1__leaf_u_col_asm\/_09726_, BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, 11 of 11 loads split off, load slew 226.9 to 18.1 ps
   balance: tree net clknet_1_0_0_clk, BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, 8 of 8 loads split off, load slew 177.1 to 15.0 ps
   balance: 1050 tree cells behind repeaters left as they are
   balance: pass 0, 160 resized, 184 delay buffers, 796 leaves from 419.5 to 495.4 ps
   balance: u_group0/clk at 231.5 ps, registers behind it at about 481.5 ps
   balance: 4 tree drivers resized, 12 tree nets split, 160 leaf drivers resized, 185 leaf delay buffers, 4 partition delay buffers

The early end of 419.5 ps after the balance is the leaves behind the 12
repeaters, whose arrivals read early until the wire up to each repeater is
routed.

Three faults were found on the way. The step file set ``before``, the name of
the stage's own snapshot of the nets, which made all 44,857 nets read as
changed; the snapshot now has names of its own. ``remove_buffers`` stopped
with GRT-0703, because it merges the global routes of the two nets, which
came from detailed wires; the hold cells are now taken out in the database.
The emptied nets, destroyed at once, crashed the global router's incremental
update (signal 11 in ``updateDirtyRoutes``); they are now destroyed after
it. A split of the trunk's tap net gave its double-width wires 12 "Rect
Only" markers that the router did not clear in 39 iterations; the trunk is
no longer split, and nets that keep markers are routed once more without
their rule.

Hold cells
----------

The route stage places its hold cells against placement parasitics, whose
leaf arrivals are 17 ps off the extraction's. On the extraction, 2,963 of its
7,907 cells had more hold slack behind them than their own delay and the
15 ps margin, and were taken out. The ECO's own cells are now sized to the
shortfall (HB1xp67 to HB4xp67), because a larger delay cell gives more delay
per area than a chain of HB1xp67.

.. code-block:: text

   hold trim: 2963 delay cells removed, margin 15.0 ps
   eco: 2110 hold delay cells inserted, 0 endpoints below the margin without setup room
   eco: 191 hold delay cells inserted, 1 endpoints below the margin without setup room
   eco: 16 hold delay cells inserted, 1 endpoints below the margin without setup room
   eco: 32 hold delay cells inserted, 2 endpoints below the margin without setup room
   eco: 10383 nets rerouted, -285 cells added
   eco: 2963 empty nets removed
