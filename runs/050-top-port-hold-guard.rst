Top: hold guard on the registers that the inputs feed
=====================================================

Run 046's one sign-off miss was an input hold path at FF, ``scan_in[65]``
to ``g_strip[0].u_strip.rst_n_reg/SI`` at -0.0025 ns, which the ECO check
had read at +0.0089 ns on the same database. The port budgets of
``func.sdc`` count from the reference pin that ``at_mean_arrival`` picks,
the register nearest the mean clock arrival at every corner loaded. The
flow's sessions and the ECO check load the slow and the fast corner;
sign-off loads one corner a session. On the release run's final database
the ECO check's session picked
``u_merge_tree.g_leaf[2].u_queue.g_slot[0].entry_q[16]_reg/CLK`` for
``core_clk`` (391.1 ps at FF, early), and sign-off at FF picked
``u_merge_tree.g_level1[2].u_node.out_entry[61]_reg/CLK`` (372.4 ps), 18.7
ps earlier: every input hold path reads 18.7 ps better in the flow than in
sign-off at FF.

Fix, in ``flow/tcr_top/func.sdc``, ``flow/tcr_top/eco.tcl`` and
``flow/tcr_top/config.mk``: the registers that the core_clk inputs feed
(found by ``get_fanout`` from the lane, raw-trace, north, time-base and
core scan inputs) get ``PORT_HOLD_GUARD`` = 20 ps more hold uncertainty.
It was first set for every stage; after run 051 (global route's hold
repair stalled on it) only the ECO stage sets it
(``ECO_PORT_HOLD_GUARD``), on the extraction, where the difference stands
in its session too. Sign-off reads the file without it.

Found on the way: a pin's own hold uncertainty drops the clock's 38 ps
setup uncertainty at that pin. With only the hold figure set on the
guarded registers, the ECO check's worst setup read +0.0475 ns instead of
+0.0095 ns on the same database, exactly 38 ps more. Every guard of the
top's flow (partition pins, the merge tree's listed capture registers
and the new port guard) now sets the 38 ps setup figure on its pins as
well. The flow's earlier builds repaired setup on the guarded registers
38 ps short of what they meant to; their 60 ps setup margin covered it.

Judged on a scratch copy of the release run's final database, with the
ECO check of the commit that records this run (``ECO_CHECK_ONLY=1``, 4
threads):

.. code-block:: text

   release run, round 2 (no port guard):   eco: worst setup 0.0095 ns, worst hold 0.0089 ns, 0 slew pins, 0 capacitance pins
                                            eco: nothing to repair, no round
   with the port guard, hold only:          eco: worst setup 0.0475 ns, worst hold -0.0111 ns, 0 slew pins, 0 capacitance pins
   with the port guard and the setup figure: eco: worst setup 0.0095 ns, worst hold -0.0111 ns, 0 slew pins, 0 capacitance pins
                                            Error: eco.tcl, 24 eco: hold still fail, and ECO_CHECK_ONLY allows no round

The check now fails on the database that sign-off failed, and a round
would repair the path against the guard. No top has been built, or given
a round, with the guard; the flow's global route will repair the guarded
registers' hold 20 ps further, whose cost was not measured.
The whole ``func.sdc`` with every flow guard set (as the flow's stages
read it) loads on the same database: 2,611 register clock pins under the
tree guard and 364 under the port guard; worst setup +9.53 ps on
``u_raw_pipe.stage1_q[228]_reg/D`` (the ECO check's and sign-off's
figure), worst hold -18.87 ps against the guards.
