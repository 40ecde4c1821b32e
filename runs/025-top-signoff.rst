Top sign-off of run 023, whole
==============================

This is the fourth whole ``signoff`` run of ``tcr_top`` (signoff 1.6d), on
the routed top of run 023 with the routed partition of run 012 in every
copy, timed in func and shift at SS, TT and FF. It ran at commit 178bd85
with ``-j 8`` and ``--record`` into ``build/signoff/tcr_top``, from 10:29
to 11:48 UTC, 4,759 s of it in the DRC deck. It repeats run 024, which
the end of the previous session cut off in DRC. Flat timing, the scan
shift simulation of both levels and the measurements ran on the same
databases beside it.

.. code-block:: text

   SIGNOFF FAIL tcr_top (not signed off): 27 passed; failed: record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

``record`` failed only on its pending row, which had nothing left to
cover once this run wrote its 17 figures to ``runs/signoff.csv``. The row
was removed. DRC, LVS, ``levels``, ``clocks`` and the other checks pass:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4759 s
           note: the deck ran on 396 of the die's 1980 windows; --seed draws others
           note: 475596 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  clocks       16 of 16 items passed, 1998 s
   PASS  lvs          7 of 7 items passed, 1028 s
   PASS  ir           2 of 2 items passed, 1802 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row tcr_top:record: remove the row

DRC judged the 396 windows that the command draws, not the whole die.

Open checks
-----------

.. code-block:: text

   OPEN  slack        24 of 30 items passed
           fail setup/func/SS: -0.036856 ns, u_core_regs.lane_q[0]_reg/QN to ack_rdata[6]_reg/D; 2 of 25560 endpoints miss
           fail hold/func/TT: -0.004506 ns, g_lookup[6].u_lookup.lk_desc[102]_reg/QN to g_lane[6].u_lane/lk_desc[102]; 10 of 25556 endpoints miss
           fail hold/func/FF: -0.02055 ns, g_lookup[6].u_lookup.lk_desc[102]_reg/QN to g_lane[6].u_lane/lk_desc[102]; 271 of 25556 endpoints miss
           fail hold/shift/FF: -0.12078 ns, hresetn to u_ahb_reset.u_sync.meta_reg/D; 345 of 25558 endpoints miss
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 46 pins over; worst u_raw_pipe.stage1_q[227]_reg/D 0.4434 ns (at most 0.32)

(Shift hold misses at SS and TT too, on 1 and 25 endpoints, and the slew
misses repeat at TT and FF and in shift.) The figures are those that run
024 reported before it was cut off.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 020
     - This run
   * - setup at SS
     - -0.217 ns, 173 endpoints
     - -0.037 ns, 2 endpoints
   * - hold at FF, func
     - -0.023 ns, 836 endpoints
     - -0.021 ns, 271 endpoints
   * - hold at FF, shift
     - -0.121 ns, 871 endpoints
     - -0.121 ns, 345 endpoints
   * - clock-pin slew at TT
     - 110.6 ps at 8 pins
     - passes
   * - signal slew at SS
     - 354 pins, worst 1.31 ns
     - 46 pins, worst 0.443 ns
   * - capacitance at SS
     - 3 pins
     - passes
   * - static drop, VDD and VSS
     - 0.73%, 0.76%
     - 0.52%, 0.56%

Causes
------

All three misses were met at global route, where the flow's repair ended
with setup at +60 ps (its margin), hold at +10 ps and no slew violation.
The estimates and the final extraction of run 023 were compared net by
net on the same netlist:

- Wire length and layers are not the cause. Nets of 20 um or more routed
  at a median of 0.968 of their global-route length, and per-layer length
  on M4 to M7 agrees within 5%.
- Capacitance per micron is. Over 51,388 signal nets, extraction gives
  1.07, 1.24 and 1.45 times the platform's values on M4, M6 and M7, and
  the long nets sit high in that spread (upper quartile 1.15, 1.35 and
  1.67). The worst setup path has 202 ps of wire delay estimated against
  334 ps extracted. The raw-trace nets run about 240 um, mostly on M7,
  with 36 fF estimated against 60 fF extracted, so their slew at the flop
  doubles from 221 to 443 ps.
