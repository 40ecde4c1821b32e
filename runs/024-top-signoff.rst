Top sign-off with closed channels
=================================

This is the third whole ``signoff`` run of ``tcr_top`` (signoff 1.6d), on
the routed top of run 023 with the routed partition of run 012 in every
copy, timed in func and shift at SS, TT and FF. It ran with ``-j 6`` and
``--record`` into ``build/signoff/tcr_top``, beside the rebuild of run 022.
The run did not finish in this session. Every check reported except
``drc``, which had judged 176 of its 396 windows after an hour and was
still running when this record was written, so the run has no verdict
line and wrote no figures to ``runs/signoff.csv``. The checks that
reported:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
   OPEN  slack        24 of 30 items passed
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row tcr_top:clocks: remove the row
   PASS  lock size crossings structure design placement grid equiv parasitics
         corners bench macros coverage lvs exceptions constrained sdc power
         rtl routing gatesim ir mutants

The static drop is 0.52% on VDD and 0.56% on VSS (run 020: 0.73% and
0.76%). The checks that come after ``drc``, among them ``levels`` and
``record``, did not report.

Against run 020, the failing checks moved as follows.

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

The two setup misses run from ``u_core_regs.lane_q`` into the AHB read
data (``ack_rdata``). The func hold misses are the top's registers into
the partitions' ``lk_desc``, ``lane_data`` and ``scan_in`` pins and 16
endpoints inside the merge tree. The shift hold misses add ``hresetn``
into ``u_ahb_reset.u_sync.meta_reg`` and the AHB registers. The flow now
keeps the reset pins' hold check, but these paths exist only with
``test_mode`` high, so its repair did not reach them. The slew misses are
the D pins of ``u_raw_pipe.stage1_q`` and ``raw_out``, at the ends of the
raw-trace slices that cross the die from south to north.

``clocks`` failed only because its pending row had nothing left to cover,
and the row was removed. The pending list now holds the figures of this
run.
