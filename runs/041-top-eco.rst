ECO round on run 039
====================

The top of run 039 (the raw-trace step in the flow) was given one ECO
round with the ECO scripts of the commit that records this run, at 12
threads: ``scripts/eco_rounds.sh tcr_top 2 NUM_CORES=12``, the command of
the step ``top_eco`` of ``make signoff``.

Repair (4 min)
--------------

The round first times the routed design on the final report's extraction,
with the flow's hold guards taken off, and repairs only the classes that
fail.

.. code-block:: text

   eco: worst setup 0.0226 ns, worst hold -0.0034 ns, 4 slew pins, 0 capacitance pins
   eco: the round repairs electrical, hold
   [INFO RSZ-0034] Found 14 slew violations.
   [INFO RSZ-0038] Inserted 14 buffers in 14 nets.
   [INFO RSZ-0046] Found 1956 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 219 hold buffers.
   eco: 0 repeaters on long wires
   eco: 1951 cells new, 0 resized, 0 moved; 3862 nets on their pins and 7380 more over them, 11242 nets touched

The four slew pins were placement buffers in the south strip
(``place14543/A`` at 0.343 ns, three at 0.326 to 0.327 ns). Hold repair
to the round's 15 ps margin put 1,937 BUFx2 cells at 219 places.

Route
-----

The first attempt routed the 11,242 touched nets with every other wire
kept. It had 12,510 violations at 30% of its first pass after 3 min 30 s
and was stopped, since a route of every net converges in about 8 passes
(run 037). ``flow/common/eco_route.sh`` then routed every net at once when
a round touched more than 1,000 nets (after run 043, in every round), and
that route was run by hand on the same repaired database:

.. code-block:: text

   passes: 25,852, 3,949, 2,703, 94, 15, 12, 12 and 0 violations
   [INFO DRT-0267] cpu time = 11:45:28, elapsed time = 01:10:02, memory = 22230.25 (MB), peak = 25868.04 (MB)
   route of every net: 4,379 s, peak 26.5 GB; final report and GDS: 474 s

The round took 1 h 25 min from repair to GDS at 12 threads (about 1 h 31
min with the stopped attempt).

Check after the round
---------------------

The last pass of ``scripts/eco_rounds.sh`` only checks
(``ECO_CHECK_ONLY=1``). Run on the database after the round, it fails:

.. code-block:: text

   eco: worst setup 0.0120 ns, worst hold 0.0079 ns, 1 slew pins, 0 capacitance pins
   place14672/A                          320.00  353.24  -33.24 (VIOLATED)
   Error: eco.tcl, 24 eco: electrical still fail, and ECO_CHECK_ONLY allows no round

``place14672`` stands at x = 805 um in the south strip, at the end of a
120 um leg from ``place14673`` (a BUFx3 in LVT at x = 684 um). It passed
before the round, which routed every net again. Timed on the same
extraction with the driver swapped: BUFx3 in SLVT gives 0.340 ns, BUFx4f
in SLVT 0.322 ns, BUFx6f in SLVT 0.305 ns and BUFx12f in SLVT 0.288 ns.
Any of the last two needs a wider cell, so the nets on it are routed
again.

The same check on the partition of record (run 029) finds nothing, and
the partition keeps its final database:

.. code-block:: text

   eco: worst setup 0.1883 ns, worst hold 0.0069 ns, 0 slew pins, 0 capacitance pins
   eco: nothing to repair, no round
