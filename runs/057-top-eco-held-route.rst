ECO rounds on the routed top with the kept nets held
====================================================

A sixth attempt at an ECO round that routes only its touched nets, now on
the top. It joins two things that had not been tried together: a small
round, which repairs only what fails (hold to a 5 ps margin instead of
15 ps), and the held route of run 053, in which every kept net becomes
fixed special wiring for the route and gets its own wire back after it.
It also found, and the flow now fixes, a slew class that a small round
leaves behind: a short net with many loads.

Every trial ran in scratch build folders (``build/flow/eco_held_055``,
``eco_held_055b``) at 3 threads, beside the release run of the same day
(run 056), on run 055's routed top: its ``5_route.odb`` from the clean
clone of commit 59d5382, given the flow's fill and final report again in
the scratch folder. The final report there reads as run 055's ECO check
did: setup +36.83 ps, hold -2.69 ps at FF, 79 slew pins (78 on the loads
of the BUFx10 placement buffers ``place13167``, ``place11212`` and
``place11247``). The trials' own scripts stay in the scratch folders; the
flow's scripts that came out of them are named below.

Trial a: a small round, held route
----------------------------------

Repair with ``flow/tcr_top/eco.tcl`` of commit 39499a0 and
``ECO_HOLD_MARGIN = 5``, then run 053's held route:

.. code-block:: text

   repair (194 s, 4.3 GB)   5 slew buffers in 5 nets; 10 hold endpoints under 5 ps, 10 hold buffers
                            15 cells new; 30 nets on their pins and 129 over them: 159 nets touched
   held route               58,159 kept nets held as 1,334,035 special shapes (220 non-default rules set aside)
     pin access             4 min 50 s (3,454 pins)
     pass 0                 8 min 22 s, 928 violations
     pass 1                 9 min 19 s, 125
     passes 2 to 5          2 min 01 s, 69, 10, 9, 9
     stubborn tiles         4 min 59 s, 0
     route                  1,831 s at 3 threads (70 min of CPU time), peak 13.7 GB
   final report             535 s
   check                    setup +41.9 ps, hold +3.7 ps at FF, 13 slew pins

A comparison of the DEF before and after the route (a scratch script):
every component, pin, special net and all 58,163 kept nets are written
identically; all 159 touched nets are routed.

The route was clean, and every kept wire stayed as it was. What was left
were 13 slew pins, all loads of one net: ``repair_design`` had split
``place13167``'s 100 loads (0.367 ns) once, and the BUFx16f
``wire24916`` that then drove 85 of them, over 142 um of M2 to M6 within
about 40 by 10 um, left its far loads at up to 0.325 ns after the route.
That net's wires from the final report's SPEF, read by a scratch script
before the round: 11.7 kOhm of wire in 351 resistors, 3.6 kOhm from the
driver to the farthest loads. A second round on trial a's database
(trial c1) found the violation (RSZ-0034) and inserted nothing, and its
route stopped at once: the held route had cleared the kept nets' guides,
so 49 nets over the second round's cells had none.

Trial b: a larger slew margin
-----------------------------

The same round with ``ECO_SLEW_MARGIN = 25`` as well: 78 slew
violations at the margin, 75 buffers in 77 nets and one resize, 85 cells
new and 1,038 nets touched. The first pass of the held route took
20 min 43 s (5,117 violations), against 8 min 22 s for trial a's 159 nets,
and memory reached 16.8 GB beside run 056's detailed route; the trial was
stopped in its second pass to keep memory for that route. A round grows
with its margin, and so does its route.

What the flow takes from the trials
-----------------------------------