- The partition's own extraction is 13 to 36% below the platform's
  values, so a correction belongs to the top alone.
- Hold into the partitions comes from the clock. The trunk that feeds the
  partitions' clock pins carries 24% more capacitance than estimated, and
  the registers' sub-trees 14 to 19% less. On the 200 worst hold
  endpoints, all of them partition inputs, the capture clock arrives
  16 ps later and the launch 20 ps earlier than at global route. A
  per-layer table cannot correct that split.
- The shift hold from ``hresetn`` was never repaired because the flow's
  SDC gives the reset pins only a maximum delay. Without a minimum input
  delay they have no hold check, although test_mode is left free in the
  flow.

These findings set the changes of the next top build: raised M4, M6 and
M7 capacitance in the top's estimates, 25% slew margin, a hold guard at
the partitions' clock pins for the flow only, and minimum input delays on
the reset pins.

Flat timing
-----------

``scripts/flat_timing.sh`` read both routed netlists and every copy's
SPEF, one corner a session (1,777 s in all):

.. code-block:: text

   mode   corner    wns_ns      tns_ns   hold_ns setup_v  hold_v unconst status
   func   SS        -0.037      -0.066     0.005       2       0       0 ok
   shift  SS         0.617       0.000    -0.114       0       1       0 ok
   func   TT         0.170       0.000    -0.016       0     168       0 ok
   shift  TT         0.798       0.000    -0.116       0     183       0 ok
   func   FF         0.215       0.000    -0.029       0    1218       0 ok
   shift  FF         0.905       0.000    -0.121       0    1292       0 ok
   flat_timing: FAIL (6 runs with negative slack or unconstrained endpoints)

Paths inside the copies meet every mode and corner (hold +0.005 ns at
FF). At FF in func, crossing hold misses by 0.029 ns on 1,180 endpoints
and the top's own hold by 0.006 ns on 38. Flat timing finds more
crossing misses than sign-off (271), which times the partitions by their
Liberty views. The partitions' registers sit 30 ps after the top's at SS
and 24 ps at FF (run 020: 46 and 37 ps), so the larger clock lead of run
023 moved them only part of the way.

The worst path of each failing class (``build/flat/tcr_top/MODE_CORNER``,
``setup.rpt`` and ``hold.rpt``):

.. code-block:: text

   func SS, top setup, -36.9 ps
     u_core_regs.lane_q[0]_reg (clock at 671.7 ps, behind 7 balance buffers)
       -> three buffers across the band -> ack_rdata[6]_reg/D
   func FF, crossing hold, -29.3 ps
     g_lookup[6].u_lookup.lk_desc[102]_reg (clock at 332.1 ps, data at 418.8 ps)
       -> g_lane[6].u_lane/u_ctx_bank.g_queue[2].entry[18]_reg (clock at 442.6 ps)
   shift FF, top hold, -120.8 ps
     hresetn -> u_ahb_reset.u_sync.meta_reg/D

Scan shift
----------

Both levels pass. The top's 82 chains hold 45,176 scan flops: the eight
partitions' 8 chains each at 523 to 524 flops, the top's 17 ``core_clk``
chains at 678 to 679 and its ``hclk`` chain at 126 (1,030 s). The
partition alone passed in 100 s.

Measurements
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Value
   * - channels
     - at most 12 um
     - 11.988 um, all seven
   * - SLVT share of logic cells
     - at most 35%
     - 3.7% in the top, 5.9% for the die
   * - instances without fill, decap and taps
     - about 210,000
     - 238,609 (miss), of them 51,913 in the top
   * - top register insertion and spread
     - none
     - 594 ps at SS (532 to 638 ps), 383 ps at FF (355 to 411 ps)
   * - register spread of the whole die
     - none
     - 128 ps at SS, 77 ps at FF

Drop
----

``ir`` passed at 0.52% (VDD) and 0.56% (VSS) with the bumps as sources
(estimate).

.. image:: 025-top-drop-vdd.png

The VDD drop over the die (``scripts/drop_map.py``), blue for none and red
for the worst, 3.64 mV.
