Less M2 over the south strip, judged at global route
====================================================

Run 043 traced the south strip's slew pins to global route's layer
assignment: legs of about 120 um between placement buffers got M2, the
most resistive layer. This trial took 80% of M2's capacity off over the
south strip (``set_global_routing_region_adjustment`` from (0, 0) to
(985.392, 15.120) um, the partitions' south edge) after the raw-trace
step, and ran global route with its repair on a copy of run 033's tree
database, the same start as run 039. It ran at 2 threads, beside other
runs, in 30 min 26 s; pin access alone took 11 min 24 s there.

.. list-table:: Global route with repair, against run 039
   :header-rows: 1

   * - Item
     - Run 039
     - Run 045
   * - strip nets longer than 80 um
     - 1,090
     - 1,108
   * - of those, with an M2 guide over 60 um
     - 463
     - 33
   * - their guides over 20 um, by layer
     - M2 51,259 um, M4 49,138 um, M6 18,167 um
     - M2 3,977 um, M4 67,146 um, M6 46,289 um
   * - M2, M4 and M6 use over the die
     - 22.4%, 24.4%, 23.0%
     - 18.0%, 28.0%, 29.4%
   * - overflow
     - none
     - none
   * - slew violations found by repair_design, buffers inserted
     - 362, 482
     - 325, 426
   * - setup endpoints found by repair_timing
     - 389
     - 532
   * - hold endpoints found by repair_timing
     - 148
     - 131
   * - setup and hold after repair (flow margins and guards)
     - +0.061 ns, +0.010 ns
     - +0.060 ns, +0.010 ns
   * - slew and capacitance violations after repair
     - 0
     - 0

The strip's long legs moved from M2 to M4 and M6, with no overflow and the
same slack after repair; setup repair found more endpoints to work on
before it reached its margin. The trial was not routed in detail, so its
effect on the routed slew of the strip's legs is not measured.

Decided: the step goes into the top's flow (``flow/tcr_top/strip_layers.tcl``,
run before global route after the raw-trace step). The top of record (runs
039 to 042) was built before it.
