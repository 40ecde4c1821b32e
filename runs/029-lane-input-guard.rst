Partition rebuilt with an input hold guard
==========================================

The partition that ``make signoff`` rebuilt in run 022 missed hold at FF
by 0.004 ns on three ``cfg_timeout`` inputs. Its global route had left
them at the flow's 10 ps margin, so routing and sign-off's extraction took
about 14 ps from those paths. In sign-off, the register that sets the
inputs' reference clocks 36 ps before ``u_ctx_bank.timeout[23]_reg``,
and the input path holds only 45 ps of delay.

A flow margin of 25 ps on every endpoint did not serve (run 026): the
tree stage then found 4,923 endpoints short, most of them scan paths, and
stopped at the resizer's buffer limit. The flow now repairs only the
inputs against a guard of 15 ps (``INPUT_HOLD_GUARD`` in the partition's
configuration), as a minimum input delay of -15 ps in ``func.sdc``. The
guard applies only when the setting exists, so sign-off and the hand-off
views read the SDC as before. The ECO drops it, since it times the
extracted wires.

The partition was rebuilt from synthesis to its views in a clone of
commit 85d8c8f with the guard, at 4 threads (62 minutes), and judged by a
whole ``signoff`` run without ``--record`` (13 minutes).

.. list-table::
   :header-rows: 1

   * - Item
     - Run 022 (10 ps margin)
     - This run (15 ps input guard)
   * - endpoints repaired at the tree stage
     - 821 (786 hold buffers)
     - 1,089 (1,144 hold buffers)
   * - endpoints repaired at global route
     - 134 (107 hold buffers)
     - 102 (95 hold buffers)
   * - cell area
     - 3,441 um2
     - 3,465 um2
   * - sign-off setup at SS
     - +0.200 ns
     - +0.189 ns
   * - sign-off hold at FF
     - -0.0038 ns, 3 endpoints
     - +0.0069 ns (``dq_head`` registers); no input among the five
       worst endpoints

.. code-block:: text

   PASS  slack        36 of 36 items passed, 330 s
   PASS  drc          3 of 3 items passed, 758 s
           note: the deck ran on 36 of the die's 154 windows; --seed draws others
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.18913, recorded as 0.12878 (within 0.025)
   SIGNOFF FAIL tcr_lane (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check but ``record`` passes. ``record`` fails because setup is
better than run 012's recorded figure, and only a run with ``--record``
writes new figures. The clone lies outside the project's folder, so the
lock check did not apply. The flow's own final report reads the guarded
SDC of its last stage and so shows the inputs 15 ps worse than they are
(-4.4 ps on ``cfg_timeout[9]``, +11.1 ps with the SDC read again).

The partition of record, whose views the top uses, is still run 012's.
This layout was not copied into the project's build, and no top has been
built on its views.
