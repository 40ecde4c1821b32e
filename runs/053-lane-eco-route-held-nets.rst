ECO route with the kept nets held as special wiring (partition)
===============================================================

A fifth way to route an ECO round's touched nets alone. Runs 040, 041 and
043 cleared the kept nets' guides, and run 048 kept every guide and used
the router's own incremental mode; both left violations that sat on kept
nets, which the router could not mend, and ended in DRT-1231. This run
holds every kept net as fixed special wiring instead, so that the router
treats its shapes as obstacles, never routes it and never blames it.

Set-up, in a scratch build folder on run 048's repair of the partition
of record (629 hold buffers, 3,680 touched nets of 24,639), at 3 threads
beside this session's release run. The script stays in the scratch
folder and is not committed:

- each of the 20,950 kept routed nets gets its wire's segments, vias and
  patches copied into special wiring of shape type COREWIRE (295,282
  shapes; with type NONE the router stretches each special segment by
  half its width at both ends), its wire detached, its non-default rule
  (92 nets) and guides taken off, and is marked special;
- the stored pin access points are dropped, the touched nets' wires are
  destroyed, and ``detailed_route`` runs with ``eco_route.tcl``'s
  arguments;
- the special copies are removed, every kept net gets its own wire and
  rule back, and ``global_connect`` runs.

Every touched net already had guides from the repair's incremental global
route. The first run routed to 0 violations and then crashed (signal 11
in ``dbITerm::setAccessPoint``) while the router wrote its access points
back, because the held pins keep the flow's stored ones. Dropping the
stored access points first avoided the crash, which ``pin_access`` alone
reproduced in 3.5 minutes.

.. code-block:: text

   step                 run 1 (no pass limit)   attempt 1 (to pass 5)   attempt 2 (3 kept nets released)
   pin access           3 min 10 s              3 min 17 s              3 min 22 s
   pass 0               7 min 59 s, 5,654       8 min 13 s, 5,654       8 min 06 s, 5,660
   pass 1               8 min 38 s,   960       9 min 07 s,   960       8 min 43 s,   935
   pass 2               4 min 59 s,   594       5 min 29 s,   594       5 min 00 s,   580
   pass 3               2 min 48 s,    36       2 min 57 s,    36       2 min 53 s,    32
   pass 4 and 5         24 s,           8       25 s,           8       29 s,           6
   last pass            3 min 38 s,     0       not run                 not run
   route                28 min 28 s, crashed    26 min 14 s             25 min 12 s
   peak memory          10.4 GB                 10.0 GB                 10.2 GB

Attempt 1's 8 violations sit in three places on M2, each a touched net
against a held one. Attempt 2 released those three kept nets to be routed
again with the touched nets and left 6 violations in new places (4
between two touched nets, 2 touched against held). The final pass that
took run 1 to zero was cut off in both attempts by the pass limit.

Checks on attempt 1's database:

- the held design draws exactly the shapes of the repaired database on M1
  to M7 and V1 to V6 (a layer-by-layer comparison in KLayout, seen to
  report one polygon with one M4 shape deleted);
- all 20,959 kept nets are written unchanged in the DEF before and after
  the route, and so are components, pins and blockages;
- every touched net has wiring, and the database reads as routed;
- timing on the final report's extraction, as the ECO check reads it:
  setup +0.1947 ns at SS (+0.1883 before the repair), hold +0.0098 ns at
  FF (+0.0069 before), no slew or capacitance pin over its limit.

The method works as intended: kept wiring stays exactly as it was, no
DRT-1231 came, and every violation left is on a touched net. But it is no
faster. The router's passes still cover the whole die (pass 0 took about
8 minutes at 3 threads), and the round took 25 to 28 minutes at 3 threads
against 37 minutes at 4 threads for the partition's whole detailed route
in the release run's layout, with about 40% less CPU time. It is not routed clean
within five passes, and only the router's last pass took it to zero, in
the run that crashed. Not done: a clean run with the access points
dropped and no pass limit, the method on the top, and a geometric open
check. The ECO stage keeps routing every net.

A standalone ``drt::check_drc`` on attempt 1's database reached 28.7 GB
of memory. It ran beside the release run's top detailed route (27 GB),
and the kernel killed that route for want of memory (run 052).
