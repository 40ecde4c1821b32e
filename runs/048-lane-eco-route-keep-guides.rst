ECO route with every guide kept (partition)
===========================================

A fourth way to route an ECO round's touched nets alone, on a principle
the earlier ones did not use. ``flow/common/eco_route.tcl`` clears the
guides of the kept nets, so that the router leaves their wires alone, and
a kept net on a violation then cannot be routed again (runs 040, 041 and
043). The router has an incremental mode of its own: a net that comes in
with a routed wire is skipped in the first three passes, and from the
fourth pass on any net on a violation may be ripped up and routed again
from its guides. This run kept the guides of every net and destroyed only
the touched nets' wires, to see whether that mode routes an ECO round
clean and fast.

Set-up, in a scratch copy of the partition of record (run 029) in the
build folder, at 3 threads beside the release run's top route; none of
it is committed:

- repair: a copy of ``flow/common/eco.tcl`` with the hold class forced on
  (the partition passes hold, +0.0069 ns) and ``ECO_HOLD_MARGIN = 20``:
  629 hold buffers at 637 endpoints, 3,680 nets touched (1,274 on the new
  cells' pins, 2,406 over them), 51 s;
- route: a scratch script that destroys the touched nets' wires, keeps
  the wires and guides of the other 20,959 nets, sets aside the
  non-default rule of the 92 kept nets that have one, as
  ``eco_route.tcl`` does, and runs ``detailed_route`` to pass 64.

.. code-block:: text

   pin access                       3 min 51 s
   track assignment                 9 s
   pass 0: 4,778 violations         11 min 44 s
   pass 1:   307 violations         12 min 50 s
   pass 2: [ERROR DRT-1231] Pin u_lat_hist.g_bin\[29\].value\[27\]_reg/SE does not have access point
           (246 violations at 70% of the pass)
   route: 1,955 s, peak 10.5 GB; not routed clean

The router's own incremental mode got further than the routes with the
kept nets' guides cleared (307 violations after the second pass), but it
stopped with DRT-1231 on an untouched scan flop's SE pin, the same error
that ``eco_route.sh`` retries by routing that pin's net again. Its passes
still cover the whole die, about 12 minutes each at 3 threads here, so
even a clean finish would not have been much faster than the route of
every net (37 min at 4 threads for this partition in the release run's
layout). The round's size is larger than a typical one (15% of the nets).

Not done: the retry of the net named by DRT-1231, a smaller round, and
the same mode on the top. The ECO stage keeps routing every net.
