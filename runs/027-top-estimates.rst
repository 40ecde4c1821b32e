Top rebuilt with extraction-based estimates
===========================================

Run 025 met setup, hold and slew at global route and missed all three
once routed. The net-by-net comparison in that record traced the setup
and slew misses to wire capacitance on M4, M6 and M7, the hold misses
into the partitions to the clock trunk that feeds their pins, and the
shift hold miss from ``hresetn`` to a reset pin with no minimum input
delay in the flow's SDC. The top was rebuilt from synthesis with these
changes (commit 803217f), on the partition views of run 012:

.. list-table::
   :header-rows: 1

   * - Change
     - Setting
   * - M4, M6 and M7 capacitance in the estimates, at the upper quartile
       of run 023's extraction over nets longer than 50 um
     - 0.217, 0.237 and 0.245 fF/um (``flow/tcr_top/wire_rc.tcl``)
   * - slew repair margin
     - 25% (was 15%)
   * - hold guard at the partitions' clock pins, in the flow only
     - 30 ps (``PARTITION_HOLD_GUARD``)
   * - minimum input delay on ``core_rst_n`` and ``hresetn``, in the flow
       only
     - 0, as in shift

Synthesis to the clock tree ran at 8 threads, global route at 8 and
detailed route at 10 threads in a clone of 178bd85 with these files.
The final stage first started from synthesis again, because
the clone's SDC had been rewritten with the same content and the flow
follows file dates. It was stopped at global route. The routed database
was kept, and the final stage ran alone at 12 threads. The logs of
the stages before routing in the build are therefore those of the
stopped run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 023
     - This run
   * - hold endpoints repaired after the tree
     - 1,292 (3,538 buffers)
     - 2,018 (4,901 buffers)
   * - slew violations repaired at global route
     - 298 (431 buffers)
     - 622 (859 buffers)
   * - global route, estimate
     - setup +0.060 ns, hold +0.010 ns
     - setup +0.060 ns, hold +0.010 ns with the guard
   * - global route usage and overflow
     - 14.54%, none
     - 14.53%, none
   * - detailed route
     - clean, 1 h 33 min at 12 threads
     - clean, 1 h 32 min at 10 threads, 29.8 GB
   * - final report setup at SS
     - -0.037 ns
     - +0.016 ns
   * - final report hold into the partitions at FF
     - -0.024 ns
     - +0.002 ns (-0.028 ns with the 30 ps guard)
   * - final report slew misses
     - 46, worst 0.443 ns
     - 8, worst 0.403 ns (``wire15659/A``)

Three of the remaining slew misses are buffers on the raw-trace slices
(``wire156*``) and two are ``u_raw_pipe.stage1_q`` D pins. The flow's
final report reads the SDC of its last stage, which carries the hold
guard, so its hold figure is 30 ps worse than the design's.

.. image:: 027-top-routed.png

The routed top, as drawn by the final report.
