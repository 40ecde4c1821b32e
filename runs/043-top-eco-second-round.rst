Second ECO round on run 041's database, touched nets alone
==========================================================

The check after run 041's round found one slew pin (``place14672/A``,
0.353 ns). A second round ran on a copy of that database in the build
folder, with the scripts of commit 3095d74, at 6 and then 4 threads, while
run 042's sign-off read the original.

.. code-block:: text

   eco: worst setup 0.0120 ns, worst hold 0.0079 ns, 1 slew pins, 0 capacitance pins
   eco: the round repairs electrical
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
   eco: 0 repeaters on long wires
   eco: 5 cells new, 0 resized, 0 moved; 10 nets on their pins and 72 more over them, 82 nets touched

Repair with the 10% slew margin buffered five nets, the failing one among
them, so the repeater step found nothing left to split. With 82 nets
touched, under the 1,000 that ``ECO_ROUTE_MAX_NETS`` then allowed by
default, the route tried the touched nets alone, with 59,077 wires kept:

- At 6 threads: 59 violations at 10% and 63 at 20% of the first pass; it
  was stopped at 04:29 to keep memory for the sign-off run.
- Again at 4 threads, as a probe of one attempt: 203 violations at 30%,
  822 at 90% and 1,399 at the end of the first pass (04:35 to 05:10).

A route of every net converges (run 041), but costs 1 h 25 min a round
with its final report, so no second round was finished in this session,
and the sign-off of record (run 042) is on run 041's database.

The violations of the first pass were not read by type, because the
router writes its report only at the end of its last pass. What the
counts show is that routing a few nets among 59,000 kept wires gives
more violations, not fewer, than the nets themselves explain. The nets
over the new cells are routed from guides that global route drew before
run 041's round, among wires routed since.

Decided: the ECO stage routes every net again in each round by default
(``ECO_ROUTE_MAX_NETS`` is 0); the touched-net route stays for trials.

Cause of the south-strip slew pins
----------------------------------

The five slew pins that the top has shown after its final stage and its
round (``place14543/A``, ``place14750/A``, ``place14834/A``,
``place14725/A`` in run 039, ``place14672/A`` in run 042) are all inputs
of placement buffers in the south strip, at the end of legs of about 120
um between buffers. Their wires, read from run 039's routed database
(``5_route.odb``), before any ECO round:

.. code-block:: text

   net14672: {M3 10.4} {M2 120.4}
   net14543: {M3 12.0} {M2 125.0}
   net14750: {M2 117.9} {M3 12.1}
   net14834: {M2 117.7} {M3 10.7}
   net14725: {M2 120.9} {M3 8.5}
   net14671: {M3 6.1} {M4 115.0} {M2 0.3}

and the global route's guides of ``net14672`` already hold one M2 guide of
119.7 um, where the next leg (``net14671``) got M4. Global route puts some
of these legs on M2, the most resistive layer, and the detailed route
follows it; the legs then end between 0.31 and 0.35 ns against 0.32 ns,
so whether a given leg misses depends on its neighbours' coupling after
each route. ``net14672`` was on M2 in run 039 too, and missed only after
the round. The cause lies in global route's layer assignment for long
nets in the strip, not in the ECO round. Not fixed in this work: the
candidates are a smaller M2 capacity over the south strip at global route,
so that long legs there go to M4 and M6, or shorter legs between the
strip's buffers.
