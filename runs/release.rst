Release 1.0
===========

Release 1.0 of the ``ispr`` block is commit 3906746. A clean clone of
that commit, beside the working checkout (so that the sign-off command
compares the lock), with its ``build/`` a link to an empty folder, ran
``make signoff`` once: every level from synthesis to GDS with the ECO
stage, ``signoff run`` on both levels, the project's own checks, the
views and their comparison, the pair's flat timing and its timing
through the views, ``make handoff``, and then ``signoff run --release``
on each level. The commits after 3906746 change records and documents
only (``runs/``, ``doc/``, ``README.md``, ``signoff/pending``'s text);
no stage, script, constraint or configuration that the run reads.

The block is signed off: its sign-off run and its run with the release
bars end SIGNOFF PASS. The pair is **not signed off**: its sign-off run
ends SIGNOFF OPEN, open only on its ``tool:`` slack row (the sign-off
command counts the pair's port budgets from the clock edge at the pair's
ports, since the pair has no register of its own, while the blocks'
registers see that edge about 385 ps later at SS), so its run with the
release bars fails on that row. The pair's flat timing and its timing
through the block's views, which count the budgets from the blocks'
registers, pass at SS and FF in both modes.

The run
-------

The clone's ``make signoff`` started at 17:19 UTC on 2026-12-26 and
ended at 22:01, after 4 h 41 min, with ``make signoff: failed:
release-pair``, the one part expected to fail. The flow's stages ran on four threads each and the router on
twelve, as the Makefile pins them, beside other runs of the machine (the
chain of ``runs/eco.rst`` in another clone, and the project's CI on a
third):

.. list-table::
   :header-rows: 1

   * - stage
     - finished (UTC)
     - time
   * - four-state check, synthesis, floorplan, grid, scan swap
     - 17:25
     - 6 min
   * - placement, floorplan check
     - 17:33
     - 7 min
   * - clock tree and its shift-mode repair
     - 17:47
     - 14 min
   * - global route, both modes repaired
     - 18:22
     - 35 min
   * - detailed route (19 min 49 s of routing, peak 16.7 GB)
     - 18:45
     - 23 min
   * - ECO stage: clock, latency, shift and functional ECOs with their
       routing, the router's checker
     - 19:43
     - 58 min
   * - router's repair with its clock and insertion rounds
     - 20:11
     - 28 min
   * - final stage (hold swaps) and GDS
     - 20:23
     - 12 min
   * - the block's sign-off run
     - 20:37
     - 14 min
   * - SLVT share, scan shift and its bad inputs, clock check, views,
       view comparison, the pair from synthesis to GDS
     - 21:03
     - 26 min
   * - the pair's sign-off run, flat timing, abutment run, hand-off,
       the two runs with the release bars
     - 22:01
     - 58 min

Every stage's log up to the final database reads the same as that of the
chain with the committed final stage, run in the first clean clone
(``runs/eco.rst``; times and memory aside), and the final database's
netlist and DEF are the same byte for byte. Its SPEF differs only in the
date line, its GDS only in the date records of the library and its
structures (compared record by record, by hand).

.. list-table::
   :header-rows: 1

   * - part of ``make signoff``
     - verdict
     - figures
   * - ``xcheck``
     - pass
     - XCHECK PASS: 1,997 ``clk`` samples, 512 result beats, 12 words
       through, no control output unknown after reset
   * - ``floorplan_check``
     - pass
     - utilization 55.23% of 30,013.4 um2 against 56%; no two ports on
       one net
   * - ``signoff run signoff/ispr.toml``
     - **SIGNOFF PASS ispr, 29 passed**
     - lock compared; not applicable: frozen, antenna, rebuilt, levels,
       faults
   * - ``check_vt_final``
     - pass
     - 7.6% SLVT (7,835 of 103,174 logic cells), limit 28%
   * - ``scan_shift``, ``scan_shift_bad``, ``scan_chains_bad``
     - pass
     - SCAN SHIFT PASS 8 chains; the netlist with a broken chain fails on
       chain 2 alone, and the floorplan check fails the chain that mixes
       clocks
   * - ``clock_check``
     - pass at SS and FF in both modes
     - clk at SS 291.6 to 347.3 ps, skew 55.6 ps; at FF 201.9 to 245.5 ps,
       skew 43.7 ps; aclk at SS 320.0 to 333.5 ps, at FF 213.7 to 222.7 ps
   * - ``views``, ``compare_views``
     - pass at SS, TT and FF in both modes
     - worst differences 8.0, 5.4 and 4.2 ps in func mode, 8.0, 4.7 and
       3.1 ps in shift mode
   * - ``signoff run signoff/ispr_pair.toml``
     - **SIGNOFF OPEN ispr_pair, 28 passed; open: slack**
     - the ``tool:`` row; lock compared; not applicable: frozen, antenna,
       rebuilt, goals, faults
   * - ``pair_flat_timing``
     - pass in all four runs
     - func SS setup +12.7 ps, hold +20.2 ps; func FF setup +237.4 ps,
       hold +2.7 ps; shift SS setup +515.4 ps; shift FF setup +709.3 ps,
       hold +2.7 ps; no loaded net without parasitics
   * - ``pair_abutment``
     - pass in all four runs
     - func SS setup +95.2 ps, hold +62.1 ps; func FF setup +235.7 ps,
       hold +25.6 ps; shift SS setup +542.1 ps; shift FF setup
       +727.0 ps, hold +25.6 ps
   * - ``handoff``
     - pass
     - ``MANIFEST``: 17 files, commit 3906746, tree clean; the Liberty
       models, LEF and netlists carry the same sha256 as those of the
       first clean clone's chain
   * - ``signoff run signoff/ispr.toml --release``
     - **SIGNOFF PASS ispr, 29 passed**
     - lock compared; not applicable: frozen, antenna, rebuilt, levels,
       faults
   * - ``signoff run signoff/ispr_pair.toml --release``
     - **SIGNOFF FAIL ispr_pair, 28 passed; failed: slack**
     - with the release bars nothing may be open, so the ``tool:`` row
       fails; every other check passes, lock compared

Figures
-------

From the sign-off runs of the release and the project's checks of the
same databases:

.. list-table::
   :header-rows: 1

   * - figure
     - block (``ispr``)
     - pair (``ispr_pair``)
   * - setup WNS, func SS
     - +12.727 ps
     - -284.4 ps on the ``tool:`` row; flat +12.7 ps
   * - hold WNS
     - +2.725 ps at FF, both modes (+20.2 ps at SS)
     - -279.3 ps on the ``tool:`` row; flat +2.7 ps at FF
   * - shift setup, SS
     - +556.6 ps
     - +542.1 ps; flat +515.4 ps
   * - clock pin slew at TT
     - 49.2 ps at most
     -
   * - port skew (registers on port paths)
     - 32.3 ps at most
     -
   * - mean register arrival at SS (sign-off)
     - clk 317.6 ps, aclk 319.7 ps
     -
   * - static IR drop
     - 0.886% on VSS (6.2 mV), 0.421% on VDD; limit 1.25%
     - 0.341% on VSS, 0.321% on VDD; limit 0.75%
   * - power at the workload, TT
     - 101.05 mW (54.3 mW in the SRAMs)
     - 202.4 mW
   * - routing, drc deck
     - 0 violations; 0 markers in 66 sampled windows
     - 0 violations; 0 markers
   * - cells
     - 97,400 synthesized at LANES = 2; 103,174 placed; 15,573.3 um2 of
       cells in 30,013.4 um2 of core
     - 754 placed cells of its own (the two blocks aside)
   * - die
     - 143.586 x 215.46 um (30,937 um2)
     - 304.452 x 232.74 um
   * - coverage
     - 99.83% of lines, 99.27% of branches
     - 99.32% of lines, 97.80% of branches

``runs/signoff.csv`` was not written again with ``--record``: the
release's sign-off runs compared every recorded figure with it in their
record check, which passed (block 19 of 19 items, pair 15 of 15). Its
rows come from the recorded runs of commit ae4b069 (``runs/eco.rst``, The
chain from a clean clone), and the release's block figures equal them as
recorded (setup +0.012727 ns, hold +0.002725 ns, 101.05 mW, 15,573.3 um2
of cells).

What the release contains
-------------------------

``make handoff`` wrote ``build/handoff/`` with its ``MANIFEST`` (17 files,
commit 3906746, tree clean): the filled GDS, the LEF, the Liberty models
at SS, TT and FF with their early views (one model for each corner, with
arcs of both modes under ``when`` conditions on ``test_mode``), SPEF of
the final database at SS and FF (the kit's extraction rules hold one
process corner, so both carry the same values, and TT would too; no TT
file is written), the final netlist with and without its physical cells,
the SDC of both modes with their common part and the views' wrapper, and
the pin order. None of these files is committed. How to place, connect
and time four instances is in *Integration notes*. The manifest's lines
(file, bytes, sha256) are in ``runs/excerpts/manifest_1.0.txt``, added
after the release so that a later run of the same commit can be set
beside it. The SPEF and GDS files carry a date, so their checksums differ
from run to run. Between the two clean chains of this commit the final
netlist and DEF were byte-identical; the other hand-off files were not
compared then.

What stays open
---------------

- The pair's ``slack`` row in ``signoff/pending`` (``tool:``): sign-off
  counts the pair's port budgets from its clock ports. Stand-ins: the
  pair's flat timing and its timing through the views (above).
- Timing through the models reads port paths up to 42 ps more optimistic
  than flat timing (26 ps without derates), from the parent's derate that
  does not reach the models' check arcs, the reference edge that the run
  takes from the models' clock-tree range, and the ideal input edge of
  the models' tables (``runs/abutment.rst``, On the release's databases,
  pin by pin). A chip that times its port paths through the models alone
  needs that margin.
- Cell count: 97,400 synthesized cells at LANES = 2, about twice the
  specification's estimate of 50,000 (under the limit file's 100,000).
- The clock check's margin at SS is 2.7 ps (347.3 ps against 350 ps, on
  the transpose banks), and the block's hold between ``clk`` and ``aclk``
  keeps 12 ps for a parent whose trees to the two clock pins run apart
  (*Integration notes*, Open items).
