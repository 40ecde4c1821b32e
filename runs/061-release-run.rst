Release run of commit 4522ecb, resumed at the top's global route at 87c40e6 (partial)
======================================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
4522ecb (the repaired AHB-Lite slave of commit 77f5aa2 and the long-wire
fix for run 060's GRT-0183), started at 08:03:30 UTC on 28 December on an
AMD EPYC machine of the usual kind (15 cores, 48 GiB). It did not run in
one piece: the top's global route stopped at once on a fault of the new
long-wire step, which commit 87c40e6 mended; the clone was moved to
87c40e6 (the change touches only ``flow/tcr_top/long_wires.tcl``) and the
top's remaining steps ran from its clock-tree database with
``scripts/run_steps.py`` on a steps file holding only the top's steps,
with ``SIGNOFF_FLAGS=--record``. Beside the resumed steps ran the
partition's ``signoff --release`` (by hand, 2 threads, during the top's
detailed route).

Steps
-----

First part, from the clone's ``build/checks/steps.tsv`` (UTC):

.. code-block:: text

   step             result   start     end       wall          threads
   xcheck           pass     08:03:30  08:03:35        5 s     1
   mutant_proofs    pass     08:03:30  08:24:28   20 min 58 s  3
   lane_layout      pass     08:03:30  08:39:18   35 min 48 s  11
   lane_eco         pass     08:39:18  08:40:42       83 s     11  (nothing to repair)
   lane_views       pass     08:40:42  08:42:21       99 s     4
   top_layout       FAIL     08:42:21  09:23:08   40 min 47 s  15  (global route stopped at once)
   lane_scan_shift  pass     09:23:08  09:24:20       73 s     1
   lane_signoff     pass     09:23:08  09:41:16   18 min 08 s  3   (--record)

The top's global route stopped 25 s in: the long-wire step found no pin
for the loads of its first multi-load net (``get_pins`` given a Tcl list
of escaped names such as ``g_strip\[3\].u_strip.lane_rst_n_reg/SI``
matched none), ``insert_buffer`` got no loads and returned NULL.
Commit 87c40e6 looks each pin up by its own name and stops the step with
an error when any name finds no pin; that guard was seen to fail on a
bad input (one name that names no pin: "found 1 of 2 load pins") in a
scratch session on the clone's clock-tree database.

Resumed part, from ``build/checks-resume/steps.tsv`` (UTC):

.. code-block:: text

   step             result   start     end       wall          threads
   top_layout       pass     09:43:13  11:31:34    1 h 48 min  15  (from global route)
   top_eco          pass     11:31:34  11:48:57   17 min 23 s  12  (one round, then a check that found nothing)
   top_scan_shift   pass     11:48:57  12:05:09   16 min 11 s  1
   flat_timing      FAIL     11:48:57  12:12:43   23 min 46 s  4
   handoff          pass     12:12:43  12:19:08    6 min 25 s  4   (31 files)
   measures         pass     12:19:08  12:22:32    3 min 23 s  4
   top_signoff      FAIL     11:48:57  12:42:15   53 min 18 s  10  (--record)

The partition rebuilt equal to the partition of record (``5_2_route.odb``
SHA-1 a88d6e89c508..., ``6_final.odb`` d1c6f9256dfa..., as in run 060);
``signoff --record`` changed no partition row of ``runs/signoff.csv``:
SIGNOFF PASS, 28 passed (setup +0.18913 ns, hold +0.006866 ns). The
partition's ``signoff run signoff/tcr_lane.toml --release -j 2`` (the
first line of ``make release``) gave SIGNOFF PASS, 29 passed.

Top layout
----------

Global route with the long-wire step of 87c40e6 ended without GRT-0183:
1,231 nets over 100 um (34 of them with two to five loads standing
together, among them run 060's ``net13791``, 153.3 um) got 1,241
repeaters; 103 paths went round a partition through a channel; no leg
was left over 1.25 times the length after legalization. The flow's
repair after global route then found 186 slew violations (200 buffers in
125 nets), repaired setup, and left some hold endpoints under its margin
(RSZ-0064). Detailed route: 26,210 violations after pass 0,
4,260 after pass 1, and none at the end.

The ECO check before the round read setup -0.0100 ns and hold -0.0063 ns
at FF with no slew or capacitance pin: the high-fanout slew class of
runs 055 to 058 did not arise in this layout. One round (7 cells new, 1
resized, 50 nets touched, routed with the kept nets held) took 895 s,
and the check after it found nothing to repair (148 s).

Sign-off and own checks
-----------------------

.. code-block:: text

   tcr_lane  signoff --record    SIGNOFF PASS, 28 passed
   tcr_lane  signoff --release   SIGNOFF PASS, 29 passed (by hand)
   tcr_top   signoff --record    SIGNOFF FAIL, 28 passed, failed: slack
   flat timing                   FAIL   func passes at SS, TT, FF (setup +0.020 ns at SS); shift fails
                                        on the same one endpoint as sign-off at each corner
   top scan shift                PASS   45,176 scan flops, no chain over 700 (971 s)
   lane scan shift               PASS
   measures                      PASS   56,766 top and 245,942 in all without fill, decap and taps
                                        (241,000 +/- 10%)
   hand-off views                PASS   31 files
   mutant proofs                 PASS

The top's figures from its sign-off report: setup in func +0.020053 ns
at SS, hold +0.00511 ns at FF (+0.011290 at TT, +0.017879 at SS), power
363.77 mW, ir 0.468%, wire 921,407 um, router violations 0; DRC (396 of
1,980 windows, 483,283 unjudged markers in 17 stock-block rules), LVS,
electrical, clocks, crossings, levels and goals pass.

The one failure
---------------

``slack`` fails setup in shift mode at every corner on one endpoint::

   hresetn (input port clocked by hclk, 2.0 ns external delay)
     -> hold buffers, input92 -> _70767_ (AND3x1)
     -> u_core_regs.u_req_sync.meta_reg/D (core_clk)
   max_delay 1.25 ns; slack -1.1482 ns at SS, -1.0228 ns at TT, -0.9532 ns at FF

The path is new with the repaired slave: ``req = ahb_req && hresetn`` in
``tcr_top`` cuts the request to the ``core_clk`` synchroniser with the
pin itself. In shift mode every port carries the limits' 2.0 ns input
delay, and the shift constraints bound every path from ``hclk`` to
``core_clk`` at 1.25 ns (the longest ``set_max_delay`` the limits allow),
so no layout can meet a path from an ``hclk`` port into the ``core_clk``
domain; the port's own share of the path is 0.28 ns. Flat timing reads
the same endpoint. In func mode the same wire passes the reset pins'
1.25 ns bound counted from the pin.

Not done in this run: a repair. A candidate is to cut the request with
the pin only outside test mode (``hresetn || test_mode``), so that shift
mode's case analysis removes the path; it is an RTL change and needs a
new top layout and sign-off. The constraints were not eased.

Figures
-------

Row 061 of ``runs/runs.csv``. The layout picture is
``runs/061-top-routed.png``. ``runs/signoff.csv`` is left at the chain
of record (run 058): this run's top failed sign-off.
