Runs of the ispr flow
=====================

Each row is one run of the flow on the full RTL. Up to global placement,
timing is at SS with ideal clocks; from the clock tree on it is over SS and
FF together with propagated clocks (setup from SS, hold from FF), on
placement, global-route or extracted parasitics as the stage has them.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - func WNS / TNS (ps)
     - shift WNS (ps)
     - hold func / shift (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis, four lanes
     - synthesis
     -
     -
     -
     -
     -
     - 19,933 cells (before the scan swap), 1,926 macros (Liberty)
     - synth_first.rst
   * - first placement, four lanes
     - global placement
     - -292.4 / -33,599
     - -831.0
     - +34.6 / -6.6
     -
     -
     -
     - place_first.rst
   * - plain placement, scan enable tree
     - global placement
     - -822.1 / -345,720
     - +166.2
     - +37.0 / -7.9
     -
     -
     -
     - place_first.rst
   * - plain placement, ABC buffers removed
     - global placement
     - -1238.7 / -1,229,520
     - +385.2
     - +27.0 / -3.3
     -
     -
     -
     - place_first.rst
   * - timing-driven, tree after placement, four lanes
     - global placement, early sign-off PARTIAL
     - -233.5 / -28,260
     - +526.3
     - +32.7 / +3.2
     -
     -
     - 21,767 cells, 1,986 macros (LEF)
     - place_first.rst
   * - trial synthesis at four and two lanes (commit f13d209, variants lanes4 and lanes2)
     - synthesis
     -
     -
     -
     -
     -
     - 144,256 and 98,978 cells; 20,943 and 15,450 um2
     - lanes.rst
   * - two lanes, before the enable tree on placed pins (commit 11654f9, variant lanes2)
     - global placement
     - -42.9 / -105
     - -3,835.5
     - +31.6 / -6.9
     -
     -
     -
     - place_lanes2.rst
   * - two lanes, denser power grid (CI flow of commits 6eda675 and 2624ebd)
     - global placement, floorplan check passed
     - +0.8 / 0
     - +561.6
     - +11.8 / -3.7
     -
     -
     - 14,778 cells, 1,986 macros (LEF)
     - ir_probe.rst, place_lanes2.rst
   * - scan stitched after global placement (flow of commit 165537c)
     - global placement
     - -4.1 / -6.5
     -
     - +11.8 /
     -
     -
     -
     - clock_tree.rst
   * - clock trees of clk and aclk, repair at SS and FF (flow of commit 372c3db)
     - clock tree
     - +1.6 / 0
     -
     - +9.7 /
     -
     -
     -
     - clock_tree.rst
   * - global route (flow of commit 372c3db)
     - global route
     - -9.6 / -38.2 (-48.6 / -6,777 before repair)
     -
     - -12.8 /
     - none (M2 43%, M3 53%)
     -
     -
     - route.rst
   * - detailed route, 12 threads, 30 iterations (flow of commit 294439b)
     - detailed route
     -
     -
     -
     -
     - 1 (M4 spacing)
     -
     - route.rst
   * - final: fill and extraction of the routed database (commit 945b7de before its ECO chain); whole sign-off runs 1 to 4
     - final, GDS, sign-off FAIL (run 1), then OPEN (run 4)
     - -12.6 / -45.6
     - shift hold and removal: see hold
     - -15.2 / -71.2 (removal at the reset synchronizers)
     - none
     - 1 (router and sign-off routing); DRC deck clean
     - 15,910 um2 of cells, die 30,937 um2
     - signoff_first.rst, signoff.csv
   * - ECO on the routed database, two attempts
     - repair done, routing failed
     - -12.6 / -45.6 before
     -
     - +5.0 by the flow, not extracted
     -
     - out of memory; then 2.2 million in the first iteration, stopped
     -
     - eco_first.rst
   * - pair on the final block views: floorplan to GDS, flat timing, whole sign-off runs 1 to 3
     - pair final, GDS; flat timing FAIL; sign-off FAIL (runs 1, 2), OPEN (run 3)
     - flat -12.6 / -91.2 (the block's own paths, twice)
     - flat shift hold -48.1 (reset removal)
     - flat +7.5 SS / -15.2 FF
     - none
     -
     -
     - pair_first.rst
   * - pair grid for the 0.75% drop: power grid and placement of the pair in a scratch copy, drop estimated as sign-off computes it
     - pair placement
     - +126.1 / 0 (pair's own paths)
     -
     - +104.2 /
     -
     -
     -
     - pair_ir.rst
   * - pair through the block's views of both modes, budgets from the blocks' registers, four runs of ``make pair_abutment``
     - timing only; FAIL (shift FF hold)
     - +71.7 / 0 (port paths and the feeder link)
     - +679.9
     - +27.8 FF / -20.6 FF
     -
     -
     -
     - abutment.rst
   * - rebuild with every known fix (commits 953dad6 to 952287b): synthesis to global routing, repair of both modes; detailed route ended after its second iteration
     - global route, both modes repaired; detailed route 30,486 then 4,245 violations, not finished
     - -4.1 / -4.1 (global-route parasitics)
     - +526.2
     - +7.8 / -4.2 (shift before the functional repair)
     - none (M2 51.6%, M3 56.7%)
     -
     - 97,407 cells from synthesis (Yosys)
     - rebuild.rst, grid.rst
   * - rebuild on a replaced machine (flow of commit 271b330): synthesis to detailed route, then fill, extraction and a scratch sign-off run of the routed database before its ECO; ECO shift session (commit of this record)
     - detailed route, 0 violations after iteration 8 (3 h 19 min, 43.4 GB); sign-off FAIL before the ECO (drc, slack, clocks, electrical; 24 passed)
     - -11.1 / -29.1 (sign-off, extracted)
     - +554.6 (flow's extraction)
     - -0.8 / -0.8 (sign-off); +5.0 shift after the ECO's shift session, whose routing met 1,241,444 violations in its first iteration and was stopped
     - none
     - 0 (router and sign-off routing); drc deck: 1 grid via (V7.AUX.1)
     - 15,617 um2 of cells; IR 0.338% VDD, 0.889% VSS; 101.1 mW
     - rebuild.rst
   * - ECO chain on the routed rebuild (flow of commit 5b9875f; the shift session under commit b83272b): clock, shift and functional sessions, each routed with the kept wires held; final, GDS and the block's recorded sign-off run (``--record``)
     - final database after the ECO; sign-off FAIL, 22 checks passed: the failures of slack, electrical, clocks and ir are only their pending rows, which are now removed; routing and drc open
     - +5.7 / 0 (sign-off, extracted)
     - +555.0 (sign-off SS)
     - +4.4 / +4.4 (sign-off, FF)
     - none
     - router's check: 229 corner-to-corner spacing markers (76 M2, 151 M3, 2 M4); drc deck: 25 M2.S.6 and 46 M3.S.6 in 66 sampled windows; lvs passes
     - 15,635 um2 of cells; IR 0.891%; 101.2 mW; TT clock pin slew 56.0 ps; clock check fails (SS insertion 387.4 ps, skew 97.8 ps)
     - eco.rst
   * - ECO chain from the routed rebuild with the clock latency stage and the router's checker (scripts of commit cde267e and after, run in parts; see eco.rst, The chain of this record): clock, latency, shift and functional sessions, functional routing with two check rounds; stopped
     - functional routing, round 1; no final database
     - +8.0 / 0 (ECO session, extracted)
     - +554.6 (ECO session)
     - +5.0 / +5.0 (ECO sessions, FF)
     - none
     - router's checker: 277 corner spacing markers after round 0, 259 new ones after round 1
     - clk at SS 363.5 ps of insertion and 92.5 ps of skew after the latency stage (395.9 and 106.4 before it)
     - eco.rst
   * - the stopped chain taken to GDS (commit 5e936dd and after): functional stage end, the router's repair with nothing held (``flow/route_fix.tcl``), final stage with the SRAM feed arrays trimmed and hold swaps; the block's sign-off run (not recorded)
     - final database; sign-off FAIL, 26 passed: routing and drc fail only on their pending rows, clocks fails on two register clock pins at TT (68.0 and 63.8 ps against 60)
     - +9.8 / 0 (sign-off, extracted)
     - +553.7 (flow's extraction)
     - +2.5 / +2.5 (sign-off FF; flow's extraction); -6.8 before the 42 hold swaps
     - none
     - router's repair: 2,946 markers of its incremental step, 0 after six repair steps; sign-off routing 0 violations; drc deck 0 in 66 sampled windows
     - 15,633 um2 of cells; IR 0.897%; 101.2 mW; clock check fails (SS insertion 366.8 ps, skew 93.6 ps; FF skew 83.8 ps)
     - eco.rst
   * - pair on the final block's views (flow of commit e941af3): synthesis to GDS, flat timing, timing through the views, sign-off run (not recorded; record renewed by an --only run)
     - pair GDS; sign-off FAIL, 23 passed: ir and lvs pass (pending rows removed), drc fails, slack open on its tool: row, levels open
     - +5.7 / 0 (flat, SS); +84.9 through the views
     - +512.3 (flat, SS)
     - +3.7 / +3.7 (flat, FF); +27.2 through the views
     - none
     - routing clean; drc deck: 30 M2.S.6, 56 M3.S.6, 30 M4.S.2 in 149 sampled windows
     - IR 0.32% VDD, 0.34% VSS; 202.8 mW
     - pair_rebuild.rst
   * - clock round of the router's repair (commit 919f7fe): leaf driver moved to its loads, pass on the repaired database, final stage with hold swaps; the block's sign-off run, recorded
     - final database; SIGNOFF PASS ispr, 28 passed
     - +10.0 / 0 (sign-off, extracted)
     - +553.7 (flow's extraction)
     - +2.6 / +2.6 (sign-off FF; flow's extraction); -6.1 before the 69 hold swaps
     - none
     - router's repair: 1,139 markers of its incremental step, 0 after four repair steps; sign-off routing 0 violations; drc deck 0 in 66 sampled windows
     - 15,633 um2 of cells; IR 0.898%; 101.2 mW; TT clock pins 49.3 ps at most; clock check fails (SS insertion 367.4 ps, skew 94.3 ps; FF skew 84.3 ps)
     - eco.rst
   * - pair on the signed-off block's views (tree of the commit that records it): pair floorplan to GDS, flat timing, timing through the views, two sign-off runs, both recorded
     - pair GDS; SIGNOFF OPEN ispr_pair, 27 passed, open: slack on its tool: row (first run FAIL only on the drc and levels pending rows, then removed)
     - +10.0 / 0 (flat, SS); +73.7 through the views
     - +511.0 (flat, SS)
     - +2.6 / +2.6 (flat, FF); +29.4 through the views
     - none
     - routing clean; drc deck 0 in 149 sampled windows
     - IR 0.321% VDD, 0.341% VSS; 202.8 mW; 85 pins differ from flat timing by more than 10 ps through the views, not traced
     - pair_rebuild.rst
   * - clean clone, tree without its rule (commits 37cbb6d to ae4b069): synthesis to global route, detailed route, ECO chain, router's repair with its new insertion round, final; ``make signoff``; the block's recorded and release runs and the pair's recorded run from a second clone of ae4b069
     - final database; SIGNOFF PASS ispr, 28 passed (recorded), 29 passed with the release bars; pair SIGNOFF OPEN ispr_pair, 27 passed, open: slack on its tool: row (recorded)
     - +12.7 / 0 (sign-off, extracted)
     - +556.6 (sign-off SS)
     - +2.7 / +2.7 (sign-off FF), no swap; pair flat func FF -2.1 (aclk to clk in u_axi)
     - none
     - detailed route 17 min, 2 violations left to the ECO; router's repair 2 then 100 markers, 0 after one step each; sign-off routing 0; drc deck 0 in 66 sampled windows
     - 15,573 um2 of cells; IR 0.886%; 101.05 mW; TT clock pins 49.2 ps; clock check passes (SS 291.6 to 347.3 ps, skew 55.6 ps; FF skew 43.7 ps); views within 8.0 ps
     - eco.rst
   * - clean clone, final stage with 12 ps between the clocks (commits aa24908 to b7fbd0b): ``make final``, then ``make signoff`` from the final database, with the release bars
     - final database and the pair; SIGNOFF PASS ispr, 28 passed (lock not applicable there); pair SIGNOFF OPEN, open: slack on its tool: row; the pair's release run fails on it
     - +12.7 / 0 (sign-off, extracted)
     - +556.6 (sign-off SS)
     - +2.7 / +2.7 (sign-off FF), 26 / 14 swaps; pair flat FF +2.7 / +2.7
     - none
     - sign-off routing 0; drc deck 0 in 66 sampled windows
     - as the row above; pair flat timing and abutment pass; 83 of the compared pins differ from flat timing by more than 10 ps (28 without derates), traced by group
     - eco.rst, abutment.rst
   * - release 1.0 (commit 3906746): a clean clone with an empty build folder, one ``make signoff`` from synthesis through every sign-off run, check, the hand-off and the release bars
     - both levels to GDS; SIGNOFF PASS ispr, 29 passed (and with the release bars); pair SIGNOFF OPEN ispr_pair, open: slack on its tool: row, so its release run fails
     - +12.7 / 0 (sign-off, extracted)
     - +556.6 (sign-off SS)
     - +2.7 / +2.7 (sign-off FF); pair flat FF +2.7 / +2.7
     - none
     - sign-off routing 0; drc deck 0 in 66 sampled windows; every stage's log equal to the clean clone's chain, the final netlist byte for byte
     - 15,573 um2 of cells; IR 0.886%; 101.05 mW; clock check passes (SS 291.6 to 347.3 ps); views within 8.0 ps; pair flat and abutment pass
     - release.rst
   * - models that hold in a parent, trials on release 1.0's databases (commits 836c344 and after): views at the parent's input slews with check values from the block's derated timing, budgets from the stated mean latency, every block pin compared path by path with flat timing
     - views, comparison
     -
     -
     -
     -
     -
     - 128 of 7,568 pin checks over 10 ps, all on the unbuffered scan links (4,163 with release 1.0's models); ``compare_views`` within 3.3 ps at SS and FF
     - models.rst
   * - rebuild on the 143.424 um outline, development chain (a clone of commit b617a20 and later; released synthesis, stages from the floorplan; clock ECO and router's repair changed for two clock nets): final, GDS, the block's recorded sign-off run, the project's checks
     - final database; SIGNOFF PASS ispr, 28 passed (recorded); clock check fails at SS
     - +19.0 / 0 (sign-off, extracted)
     - +525.4 (sign-off SS)
     - +2.5 / +2.5 (sign-off FF), 125 swaps in func; 12.3 between the clocks
     - none
     - detailed route 0 after 8 iterations (31 min); sign-off routing and drc pass
     - 15,488 um2 of cells; IR 1.199% (VSS); 99.60 mW; TT clock pins 56.0 ps; clk at SS up to 351.3 ps, aclk 375.3 ps, skew 97.2 ps
     - outline.rst
   * - tree stage on the rebuild's placement, gates split by extent of 40, 60 and 90 um (scratch variants, tree stage only)
     - tree and its repair
     - +4.8 / 0 at 90 um (placement estimate)
     -
     - +7.7 (FF) at 90 um
     - none
     -
     - latest group before balancing 336.9, 349.9 and 316.5 ps (count only: 370.6 ps)
     - outline.rst
   * - rebuild with the split by extent, development chain from the tree stage (commit 50cdcb0): final, GDS, the block's recorded sign-off run, the project's checks
     - final database; SIGNOFF PASS ispr, 28 passed (recorded); clock check passes
     - +2.7 / 0 (sign-off, extracted)
     - +554.1 (final stage SS)
     - +2.6 / +2.6 (sign-off FF), 95 swaps in func; 13.7 between the clocks
     - none
     - sign-off routing and drc pass; the shift ECO's routing left six M4 end-of-line markers, which the router's repair cleared (168 markers before it, 0 after)
     - 15,524 um2 of cells; IR 0.496% (VSS); 99.75 mW; TT clock pins 56.2 ps; clk at SS 270.7 to 338.6 ps, skew 67.9 ps over both clocks
     - outline.rst
   * - the pair on the rebuild with the split by extent (commit 50cdcb0): pair flow, recorded sign-off run, flat timing, timing through the views, comparison with flat timing, clock offsets
     - pair GDS; SIGNOFF OPEN ispr_pair, 27 passed, open: slack on its tool: row (-283.8 / -291.9 ps at SS)
     - flat +2.7 / 0; through the views +81.4
     - flat +509.5
     - flat +2.6 / +2.6 (FF); through the views +7.8 / +7.8
     - none
     - sign-off routing, drc and lvs pass
     - IR 0.336%; 199.9 mW; models against flat timing: 0 of 7,568 pin checks over 10 ps (9.8 ps at most); clock pins inside the block's bound
     - outline.rst
   * - grid with its cut-outs half a rail pitch inside the macro halos (branch grid-rails, commit d1dc45f), second development chain from the grid stage
     - shift ECO; stopped by its timing gate
     -
     - +554.1
     - shift -1.3 after the ECO's routing (+5.1 before)
     - none
     -
     - rail ends without a via: 0.83 um at most (8.7 to 19.2 um on the released grid)
     - outline.rst
   * - repaired RTL (commits ddf8507, 58e4c85), development chain from synthesis on the 143.424 um outline (stages to the route at commit 58e4c85)
     - shift ECO; stopped by its slew gate
     - +4.8 / 0 (global route)
     - +528.5
     - shift -21.0 before the ECO
     - none
     - detailed route 0 violations after 8 iterations (25 min 53 s, 16.6 GB)
     - 97,895 synthesized cells; 55.32% at the floorplan; 18 slew violations on one net of 87 pins after the slew repair (327 ps at FF)
     - rtl_repair.rst
   * - the same chain, ECO stage with nets over their slew limit split (commit ddd5b75)
     - functional ECO's routing; stopped by its timing gate
     - +3.2 before the routing, -2.2 / -3.2 after it (extracted)
     - +531.8 after its routing
     - +5.0 (func) / +3.2 (shift) after the routing
     - none
     - the router's checker: 836 markers, 616 after its second round
     - clk at SS after the latency ECO 349.5 ps, skew 76.9 ps; the worst path crosses a BUFx24 driving 83 pins with 122.8 ps of wire delay
     - rtl_repair.rst
   * - the same chain from the shift ECO, with the split of many-load nets near setup (commit cce6215), router's repair and final stage at commit 6cd6980
     - GDS; SIGNOFF FAIL ispr, 27 passed, failed: ir
     - +7.4 before the functional ECO's routing, +8.3 after it; +8.4 at sign-off
     - +531.5 (sign-off)
     - +0.7 / +0.7 at FF after 367 + 8 threshold-voltage swaps (-11.3 before them)
     - none
     - router's repair: 0 markers after five passes; sign-off drc 0 markers
     - IR 1.398% on VSS at a clock delay buffer on the rail at y = 138.24 um; clk at SS 272.9 to 339.9 ps, aclk 319.2 to 332.2 ps; 15,590 um2; the pair: levels fails with the block, models against flat timing 1 pin over 10 ps (24.6 ps)
     - rtl_repair.rst
   * - the same layout with the grid repair stage (commit db187d5) from the router's repair, final stage and GDS
     - GDS; SIGNOFF PASS ispr, 28 passed
     - +8.4 / 0 (sign-off)
     - +531.5 (sign-off)
     - +0.7 / +0.7 at FF after the same 367 + 8 swaps
     - none
     - grid repair: 27 router markers against its 18 via stacks, 0 after one repair step (10 min); sign-off drc 0 markers
     - IR 0.504% on VSS (3.53 mV), 100.7 mW; worst TT clock pin 59.46 ps; 15,590 um2; 8.6% SLVT
     - rtl_repair.rst
   * - the pair on that block, with the views split by strap value (commit 932eab0)
     - pair GDS; SIGNOFF OPEN ispr_pair, 27 passed, open: slack on its tool: row (-320.6 / -313.1 ps at SS)
     - flat +8.4 / 0; through the views +39.9
     - flat +492.9
     - flat +0.7 / +0.7 (FF); through the views +8.7 / +8.7
     - none
     - sign-off routing, drc and lvs pass
     - IR 0.339%; 201.8 mW; models against flat timing: 0 of 7,568 pin checks over 10 ps (-9.6 ps at most); clock pins inside the block's bound
     - rtl_repair.rst

The bring-up on a trial top and the failing runs of every check are in
flow_bringup.rst and flow_checks.rst.
