Flow checks seen failing
========================

Each check that stops the flow was run once on a deliberately broken input,
on the trial top's databases, and then on the clean input again. The broken
inputs were copies outside the repository (an SDC copy in a scratch folder,
or an OpenROAD session that moved a macro before calling the check), so no
committed file changed.

.. list-table::
   :header-rows: 1

   * - check
     - broken input
     - what the stage printed
   * - SDC name matches nothing
     - ``set_false_path -hold -from [get_ports res_ready_typo]`` added
     - ``[ERROR FLW-0030] constraints/ispr_func.sdc reads with 2 warnings, the first: [WARNING STA-0366] port 'res_ready_typo' not found.``
   * - unconstrained endpoint
     - output delays of ``res_valid`` and ``res_data`` removed
     - ``[ERROR FLW-0031] check_setup in func mode: Warning: There are 161 output ports missing set_output_delay.``
   * - macro overlap
     - ``u_ref1`` moved 1 um below the origin of ``u_ref0``
     - ``[ERROR FLW-0013] macro u_ref1.u_macro overlaps u_ref0.u_macro``
   * - macro off the grid
     - ``u_ref1`` moved up by 1 nm
     - ``[ERROR FLW-0012] macro u_ref1.u_macro is off the placement grid``
   * - macro outside the core
     - ``u_ref1`` moved 5 um east
     - ``[ERROR FLW-0011] macro u_ref1.u_macro lies outside the core``
   * - supply pin on no net
     - the VDD pin of one tap cell disconnected
     - ``[ERROR FLW-0015] 1 supply pins on no net, the first TAP_TAPCELL_ROW_1_2_1146/VDD``
   * - supply pin off the grid
     - power grid built without the SRAM straps
     - ``[WARNING PSM-0038] Unconnected shape on net VDD ... layer: M4`` then ``[ERROR PSM-0069] Check connectivity failed on VDD.``
   * - reset-first register behind an inferred gate
     - the assertion run with the RTL's own gates included
     - ``ERROR: Assertion failed: selection is not empty`` listing ``acc[62]$_SDFF_PN0_`` and others
   * - floorplan check
     - supply straps extended to the die edge, clock gates with SE tied low
     - ``FAIL pins/layers 2 on a wrong layer VSS VDD``, ``FAIL scan/enable 13 clock gates, 12 SE pins off scan_en``, then ``[ERROR FLW-0040]``

The first version of the off-grid test moved a macro by 1 nm and passed,
because the manufacturing grid of ASAP7 is 1 nm. The check now asks for the
site and row grid of the core, and the same input fails as shown.

Checks of the final database
----------------------------

These checks run on the routed block's final database and netlist
(``make check_vt_final clock_check compare_views scan_shift``). Each was
run once on an input that must fail, without a committed file changing.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - SLVT share (``scripts/check_vt.tcl``)
     - the final database with the limit lowered to 5% (``VT_LIMIT_PCT=5``)
     - ``FAIL vt/slvt 7.1% of 106710 logic cells (7629 SLVT; 157796
       fillers, decaps and taps left out), limit 5.0%``; at 28% it passes
   * - clock tree (``scripts/check_clock_tree.tcl``)
     - SS, func, with limits of 300 ps insertion, 40 ps skew and 200 ps
       clock-path slew (``CLOCK_CHECK_MAX_*``)
     - ``FAIL ss func: 16 faults``; 21 clock pins over 200 ps, worst
       292.8 ps at ``clkbuf_leaf_7_clk/A``. At the specification's limits
       all four runs pass
   * - scan shift (``scripts/scan_shift.sh``)
     - ``make scan_shift_bad``: a copy of the final netlist with the scan
       input of one flop of chain 2 taken from chain 3
     - chain 2 fails and the other seven pass; the clean netlist passes
       all eight
   * - view comparison (``scripts/compare_views.tcl``)
     - a copy of the merged SS view with the functional clock-to-output of
       ``res_data[40]`` raised by 20 ps (``runs/views.rst``)
     - ``FAIL func ss: 1 figures off by more than 10.0 ps``, -13.5 ps on
       ``res_data[40]``; the copy passes in shift mode, whose arc was left
       alone, and the clean views pass every corner in both modes
   * - flat timing of the pair (``scripts/flat_timing.tcl``)
     - the pair's SPEF in place of the block's (``doc/pair.rst``)
     - ``loaded nets without parasitics 214213``, with the 336 SRAM read
       data bits that drive no load left out of the count. Before, the
       check also counted those 336 and failed on them on the real inputs,
       where it fails on negative slack anyway. The new count has not run
       on the real inputs yet, which take more than 2.5 GB
       (``runs/abutment.rst``)
   * - timing of the pair through the block's views
       (``scripts/abutment_timing.tcl``)
     - SS views with the functional setup arcs of ``fin_data[42]`` raised
       by 100 ps; views of functional mode only; one net taken out of the
       pair's SPEF; an SDC copy naming a port that does not exist
       (``runs/abutment.rst``)
     - ``ABUTMENT FAIL func_ss: negative slack`` (-28.3 ps at
       ``u_ispr0/fin_data[42]``); ``... has no arc under when :
       "!test_mode"``; ``1 loaded nets without parasitics``; ``Warning
       366``. On the clean inputs func SS, func FF and shift SS pass, and
       shift FF fails on the removal of ``rst_n`` (-20.6 ps)
   * - drop of the placed pair (``scripts/pair_ir_estimate.tcl``)
     - the first pair's placed database with the first grid's feed points;
       then no block report
     - ``Error: static drop over 0.75% on VDD, VSS`` (2.470% and 1.494%,
       as sign-off read them); then ``Error: block's signoff report ...
       is missing``. The new grid passes with 0.294% and 0.341%
   * - rails far from any via (``flow/grid_fix.tcl``)
     - the router's repaired database with the VSS stacks at y = 137.70 um
       under the three straps that stop short of the rail at y = 138.24 um
       taken out (``tests/cases/grid_fix_bad.tcl``, written to
       ``GRID_BAD_OUT``, then the stage with ``FLOW_VARIANT=gridbad``)
     - ``[ERROR FLW-0257] 2 rail stretches without a via could not be
       mended``, after FLW-0251 for each strap without a stack to copy. On
       the real input the stage found the four stretches, mended them and
       passed
