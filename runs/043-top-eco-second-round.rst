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
