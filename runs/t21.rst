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
