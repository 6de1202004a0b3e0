First whole sign-off run of the routed block
============================================

``signoff run signoff/ispr.toml --out build/signoff/ispr`` on the final
database of the route stage, before any ECO: the final stage of commit
945b7de as it stood before it read the ECO's database, that is fill with
every threshold voltage's fillers on ``routed.odb``, then extraction. The
configuration and pending list were those of commit 93a2798.
It took 16 min 40 s. Verdict: SIGNOFF FAIL.

Every check ran. Those that failed only because their pending row no
longer had anything to excuse (antenna, placement, size, grid, equiv,
parasitics, corners, lvs, power, macros, gatesim, drc, clocks) passed
their own items. The items that failed on the design:

.. list-table::
   :header-rows: 1

   * - check
     - item and figure
     - what followed
   * - slack
     - setup func SS -12.6 ps (9 endpoints, TNS -45.6 ps); hold func FF
       -15.2 ps (84 endpoints), hold shift FF the same (86); removal shift
       -71.2 ps SS, -69.9 ps FF, from ``rst_n`` to ``u_rst_clk.stage[1]``
       (4 endpoints)
     - ECO stage: delay cells ahead of the synchronizers' reset pins, then
       setup and hold repair on the extracted parasitics
   * - electrical
     - slew: 100 pins over 0.32 ns at SS, worst 1.371 ns at
       ``u_quant.g_lane[0].partial[493]/D``; the rest are scan enable pins
       at up to 0.350 ns
     - ECO stage: repair_design on the extracted parasitics
   * - routing
     - one M4 spacing marker between ``src0_rd_data[0]`` and a pin of
       ``u_src1.u_macro`` (``runs/route.rst``)
     - ECO stage routes the net again
   * - ir
     - VDD 3.82% (26.8 mV at ``u_ref0.u_macro``), VSS 2.37%, against 0.5%
     - open: needs a new grid (see ``signoff/pending``)
   * - rtl
     - 1,539 of 15,822 registers and 12 outputs not matched or differing;
       the transpose banks' flops are named by memory word in the netlist
     - banks listed under ``[[retimed]]``; run ``ispr_rtl`` (rtl only)
       then passed its items
   * - structure
     - constant ``s_axi_bresp[0]``, ``s_axi_rresp[0]``; seven unread AXI
       address and strobe bits
     - listed under ``[[allow]]`` with the register map's reason
   * - crossings
     - the reset pins' crossings drafted as scheme ``reset``, not
       ``synchroniser``
     - listed as reset crossings in functional mode
   * - record
     - ``runs/signoff.csv`` has no row yet
     - written by ``--record`` after the whole run of the ECO's database

Figures of the run: 99,470 synthesized cells, die 30,937 um2, cell area
15,910 um2, wire 626,190 um, power 101.07 mW, 80,374 timed endpoints,
goals met (256 candidate-lane cycles, feeder 2 cycles).
