Top rebuilt with closed channels and the run 020 fixes
======================================================

This run rebuilt ``tcr_top`` from synthesis on the routed partition's
views (run 012) after the changes of commit 114da8b, each taken from a
miss of the sign-off run 020. Synthesis, placement, the clock tree and
global route ran with eight threads, detailed route and the final
report with twelve.

Causes and fixes
----------------

No horizontal routing layer crosses a partition (M7 is vertical), so a
cell placed in a channel reaches a cell in the next channel only round
through the band or the strip. The time-base pins stood level with the
row, the placer pulled their buffers to mid-height in the channels, and
the routed nets detoured, which made the worst setup (-0.217 ns) and the
slew misses of run 020. ``core_rst_n`` and the time-base pins now stand
level with the band, and placement blockages close the channels during
placement (``flow/tcr_top/channels.tcl``). The placer still left a few
cells in them, and the first try failed legalization (13 cells beyond
its reach, then 6,790 end caps out of row under a blockage that covered
them), so the blockages now stop at the end caps and legalization may
move a cell 300 um. They are removed ahead of the clock tree, because the
trunk runs down channel 3-4.

.. list-table::
   :header-rows: 1

   * - Top cells after placement
     - Run 019
     - This run
   * - in the band
     - 34,175
     - 36,716
   * - in the strip
     - 7,038
     - 7,308
   * - in the west block
     - 850
     - 670
   * - in the channels
     - 2,487 (1,719 at mid-height)
     - 0

The other changes:

- The partitions' clock pins lead the registers' mean by 274 ps instead
  of 228 ps, because routing left the partitions' registers 46 ps after
  the top's at SS (run 020). The tree's estimate now gives the pins at
  429 to 433 ps and the registers a mean of 705 ps (690 to 719 ps).
- Setup repair aims 60 ps above zero and slew and capacitance repair
  keep 15% in hand. Band paths that met at global route lost up to 60 ps
  once routed and extracted (run 020).
- ``test_mode`` stays free in the implementation flow, as ``scan_en``
  does. Held constant in the functional constraints, its port net ran
  959 um across the strip with 1.3 ns of slew and was never repaired
  (the first global route of this run still showed it at 868 ps).
- The reset pins keep their hold check, because in shift they bypass
  the synchronisers and are timed as ordinary inputs (run 020 missed
  shift hold by 121 ps on ``hresetn``).
- ``clock_balance.tcl`` splits an ``hclk`` leaf whose registers span more
  than 40 um. On run 019's tree it split three leaves of 143 to 159 um
  into eleven. This run's placement left no leaf over 40 um, so none was
  split. The balance now sees leaves that carry the tree builder's dummy
  loads and leaves a leaf alone within 0.6 of a delay buffer of the
  target, which stops the chains flipping on every pass.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Time
   * - placement (ideal clocks)
     - -0.030 ns
     - (before the tree)
     - 16 min global placement
   * - tree, balance and repair
     - +0.028 ns
     - +0.010 ns (margin)
     - 17 min, 3,538 hold buffers
   * - global route with repair (resistance-aware)
     - +0.060 ns
     - +0.010 ns (margin)
     - 27 min; no overflow, 14.5% of the tracks; 431 buffers for slew
       and 66 for hold; no slew or capacitance violation
   * - detailed route
     -
     -
     - 1 h 33 min at 12 threads, 27.7 GB; no violations
   * - final report (extracted)
     - -0.037 ns (TNS -0.066 ns)
     - -0.024 ns
     - 10 min; 65,563 instances besides fill, decap and taps; 46 slew
       misses, no capacitance miss

Run 019 reached +0.000 ns at global route with 13 slew violations and
15.1% of the tracks, and its final report read setup -0.215 ns (TNS
-6.99 ns) and hold -0.026 ns, and sign-off found 354 slew misses at SS
on it (run 020). Global
route here used 21.7% of M2, 24.5% of M4, 23.8% of M6 and 2.3% of M7,
for 1,008,783 um of wire.

Misses at the final report
--------------------------

- Setup -0.037 ns, the worst from ``u_core_regs.lane_q`` into the AHB
  read data (``ack_rdata``), so the 60 ps margin of global route was not
  quite enough on these paths.
- Hold -0.024 ns into a partition's ``lk_desc`` pins, as in run 019
  (-0.026 ns). The 46 ps more lead of the partitions' clock pins did not
  move this figure in the flow's own report, which times the partition
  from its Liberty view.
- 46 slew misses, the worst 443 ps against 320 ps at the D pins of
  ``u_raw_pipe.stage1_q``, the raw-trace slices that cross the die from
  south to north.

This layout has no sign-off run, flat timing, scan simulation or
measurement yet. Each is due on it.

.. image:: 023-top-routed.png

The routed top as the flow drew it (``final_routing``), scaled to 1000
pixels wide with 64 colours. The channels hold only the trunk down
channel 3-4, repeaters on vertical nets, fill and taps.
