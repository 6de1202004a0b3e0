First timing ECO on the routed block
====================================

The ECO stage (``flow/eco_reset.tcl``, ``flow/eco.tcl``,
``flow/eco_route.tcl``) was run twice on ``routed.odb`` to close the misses
of the first whole sign-off run (``runs/signoff_first.rst``). Neither run
produced a routed database, so the final stage still reads ``routed.odb``
and ``make eco`` stands outside the chain to GDS.

Repair (both runs)
------------------

``eco_reset.tcl``, shift mode, extracted parasitics read per corner:

- ``rst_n`` to ``u_rst_clk``: removal slack -74.4 ps before, +13.5 ps
  after three ``HB4xp67_ASAP7_75t_L`` delay cells;
- ``aresetn`` to ``u_rst_aclk``: -55.5 ps before, +20.4 ps after two.

``eco.tcl``, functional mode with the scan enable free: before the repair,
setup WNS -12.6 ps, TNS -45.6 ps, hold WNS -15.2 ps (equal to sign-off's
figures). repair_design found 3 slew violations (5 buffers);
repair_timing resized 41 cells, cloned 2 and swapped pins on 17 for setup,
ending at -101.1 ps on ``res_valid``, a path that exists only with
``test_mode`` free and that sign-off's functional mode holds at 0; hold
repair inserted 173 buffers and ended at +5.0 ps. 214 cells were new,
moved or resized, and 451 nets lost their wires, one of them the net that
the route stage had left in violation.

These are the flow's figures before routing; the final extraction and
sign-off never saw them.

Routing
-------

.. list-table::
   :header-rows: 1

   * - run
     - how
     - end
   * - first
     - detailed routing in the same session as the repair, 8 threads
     - killed by the kernel out of memory at 48.9 GB while reading the
       guides (extraction and both corners' parasitics were still loaded)
   * - second
     - detailed routing in a session of its own, 8 threads
     - stopped by hand at 60% of the first iteration, 20 min in, with
       2,171,420 violations reported and 43 GB in use

In the second run the count went from 0 at 20% to 1,353,065 at 30% of the
first iteration, which is not what 451 rerouted nets can give. The likely
reading is that the router took the existing wires as obstacles of nets
that it was routing again from the guides, but this was not established:
the marker file was not written before the run was stopped, and no smaller
case was tried.

Next
----

- Route the ECO's nets in the same session as a fresh global route of only
  those nets, or leave the old wires on every net and hand the router only
  the changed ones, and try it first on a small test block.
- Setup misses of the final database (9 endpoints, -12.6 ps) can also be
  met by threshold-voltage swaps alone, which need no routing: in the
  kit's LEFs the L, R and SL versions of each of the 212 cells have the
  same size and the same pin shapes (compared line by line).
