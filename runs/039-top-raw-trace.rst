Top with the raw-trace repeater step in the flow
================================================

The raw-trace step (``flow/tcr_top/raw_trace.tcl``, designed in run 036)
was hooked into the top's flow as ``PRE_GLOBAL_ROUTE_TCL``, after the clock
tree and before global route. The top was then built again from global
route on run 033's tree database (``4_cts.odb``). Nothing ahead of global
route changed, so the stages before it were not run again. Global route
ran at 10 threads, and detailed route and the final stage at 12.

.. code-block:: text

   raw_trace: channel rows from y = 14.85 to 146.07 um
   raw_trace: 480 repair buffers removed from the slices
   raw_trace: 864 repeaters inserted
   raw_trace: slice 0: 36 bits up x = 144.34 um, legs 84.6 to 95.4 um
   raw_trace: slice 7: 36 bits up x = 981.67 um, legs 78.5 to 94.7 um
   raw_trace: longest leg 95.8 um against a reach of 120 um

.. list-table:: Global route with repair, against run 033 (same tree database)
   :header-rows: 1

   * - Item
     - Run 033
     - Run 039
   * - slew violations found by repair_design
     - 666
     - 362
   * - buffers inserted by repair_design
     - 960 in 612 nets
     - 482 in 303 nets
   * - setup endpoints found by repair_timing
     - 703
     - 389
   * - hold endpoints found by repair_timing
     - 622
     - 148
   * - setup after repair (flow margin 60 ps)
     - +0.030 ns
     - +0.061 ns
   * - hold after repair (with the flow's guards)
     - +0.009 ns
     - +0.010 ns
   * - overflow
     - none
     - none
   * - slew and capacitance violations
     - 0
     - 0
   * - stage time
     - 30 min 14 s
     - 16 min 2 s

Detailed route passed 25,472, 3,841, 2,605, 59, 6, 6 and 0 violations in
1 h 1 min (stage 1 h 4 min 41 s, peak 27.6 GB). The final stage took 8 min
12 s. Its report, on the final extraction and with the flow's hold guards
still in the SDC, gives setup +47.8 ps and four slew pins, all on
placement buffers (``place14543/A`` at 0.343 ns and three between 0.326
and 0.327 ns), none on a slice.

The working folder was first set up outside the build folder. The final
stage's GDS then came out with dummy cells for every standard cell,
because the flow's KLayout technology file names the LEF files relative
to the DEF's folder. The folder was moved into the build folder and the
GDS was written again (15 s, no missing cell), before any check read it.

Decided: the step stays hooked into the flow. It halves the global
route's repairs and time and leaves no slice pin over the limit.
