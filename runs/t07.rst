t07: top routed on the routed partition views
==============================================

The route stage of t06 stopped inside ``repair_design``, which legalizes
every change while global route parasitics are in use:

.. code-block:: text

   [ERROR DPL-0036] Detailed placement failed.
   Error: stage_route.tcl, 24 DPL-0036

Legalizing with a reach of 100 um after ``global_route -start_incremental``
did not help, because the failure lies inside ``repair_design``. Running
``repair_design`` on placement parasitics avoided it, but the stage's own
legalization then crashed (signal 11 in ``grt::GlobalRouter::addDirtyNet``),
since the nets of the new buffers were unknown to the incremental route.
The hold repair on global route parasitics, the next step, took about
3.5 minutes a legalization pass and had reached 43,436 cells after
35 minutes, so it was stopped.

``flow/agate_rdx/clock.tcl`` now hangs these steps on both repairs of the
route stage, after its first global route: placement parasitics for the
repair, legalization with a reach of 100 um afterwards, and a second full
global route, so that the stage's incremental route starts from routed
nets. The third global route stopped with an error that tried to open a
file named after a repair warning (ODB-0269), so each of these routes now
names its own congestion report.

With these steps the stage ran through. The repairs gave:

.. code-block:: text

   [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
   [INFO RSZ-0046] Found 1729 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 23 hold buffers.

Because the repairs used placement parasitics, they did not see three
scan inputs that the global route takes around the partitions. Their pins
lie on the south edge under ``u_group0``, far from the pins of ``u_group1``
on the spine, and the worst net keeps one buffer driving 62.7 fF with
about 480 ps of wire delay:

.. code-block:: text

   1   62.7   68.9   57.3 1182.5 v place12311/Y (BUFx3_ASAP7_75t_L)
   1    9.6   70.3  541.7 1724.1 v place12310/Y (BUFx3_ASAP7_75t_L)
                              -417.6   slack (VIOLATED)

The figures of the run follow. The global-route column comes from the
stage's two-corner session.

================  =============  =============
Figure            Global route   Final
================  =============  =============
Setup WNS         -417.6 ps
Setup TNS         -1,363.8 ps
Hold WNS          -25.6 ps
Overflow          0
Cells             44,378
Cell area         6,912.1 um2
================  =============  =============
