Whole rebuild by make signoff from a clean checkout
===================================================

``make signoff`` ran on a fresh clone of commit 972f311 with an empty
``build/``, on this machine, started at 02:41 UTC. It built the partition
and the top from synthesis to GDS, then ran ``signoff`` on both levels and
the project's own checks, as ``tests/signoff_steps.tsv`` lists them. The
partition's flow ran with four threads and the top's with twelve, as their
configurations set them. Another top build (run 023) and a helper's ECO
trials shared the machine for part of the time.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``lane_layout`` (partition to GDS and views)
     - pass
     - 4,079 s
   * - ``top_layout`` (top to GDS)
     - pass
     - 11,662 s (detailed route 1 h 53 min, 27.1 GB)
   * - ``lane_signoff``
     - SIGNOFF FAIL: slack, record
     - about 13 min
   * - ``top_signoff``
     - SIGNOFF FAIL: failed levels; open slack, clocks, electrical, record
     - 6,534 s
   * - ``lane_scan_shift``
     - pass
     - 77 s
   * - ``top_scan_shift``
     - pass, 45,176 scan flops, no chain over 700
     - 954 s
   * - ``xcheck``
     - pass
     - 5 s
   * - ``flat_timing``
     - FAIL, negative slack in all six runs
     - 1,412 s
   * - ``measures``
     - FAIL, the instance totals miss (238,304 without fill, decap and
       taps against about 210,000); the other figures meet their targets
     - 229 s
   * - ``mutant_proofs``
     - stopped with the session at about 10:02, after 4 of its 8 tasks;
       run again alone in the same clone (``make formal``): pass, every
       proof and cover passes and every control fails as it must
     - 1,559 s (the run again)

Partition
---------

The rebuilt partition is not run 012's layout. Run 012 was laid out with
the older 300 ps budget on the lane inputs, and the clean build uses the
600 ps that the top leaves, so its tree and repair differ (clock buffer
area 174.8 against 176.1 um2). Its sign-off fails on slack and record:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.003821 ns (at least 0), cfg_timeout[23] to u_ctx_bank.timeout[23]_reg/D; 3 of 8865 endpoints miss
   FAIL  record       16 of 17 items passed
           fail setup_slack_ns: 0.19982, recorded as 0.12878 (within 0.025)

Setup improved to +0.200 ns. The hold miss is the partition's known thin
margin at FF on its ``cfg_timeout`` inputs (5 ps in run 012), which this
build did not keep. The partition views that the top used in this
rebuild come from this layout.

Top
---

The top's flow ran as at run 019. Its final report read setup -0.289 ns
(TNS -10.0 ns), hold -0.022 ns, 275 slew and 1 capacitance misses, for
65,546 instances besides fill, decap and taps. Its sign-off gave:

.. code-block:: text

   OPEN  slack        setup -0.291 ns at SS (tbase_value[22] into u_offset_history), 205 endpoints;
                      hold -0.019 ns at FF into the partitions' cfg_timeout pins, 123 endpoints;
                      shift hold -0.107 ns from hresetn
   OPEN  clocks       clock-pin slew 73.9 ps at TT at 6 hclk req_addr registers
   OPEN  electrical   275 slew and 1 capacitance misses at SS
   FAIL  levels       tcr_lane: build/signoff/tcr_lane/report.json says FAIL
   OPEN  record       figures of run 018
   PASS  drc, lvs, ir (0.58% VDD, 0.78% VSS), equiv, mutants and 19 more
   SIGNOFF FAIL tcr_top (not signed off): 24 passed; failed: levels; open: slack, clocks, electrical, record

These are the misses of run 020 again, from the same flow. They are the
reason for commit 114da8b (run 023), which this rebuild predates. Flat
timing of this rebuild put func setup at -0.317 ns at SS and hold at
-0.028 ns at FF, and shift hold at -0.107 ns at FF.

What this run shows is that one command rebuilds both levels, judges
them and runs the project's own checks from committed files alone. It
reached the last step after 7 h 12 min on this machine while other work
shared it, and that step was finished by running it again on its own
after the session ended the first attempt. Because the whole command
takes longer than a session, its end-to-end run has not been seen in one
piece. It does not show a signed-off die.
