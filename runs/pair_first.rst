First pair on the routed block's views
======================================

The pair flow (``make pair_gds pair_flat_timing``, scripts of commit
ce1f7a6 with the sign-off target of commit 5331500) ran on the hand-off
views that ``make views`` wrote from the block's final database (the
routed block of ``runs/route.rst``, filled and extracted; no ECO). Each
view was written in an OpenROAD session with one corner loaded, from
``constraints/ispr_views.sdc``, which sets no driving cell.

Views against the routed block
------------------------------

``make compare_views`` compares every port arc of each view with the
block's own timing at the same load. FF passes. SS fails on 10 figures
(worst 16.0 ps) and TT on 4 (worst 10.9 ps), all on the clock-to-output of
``res_data[14]``, ``res_data[40]`` and ``res_data[41]``, which the views
give 10 to 16 ps shorter than the block. The cause was not looked into.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - figures (flow's own, SS and FF together)
   * - floorplan
     - two blocks abutted west to east, 98 feeder pins meet by abutment,
       both macros legal; die 304.5 x 232.7 um
   * - power grid
     - 189 feed points on each rail match the bumps at 32.4 um pitch; placed
       estimate 1.19% (VDD) and 1.21% (VSS) at 105 mW a block
   * - clock tree
     - clk latency to the blocks 63.7 ps at SS on both (spread 0.0 ps),
       aclk 62.8 and 59.3 ps (spread 3.5 ps)
   * - port buffers
     - 748 port paths, the slowest ``fin_data[75]`` at 32.0 ps
   * - detailed route
     - 0 violations
   * - final
     - setup -230.3 ps, hold -281.8 ps: the port budgets that the pair's
       SDC takes from sign-off's helper leave out the blocks' inner clock
       latency (``doc/pair.rst``, Timing)

Flat timing
-----------

``make pair_flat_timing`` reads both levels' final netlists and SPEF in
sta, one session for each mode and corner:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS / TNS (ps)
     - hold WNS (ps)
   * - func SS
     - -12.6 / -91.2
     - +7.5
   * - func FF
     - +225.2 / 0
     - -15.2
   * - shift SS
     - +658.2 / 0
     - -20.0
   * - shift FF
     - +769.1 / 0
     - -48.1

The setup and functional hold misses are the block's own paths, in both
copies, as the block's run reads them. The shift hold misses are the
removal checks of the reset synchronizers in both blocks. The feeder link
from ``u_ispr0`` to ``u_ispr1`` meets setup by 372.5 ps (SS) and hold by
76.9 ps (FF). Each run also reports 336 unannotated drivers: read data
bits of the SRAMs that drive no load (``dly_pred_q[10]``, for one, appears
in the SPEF's name map but has no net section). The check counts them as
failures, so it fails on them too.

Sign-off
--------

Run 1, ``signoff run signoff/ispr_pair.toml``, first stopped because the
TT view of the block was not built (the sign-off target did not ask for
it; commit 5331500 adds it) and then ran whole: SIGNOFF FAIL. Apart from
pending rows that no longer had anything to excuse, it failed on slack
(port budgets, as above), lvs (``s_axi0_bresp[0]`` shorted to
``s_axi0_rresp[0]`` and the same in ``u_ispr1``: one tie cell inside the
block drives both constant outputs) and levels (the block's own run was
being rewritten at the time). Its power was 0.33 mW, since the blocks'
Liberty views carry no power and no block run was found.

Run 2, with ``--record``, came after the block's whole run 4 (SIGNOFF
OPEN). Each block then counted with the 101.1 mW of its own run, and the
``ir`` check read 2.47% on VDD (17.3 mV inside ``u_ispr0``) against the
pair's 1.5%, where the flow's placed estimate had read 1.19%
(``doc/pair.rst``, Power grid and bumps). Its verdict and figures are in
``runs/signoff.csv`` and in the README's table.

Run 3, whole and without --record, on the tree of commit 6b00812 (the
pair's ir miss listed, the record row gone), ends SIGNOFF OPEN: 25 checks
pass; ir, lvs, slack and levels are open
(runs/excerpts/signoff_pair_run3.txt).
