Top sign-off of run 039 after its ECO round
===========================================

A whole ``signoff run signoff/tcr_top.toml --record -j 8`` judged the top
of run 039 after its ECO round (run 041), from 04:16 to 05:06 UTC (3,005
s, peak 16.4 GB), on the files of commit 3095d74 with the pending list of
the commit that records this run. Beside it ran the project's own checks
on the same databases.

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 248 s
           fail slew/func/SS: 1 pins over; worst place14672/A 0.3532 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst place14672/A 0.324 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst place14672/A 0.3532 ns (at most 0.32)
           fail slew/shift/TT: 1 pins over; worst place14672/A 0.324 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 250 s
   PASS  ir           2 of 2 items passed, 971 s
   PASS  drc          3 of 3 items passed, 3000 s
           note: the deck ran on 396 of the die's 1980 windows; --seed draws others
           note: 490757 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN tcr_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The one open item is the slew pin that the check after the ECO round had
found (run 041), and it stood in the pending list before this run started.

.. list-table:: Figures (sign-off's own; run 038 on run 033 after its round, for comparison)
   :header-rows: 1

   * - Figure
     - Run 038
     - Run 042
   * - setup, func, SS
     - +0.003 ns
     - +0.012 ns
   * - hold, func and shift, FF
     - +0.013 ns
     - +0.008 ns
   * - slew pins over 0.32 ns
     - 1 (``wire15725/A``, 0.363 ns)
     - 1 (``place14672/A``, 0.353 ns)
   * - static drop, VDD and VSS
     - 0.54%, 0.55%
     - 0.46% (3.22 mV), 0.55% (3.82 mV); map in ``runs/042-top-drop-vdd.png``
   * - power at TT, sustained workload
     - 364.4 mW
     - 363.9 mW
   * - placed cells of the top
     - 57,812
     - 57,325
   * - core_clk mean arrival at the top's registers, SS and FF
     - 585.7 ps, 382.7 ps
     - 601.3 ps, 387.8 ps
   * - port-register skew
     - passes
     - 39.7 ps
   * - wire length
     - 917,737 um
     - 917,987 um

Own checks on the same databases
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - flat timing (``scripts/flat_timing.sh``), func and shift at SS, TT
       and FF
     - PASS: setup +0.012 ns at SS; hold at FF inside the copies +0.007 ns,
       crossing +0.003 ns, top +0.008 ns; no unannotated net
     - 1,048 s at 4 threads
   * - scan shift of the top (``scripts/scan_shift_sim.sh tcr_top``)
     - PASS, all chains
     - 646 s
   * - measurements (``scripts/measure.sh``)
     - PASS: 57,325 instances in the top and 246,501 in all, without fill,
       decap and taps, within 10% of the corrected plan; channels 11.988
       um; SLVT 3.6% of the top's cells and 5.8% of the die's
     - 144 s
   * - hand-off views (``make -j2 handoff HANDOFF_THREADS=2``)
     - 31 files and the manifest in ``build/handoff``
     - 309 s

The partition's sign-off (run 031), its scan shift and the mutant proofs
(run 038) were not run again: the partition and the RTL did not change.
The crossing hold in flat timing is +0.003 ns, 4 ps less than in run 038;
it still passes.