- ``flow/common/eco_route_held.tcl``: the held route, from run 053's and
  trial a's script, which now also gives every kept net its guides back
  after the route (trial c1's stop), then checks the route and writes
  ``6_1_fill.odb`` as the route of every net did.
- ``flow/common/eco_route.sh``: a round that touched at most
  ``ECO_ROUTE_HELD_MAX_NETS`` (2,000) nets is routed held; a larger round,
  or a held route that fails, gets the route of every net
  (``flow/common/eco_route.tcl``, now that alone). The touched-net attempts
  among ordinary kept wires (runs 040, 041, 043, 048) are gone.
- ``flow/common/eco.tcl``: before ``repair_design``, a net over the slew
  limit whose longest segment is within half the repeater's reach and
  that has more than ``ECO_SPLIT_FANOUT`` (24) loads has its loads sorted
  from west to east and cut into groups of at most that many, each behind
  a BUFx8 at the group's centre.
- ``flow/tcr_top/config.mk``: ``ECO_HOLD_MARGIN`` 15 to 5 ps.

Trial d: the flow's scripts, rounds as eco_rounds.sh runs them
---------------------------------------------------------------

The working tree's ``flow/tcr_top/eco.tcl`` (with the common ``eco.tcl``
above and the top's config), then ``eco_route_held.tcl``, the final report,
and the next round's repair step as the check, on a fresh copy of run 055's
final database, at 3 threads beside run 056's detailed route:

.. code-block:: text

   round 1 repair (3 min 40 s)   12 repeaters before groups of loads:
                                   net13166 (place13167's 100 loads): 5 groups of 20
                                   net11246 (place11247's 72 loads):  3 groups of 24
                                   net11211 (place11212's 82 loads):  4 groups of 19 to 21
                                 repair_design: 2 slew violations left, 2 buffers in 2 nets
                                 hold: 10 endpoints under 5 ps, 10 hold buffers
                                 24 cells new; 39 nets on their pins and 215 over them: 254 touched
   round 1 held route            58,073 kept nets held as 1,328,130 special shapes
     pin access                  7 min 24 s (3,454 pins; 22 min of CPU time)
     pass 0                      11 min 25 s, 1,360 violations
     pass 1                      11 min 34 s, 222
     passes 2 to 5               3 min 01 s, 118, 14, 2, 2
     stubborn tiles              2 min 27 s, 0
     route                       2,253 s in all (81 min of CPU time in the router), peak 14.5 GB;
                                 623,486 guides given back to the kept nets
   round 1 final report          575 s
   round 2 repair, as the check  setup +39.3 ps, hold +4.7 ps at FF, 0 slew pins, 0 capacitance pins:
                                 nothing to repair

One round of the flow's scripts left nothing for the check. The round took
about 51 minutes at 3 threads (repair 3 min 40 s, route 37 min 53 s, final
report 9 min 36 s), with its first passes slowed by run 056's detailed
route on the other 12 cores. At the 12 threads of ``make signoff`` the same
round took 24 min 42 s (trial f below).

Trial e: the same after the route scripts were tidied
-----------------------------------------------------

The router's arguments and the final checks and writes of both route
scripts moved into ``flow/common/eco_route_common.tcl``, and
``eco_route.tcl`` kept only the route of every net. Trial d ran again with
those scripts on a fresh copy of run 055's final database:

- the route of every net, with ``detailed_route`` stubbed out by a
  scratch script, loads, destroys all 58,331 signal nets' wires and stops
  at its check with "nets left unrouted", as it must without a route;
- the round equals trial d's: 24 cells, 254 touched nets, the same
  violations pass by pass (1,360 after the first), route clean in 2,277 s
  at 3 threads (peak 14.0 GB, beside run 056's ECO route of every net),
  no antenna violation, 623,486 guides given back; then the final report
  (687 s) and the check: setup +39.3 ps, hold +4.7 ps at FF, 0 slew
  pins, nothing to repair;
- the DEF comparison: every component, pin and special net, and all
  58,077 kept nets, are written identically before and after the route;
  all 254 touched nets are routed.

``signoff`` on trial e's database, restricted to four checks (``signoff
run signoff/tcr_top.toml -j 3 --only electrical,slack,clocks,lvs`` with
``-D top=`` the scratch results and ``-D lane=`` run 055's partition
views; such a run is no sign-off), 08:14 to 09:02 beside run 056:

.. code-block:: text

   PASS  electrical   13 of 13 items   worst slew place12973/A 0.279 ns at SS, _65261_/B 0.268 ns at FF
   PASS  slack        30 of 30 items   setup +0.039334 ns at SS (g_leaf[4].u_queue.head[44] to
                                       g_leaf[5].u_queue.head[9]); hold +0.002833 ns at FF
                                       (scan_in[65] to g_strip[0].u_strip.rst_n_reg/SI), func and shift
   PASS  clocks       16 of 16 items
   PASS  lvs          7 of 7 items
   SIGNOFF PARTIAL tcr_top (not signed off): 4 passed

Sign-off reads the worst hold 1.9 ps under the ECO check's +4.7 ps, on
the input path into ``g_strip[0].u_strip.rst_n_reg/SI`` that gave
release 1.0 its miss; it passes, with less room than the +8.8 ps that run
055's round of every net left at its 15 ps margin.

Not run on trial e's database: DRC and the rest of ``signoff``, and flat
timing.

Trial f: one round at 12 threads, timed
---------------------------------------

The committed scripts as ``make tcr_top-eco`` runs them (``eco.tcl``,
``eco_route.sh``, the final report and GDS), at ``NUM_CORES=12`` with
nothing else running, on a fresh copy of run 055's final database, after
run 056 had ended:

.. code-block:: text

   repair                      159 s    24 cells, 254 touched nets (as in trials d and e)
   held route (eco_route.sh)   742 s    pin access 1 min 20 s; passes 1,360, 222, 118, 14, 2, 2, 0
                                        (the same counts as at 3 threads); router 9 min 43 s,
                                        86 min of CPU time; peak 16.5 GB
   final report and GDS        581 s
   round                     1,482 s    24 min 42 s, against 1 h 25 min for run 055's round of every net
   check                       172 s    setup +39.3 ps, hold +4.7 ps at FF, 0 slew pins: nothing to repair

Decided
-------

The ECO stage routes a round's touched nets with the kept nets held, and
routes every net only for a round of more than 2,000 touched nets or after
a held route that fails. The top's hold margin for a round is 5 ps, and
the split step takes the short, high-fanout nets before ``repair_design``.
The high-fanout class itself still arises in the top's layout (three nets
of 72 to 100 loads from BUFx10 placement buffers in run 055); it is
repaired by the round, not prevented before it.
