Top sign-off of run 027, whole
==============================

This is the fifth whole ``signoff`` run of ``tcr_top`` (signoff 1.6d), on
the routed top of run 027 with the routed partition of run 012 in every
copy, timed in func and shift at SS, TT and FF. It ran at commit eeb67a6
with ``-j 10`` and ``--record`` into ``build/signoff/tcr_top``, from 14:45
to 15:31 UTC, 2,710 s of it in the DRC deck. Flat timing, the top's scan
shift simulation and the measurements ran on the same databases beside
it.

.. code-block:: text

   SIGNOFF OPEN tcr_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every check that is not open passes, among them DRC (on the 396 windows
that the command draws of 1,980), LVS on metal, ``levels``, ``clocks`` and
``ir``. ``record`` wrote the run's 17 figures to ``runs/signoff.csv``.
DRC's unjudged markers now lie in 18 rules of the stock blocks' kind
against 17 in run 025 (478,390 markers). The new rule was not looked at.

.. code-block:: text

   OPEN  slack        28 of 30 items passed
           fail hold/func/FF: -0.006877 ns, u_merge_tree.g_level1[0].u_node.out_entry[1]_reg/QN to u_merge_tree.g_mid[0].u_queue.g_slot[0].entry_q[1]_reg/D; 89 of 25556 endpoints miss, by 0.2152 ns in all
           fail hold/shift/FF: -0.006877 ns, the same path; 89 of 25558 endpoints miss
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 8 pins over; worst wire15659/A 0.4029 ns (at most 0.32), wire15651/A 0.3886 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Item
     - Run 025 (run 023's layout)
     - This run
   * - setup at SS
     - -0.037 ns, 2 endpoints
     - +0.016 ns
   * - hold at FF, func
     - -0.021 ns, 271 endpoints, most into the partitions
     - -0.007 ns, 89 endpoints, inside the merge tree
   * - hold at TT, func
     - -0.005 ns, 10 endpoints
     - passes
   * - hold at FF, shift
     - -0.121 ns from ``hresetn``, 345 endpoints
     - -0.007 ns, the same 89 endpoints as in func
   * - signal slew at SS
     - 46 pins, worst 0.443 ns
     - 8 pins, worst 0.403 ns
   * - static drop, VDD and VSS
     - 0.52%, 0.56%
     - 0.52%, 0.54%
   * - cell area
     - 8,314 um2
     - 8,562 um2

Each change of run 027 shows. Setup now passes at every corner. The hold
misses into the partitions are gone, and so is the shift hold miss from
``hresetn``. The remaining hold misses are the top's own register pairs
in the merge tree, repaired to the flow's 10 ps margin at global route
and about 17 ps short of it once routed. The remaining slew misses are
three buffers and two flops on the raw-trace slices and three buffers
that placement added (``place*``). Both kinds are what the ECO stage (``make tcr_top-eco``)
repairs against the extracted wires, and it has not run on this layout.

Flat timing
-----------

.. code-block:: text

   mode   corner    wns_ns      tns_ns   hold_ns setup_v  hold_v unconst status
   func   SS         0.001       0.000     0.011       0       0       0 ok
   shift  SS         0.603       0.000     0.011       0       0       0 ok
   func   TT         0.192       0.000     0.002       0       0       0 ok
   shift  TT         0.796       0.000     0.002       0       0       0 ok
   func   FF         0.231       0.000    -0.007       0     130       0 ok
   shift  FF         0.907       0.000    -0.007       0     130       0 ok
   flat_timing: FAIL (2 runs with negative slack or unconstrained endpoints)

Setup meets every corner, though the crossing paths keep only +0.001 ns at
SS. At FF the top's own hold misses by 0.007 ns (89 endpoints, as in
sign-off) and the crossing hold by 0.003 ns (41 endpoints, against 1,180
in run 025). Paths inside the copies meet every mode and corner. The
partitions' registers sit 19 ps after the top's at SS and 17 ps at FF
(run 025: 30 and 24 ps).

Scan shift and measurements
---------------------------

Every chain of the die shifts: 82 chains and 45,176 scan flops, the top's
17 ``core_clk`` chains at 678 to 679 flops and its ``hclk`` chain at 126
(744 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Value
   * - channels
     - at most 12 um
     - 11.988 um
   * - SLVT share of logic cells
     - at most 35%
     - 3.6% in the top, 5.9% for the die
   * - instances without fill, decap and taps
     - about 210,000
     - 240,663 (miss), of them 53,967 in the top
   * - top register insertion and spread
     - none
     - 610 ps at SS (519 to 651 ps), 392 ps at FF (350 to 419 ps)

The top grew by 2,054 instances against run 023, most of them hold
buffers for the guard at the partitions' pins.

Drop
----

.. image:: 030-top-drop-vdd.png

The VDD drop over the die (``scripts/drop_map.py``), blue for none and red
for the worst, 3.61 mV (0.52%). VSS reaches 3.80 mV (0.54%).
