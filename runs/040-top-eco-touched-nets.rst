ECO round on run 037 that routes only the touched nets
======================================================

The last miss of run 038 is one slew pin, ``wire15725/A`` at 0.363 ns
against 0.32 ns. This run tried a round that repairs only the classes
that fail on the final extraction, then routes only the nets that the
repair touched, with every other wire kept.
It ran on a copy of run 037's routed database (run 033 after one full
ECO round), with ``flow/common/eco.tcl`` and ``flow/common/eco_route.tcl``
as in the commit that records this run, at 4 and then 8 threads.

Repair
------

.. code-block:: text

   eco: worst setup 0.0027 ns, worst hold 0.0126 ns, 1 slew pins, 0 capacitance pins
   eco: the round repairs electrical
   eco: eco_repeater_1 on net15725 at (139.51, 80.54) um, the middle of 131.2 um of M3, before wire15725/A
   eco: 1 repeaters on long wires

The round's own timing on the final extraction agrees with sign-off's
(run 038: setup +0.003 ns, hold +0.013 ns, the same slew pin). Only the
electrical class fails, so setup and hold repair did not run. The slew pin
sits on a net from ``wire15726`` in the south strip, at (111.3, 8.6) um, up
131 um of M3 in channel 0-1 to ``wire15725`` in the band. ``repair_design``
leaves it, since it buffers on the platform's wire estimate. The new step
puts a BUFx8 at the middle of the net's longest segment.

Route
-----

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Result
   * - 1 (4 threads)
     - 2 (the net split by the repeater), 59,640 kept, the 220 clock nets'
       non-default rule set aside
     - pin access 6 min; the first pass swept the whole die in 26 min at
       18 to 21 GB and ended with 3 violations, found where the repeater
       stands; the second pass swept the die again with the 3 left;
       stopped after 45 min, because memory had reached 44 of 47 GB
       beside run 039's detailed route
   * - 2 (8 threads)
     - 5: the 2 above and 3 whose M1 to M3 wires run over the repeater
       (``net15719``, ``net15732``, ``net15753``, found by a scan of 1.2
       million wire shapes in 7 s)
     - 15 violations at 10% to 30% of the first pass; stopped after 9
       minutes to give the memory to the round on run 039 (run 041)

Neither attempt routed clean, so this run gives no database and no
sign-off figures. What it showed:

- Kept wires stay where they were, and the clock nets kept with their rule
  set aside gave no violation in the first pass.
- The router's passes sweep the whole die even for two nets: about 26 min
  a pass at 4 threads and 18 to 21 GB, so a round of this kind costs about
  as much memory as a full route and, at 12 threads, about 10 min a pass.
- A new cell under kept wires needs those wires routed again; the 3
  violations of attempt 1 were not cleared by the router's later passes,
  since a kept net has no guides.

The first attempt's 3 violations and the second's 15 were not read from
the router's report, since both attempts were stopped before the router
wrote it.
