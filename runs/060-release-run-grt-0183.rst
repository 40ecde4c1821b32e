Release run of commit ff51009, stopped in the top's global route (partial)
==========================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
ff51009, started at 05:58:13 UTC on 28 December, at the steps file's
pinned thread counts, with nothing heavy beside it. Commit ff51009 is the
first with the repaired AHB-Lite slave (commit 77f5aa2: the slave enters
reset at the first ``hclk`` edge that samples ``hresetn`` low, holds
``ahb_hreadyout`` high in reset, and keeps the core-side synchronisers out
of the ``hclk`` reset), so the top had to be laid out anew; the partition's
RTL did not change. The machine was an AMD EPYC of the usual kind (15
cores, 48 GiB).

Steps
-----

From the clone's ``build/checks/steps.tsv`` and log, as read during the
run (UTC):

.. code-block:: text

   step             result   start     end       wall
   xcheck           pass     05:58:13  05:58:16        3 s
   mutant_proofs    pass     05:58:13  06:17:50   19 min 37 s
   lane_layout      pass     05:58:13  06:29:54   31 min 41 s   (11 threads)
   lane_eco         pass                              75 s         (nothing to repair)
   lane_views       pass                              80 s
   top_layout       FAIL     06:32:28  07:19          about 47 min (global route)
   lane_scan_shift  pass                              1 min 22 s

The partition rebuilt equal to the partition of record: its routed
database (``5_2_route.odb``, SHA-1 a88d6e89c508d18765f6...) and final
database (``6_final.odb``, d1c6f9256dfa9e1ee8f3...) are the record's. The
partition's sign-off step ran after the top's layout had stopped; its
result was not read before the machine was restarted, and the build
folder was lost with the machine. The top's ECO round, sign-off, flat timing, scan shift,
measurements and hand-off views were not run.

The top's clock tree ended at 07:07 UTC, about 35 minutes after the top's
layout started (synthesis to clock tree, 15 threads).

The stop
--------

Global route itself ended; the flow's repair after it (``repair_design``
with incremental global route) stopped the step at 07:19 UTC::

   [ERROR GRT-0183] Net net13791: heap underflow during 3D maze routing.

This is a known fault of the router's incremental 3D maze route in the
installed OpenROAD (26Q2): the router aborts where it finds no path for an
edge of a net. It was mended upstream after this release (the router now
restores the edge and goes on), which is not in the installed build.

The step was run again on a scratch copy of the clone's clock-tree
database, with the same scripts at 15 threads, and stopped in the same
place on the same net, so the stop repeats. The net, read from that copy:

- ``net13791`` is driven by the placement buffer ``place13792``
  (``BUFx3``) in the south strip at (224.7, 13.5) um. It has two loads in
  the north band, ``_59471_`` (``AND2x2``) at (225.9, 165.0) um and
  ``place13791`` at (226.5, 165.8) um: a net of about 152 um with its
  loads within 2 um of each other.
- The long-wire step (``flow/tcr_top/long_wires.tcl``) gave repeaters only
  to two-pin nets over 100 um, so it left this three-pin net alone.
- ``repair_design`` after global route gave the net a wire repeater,
  ``wire24346`` (``BUFx12f``), at (258.498, 107.46) um: on the east edge
  of partition 1 (its box runs from x 150.336 to 258.444 um and from y
  15.12 to 146.07 um), in the channel beside it. The incremental route of
  the new net stopped there.

The fix
-------

Commit 4522ecb widens the long-wire step to the nets of this shape: a net
with one driver and any number of non-clock input loads that stand
together within ``LONG_WIRE_CLUSTER_UM`` (20 um, half perimeter of the
loads' box) is treated as a two-pin net from the driver to the middle of
its loads, and gets BUFx8 repeaters every ``LONG_WIRE_LEG_UM`` (100 um) on
a path through the nearest channel, before global route. Such nets then
reach ``repair_design`` already in legs within the limit, so it has no
long wire of this kind left to cut.

A trial of the fix on the scratch copy was started and printed the new
nets among the long-wire step's lines; the machine was restarted before
its global route ended, so whether it clears the stop was not seen there.
The next release run, from a clean clone of commit 4522ecb, is the test.

Figures
-------

None: the top was not routed. Row 060 of ``runs/runs.csv`` records the
stop.
