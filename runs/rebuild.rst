Rebuild with every known fix
============================

The block was rebuilt once from synthesis with the fixes whose causes the
first whole sign-off runs had shown (``runs/signoff_first.rst``), rather
than patching the routed database. LANES stays 2 and every unit is as it
was, apart from the two declarations below. This record covers synthesis to
global routing; the routed figures follow in ``runs/runs.rst`` once the
route stage has run.

Port drivers and the 1.371 ns slew
----------------------------------

Synthesis ran ``hilomap -singleton``, so one ``TIELOx1`` drove every
constant-zero pin of the block. The pair's lvs found two output ports of the
block shorted through it (``s_axi_bresp[0]`` and ``s_axi_rresp[0]``), and
the same net was the data pin at 1.371 ns that the electrical check
reported. Read from the final database, its loads ran from the top of the
die to the middle::

    _173033_ TIELOx1_ASAP7_75t_L ... 68904 212490 PLACED
    u_dly_pred.u_macro fakeregfile_128x64 ... 1080 2160 LOCKED
    u_dly_src.u_macro fakeregfile_128x64 ... 1080 108000 LOCKED
    u_quant.g_lane\[0\].partial\[466\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L ... 76572 204660 PLACED
    u_quant.g_lane\[0\].partial\[493\]$_SDFF_PN0_ SDFHx1_ASAP7_75t_L ... 76356 138240 PLACED

``repair_design`` leaves constant nets alone, so nothing in the flow saw it.
Synthesis now gives every constant pin a tie cell of its own (293 tie-low
and 198 tie-high cells), and scan stitching removes the tie cells of the
scan outputs once their ports are taken off. The floorplan check fails when
a net carries more than one port. On the first placed database it failed::

    FAIL  ports/own_net                1 nets carry more than one port {scan_tie_low: s_axi_bresp[0], s_axi_rresp[0]}

and on the rebuild it passes (0 nets).

Transpose banks
---------------

The two transpose banks of each DST core were unpacked arrays, which
synthesis mapped through a memory of two 512-bit words and whose flops then
lost their entry names. They are now packed arrays
(``logic [63:0][COEF_BITS-1:0]``), the same storage in the same order, and
the rtl check proves them without the ``[[retimed]]`` entry::

    PASS  rtl          6 of 6 items passed, 287 s

Synthesis gives 97,407 cells (Yosys statistics, tie cells included),
against 99,470 in sign-off's count of the first pass; the sign-off figure of
the rebuild is recorded with its run.

Timing repair before routing
----------------------------

The first pass repaired with ``scan_en`` and ``test_mode`` free after the
tree and after global routing, so that hold repair would see the scan hops.
With ``test_mode`` free the test-mode bypass paths missed by 175 ps, which
sign-off's functional mode never times. The setup repair at global routing
spent its passes on them::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -179.591 |   -10061.4 |    -7425.7 |    390 | res_valid
     406* |       0 |     167 |       59 |      8 |    33 |    +0.1% | -174.850 |    -9556.7 |     -955.3 |    390 | res_valid

and the hold repair could not add delay on paths whose setup slack read
negative. It ended at -9.6 ps setup and -12.8 ps hold, and sign-off read
-12.6 and -15.2 ps.

Each stage now repairs the functional mode as sign-off times it, case
analysis held, and the shift mode in a session of its own
(``flow/cts_shift.tcl``, and ``flow/grt.tcl`` with ``GRT_MODE=shift`` ahead
of ``GRT_MODE=func``): slew, hold of the scan hops, and removal at the reset
synchronizers, where delay cells go ahead of the flops because the resizer
does not buffer a path from an input port. Endpoints that ``repair_timing
-hold`` leaves short get delay cells in front of the pin.

The margins at global routing come from the first routed block, whose
endpoint slacks we read at global-route parasitics and after extraction
(``scripts/slack_gap.tcl``, the same cells in both):

.. list-table::
   :header-rows: 1

   * - check
     - endpoints compared
     - extracted worse than global route by (ps)
   * - setup at SS, endpoints within 30 ps of failing
     - 139
     - mean 1.0, 95th percentile 18.8, largest 21.2
   * - hold at FF
     - 2,724
     - mean 0.5, 95th percentile 6.9, 99th 16.6, largest 28.5

Setup is repaired to 20 ps at global routing (specification, Margins).
Hold was first set to 20 ps too, but the scan flops time their SI pin
whatever the scan enable holds, so the scan hops count in both modes, and
about 12,300 of them fell short at global routing (12,285 in shift mode,
12,313 in the functional mode), each taking a buffer. The repair ran for
over ten minutes on one endpoint it could not mend::

    [INFO RSZ-0046] Found 12313 endpoints with hold violations.
      290 |       0 |     670 |            0 |    +0.3% | -30.913 | -41.118 | u_fdst.u_core.u_transpose.write_bank[66]$_DFFE_PP_/SI

Both runs were stopped. Hold is now repaired to 8 ps at global routing in
both modes, and the ECO on extracted values repairs the rest to 5 ps. The
setting ``grt_hold_margin`` (20 ps) is no longer read; it goes with the
next change of the flow settings, which reruns every stage.

Clock tree
----------

With the packed banks and the new grid, the first tree of the rebuild read
431 to 490 ps at placement parasitics after the leaf balancing, against
350 ps allowed. Two causes showed in the balancing, run step by step on the
tree's database:

- The SRAM clock pins were hung after the tree on the input net of the
  nearest free-running register leaf. For the west column that net came
  from a buffer 90 um east, and the macro branches set the latest arrival
  (from 281 ps to 352 ps at the macro leaf buffer once legalized). They
  now stay on the tree, which clocks them early, and the balancing delays
  them beside the macro.
- Under one clock gate, the 2,174 registers of reconstruction took a
  subtree that set the latest leaf of the rest (362 ps before balancing).
  Gates above 500 registers are now split into copies that share clock,
  enable and test enable, one per patch of their registers (7 gates, 15
  copies).

The balancing's delay chains also stand at even steps between the net's
driver and its loads, instead of in a heap that legalization spread out.

.. list-table::
   :header-rows: 1

   * - tree
     - latest leaf before balancing (ps)
     - after balancing, min to max (ps)
     - skew (ps)
   * - first rebuild
     - 362.4
     - 431 to 490
     - 59.1
   * - SRAM pins on the tree
     - 369.7
     - 353.9 to 399.7
     - 45.8
   * - and large gates split (in the flow)
     - 341.4
     - 317.6 to 363.8
     - 46.2

These are placement estimates at SS. On the first routed block the
extracted tree read 24 ps below the estimate at its latest leaf (339.5
against 363 ps), and the clock check on the final database judges it.

Routing
-------

The first detailed route took 2 h 44 min on 12 threads and 41.8 GB. Its
first iteration left 31,426 violations, nine in ten of them on M2 and M3,
where 74% of the wire lay; M6 and M7 carried under 2%::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       79      0    756      0   2395      0    297      0    344
    Recheck             40      0   5521      0   3346      0    645      0     89
    Short                0      1   2582    122    825     14    178     41    133
    eolKeepOut           0      0   9396      0   1225      0    481      0     87

Global routing now leaves more of M2 and M3 free (adjustments 0.45 on M2,
0.35 on M3, 0.25 on M4, 0.2 on M5 and 0.15 on M6 and M7, against 0.25
everywhere). On the trial global route after the tree it ended with no
overflow, M2 at 51.5% and M3 at 56.9% of their smaller capacity, and M4 and
M5 at 23.8% and 26.2%, about twice the first pass's share.

The one marker left by the first route sat at the seam of ``u_src0`` and
``u_src1``, whose read data pins met there. The west column now keeps one
grid step (2.16 um) between its macros; the east column stays abutted,
since a gap there took its stack to 88.5 um, over the 85 um of the floorplan
check.

Stage figures
-------------

Slack over SS and FF together, setup from SS and hold from FF, at the
stage's own parasitics, after its repair (the rows marked unrepaired are
before it):

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - repair
   * - placement
     - func
     - -59.8 / -445.7 (ideal clocks)
     - 11.0
     - slew only
   * - clock tree
     - func
     - 2.0 / 0
     - 9.6
     - 69 buffers, 133 cells resized, 3,162 hold buffers
   * - clock tree, unrepaired
     - shift
     - 581.6 / 0
     - -61.1
     -
   * - clock tree
     - shift
     - 500.0 / 0
     - 9.8
     - 42 slew buffers, 38 hold buffers; removal 11.4 ps (``rst_n``) and
       15.5 ps (``aresetn``) with no delay cell
   * - global route, unrepaired
     - shift
     - 526.2 / 0
     - -22.0
     -
   * - global route
     - shift
     - 526.2 / 0
     - -4.2
     - 64 slew buffers, 181 hold buffers; removal 17.9 and 21.9 ps
   * - global route, unrepaired
     - func
     - -59.1 / -2,975.1
     - -67.4
     -
   * - global route
     - func
     - -4.1 / -4.1
     - 7.8
     - 323 buffers, 845 cells resized (568 by threshold voltage), 20
       cloned, 500 hold buffers

The shift figures at global routing come before the functional repair,
which can only add delay to hold paths and leaves the shift paths' setup
alone. Global routing after the last repair ended with no overflow: M2 at
51.6%, M3 at 56.7%, M4 at 23.9%, M5 at 26.4%, M6 and M7 at 5.0% and 4.1%.
The one setup endpoint left (-4.1 ps) and the hold tail below the 5 ps of
the specification's margin go to the ECO stage on extracted values.

First iteration of the detailed route
-------------------------------------

The route stage on this global route ended its first iteration after
25 min with 30,486 violations, against 31,426 on the first pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       70    538      0   2921      0    645      0    509
    Recheck             30   5735      0   3390      0    922      0    270
    Short                0   1780     59    639     43    433     73    419
    eolKeepOut           0   7500      0    949      0    800      0    192

M2 and M3 still hold four in five of them, though their wire fell from
154,255 and 313,834 um to 138,750 and 271,208 um, while M4 to M7 rose from
161,322 to 236,637 um. The adjustments moved wire up but hardly changed the
count, because most markers are end-of-line keep-outs and rechecks on M2,
where the cells' M1 pins are reached; they clear in the next few
iterations, as on the first pass. The next run therefore changes nothing
for them. The route stage wrote its marker file only every fifth
iteration, so where the first markers sit on the die is not known; it now
writes one after every iteration, so that the next run shows them.

The second iteration left 4,245 violations (4,387 on the first pass) after
38.6 min, on a machine that also ran the CI test beside it, with a peak of
40.6 GB. That run was ended with its working session after that iteration,
so no routed database came of it.

Detailed route of the rebuild
-----------------------------

The machine was replaced before the next session, so the whole flow ran
again from synthesis on the settings of commit 271b330, which differ from
those of the earlier run only in the route stage's iteration count (ten) and
in a setting that no stage read. Every stage repeated its figures: the tree
at 317.6 to 363.8 ps before extraction (skew 46.2 ps), global routing at
-4.1 ps setup and +7.8 ps hold in the functional mode, and the detailed
route's first two iterations at 30,486 and 4,245 violations. Synthesis to
global routing took 1 h 20 min on four threads; the CI test ran beside it
on a clean clone of commit 271b330 and passed in 24.1 min.

The route stage ran on 12 threads with a peak of 43.4 GB:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - elapsed (min)
   * - 0
     - 30,486
     - 29.0
   * - 1
     - 4,245
     - 39.4
   * - 2
     - 2,878
     - 32.4
   * - 3
     - 180
     - 21.7
   * - 4
     - 29
     - 13.9
   * - 5
     - 8
     - 15.2
   * - 6
     - 6
     - 11.4
   * - 7
     - 6
     - 8.4
   * - 8
     - 0
     - 27.5

Iteration 8, the ninth, cleared the last six markers, and the router stopped
there with no violation, after 3 h 19 min in all (29 h 6 min of CPU). The
late iterations used few of the 12 threads: iteration 5 took 20 min of CPU
in 15 min. Of the 643,312 um of wire, M2 holds 134,676, M3 269,628, M4
111,528, M5 99,199, M6 15,340 and M7 12,938 um (1,077,316 vias).
``check_antennas`` found nothing to judge, since the kit's technology LEF has
no antenna rules.

Where the markers sit
~~~~~~~~~~~~~~~~~~~~~

The route stage wrote its markers after each iteration, and
``scripts/route_markers.tcl`` sorted them against the macro outlines of the
floorplan (within 3 um of a macro), the rails, the nets of the scan enable
tree, the clock nets, and 15 um columns and 20 um rows of the die. It fails
on a line of a marker file that it cannot read (seen on a hand-made file)
and on a missing or empty file.

.. list-table::
   :header-rows: 1

   * - after iteration
     - markers
     - M2 / M3 / M4
     - within 3 um of a macro
     - on a rail
     - scan enable tree
     - clock
     - densest column (um)
   * - 1
     - 4,245
     - 1,899 / 1,767 / 311
     - 50
     - 1,210
     - 722
     - 297
     - x 15-30: 828; x 105-120: 640
   * - 2
     - 2,878
     - 1,290 / 1,152 / 237
     - 45
     - 789
     - 530
     - 221
     - x 15-30: 598; x 105-120: 445
   * - 3
     - 180
     - 41 / 80 / 43
     - 5
     - 43
     - 27
     - 43
     - x 15-30: 119, of which most at y 140-180
   * - 4
     - 29
     - 3 / 14 / 10
     - 0
     - 5
     - 17
     - 4
     - x 105-120: 15 (y 40-60)
   * - 7
     - 6
     - 1 / 3 / 2
     - 0
     - 2
     - 0
     - 3
     - x 15-30: 5

After the second iteration the markers lie all over the standard-cell
area. One in a hundred is at a macro, so the macro pins are not the cause,
and the two densest columns are the strips just inside the two SRAM
columns (west column to x 17.8 um, east column from x 134.1 um), where the
SRAM data nets fan into the logic. The types are end-of-line keep-outs,
spacing and rechecks on M2 and M3, the pin access of the cells. Over a
quarter involve a rail, and one in six a net of the scan enable tree,
whose leaf buffers drive 10 um tiles of scan flops in the same rows.

After the fourth iteration what is left is local: the cluster of the third
iteration sits 5 to 12 um east of the source SRAMs (``u_src0``, ``u_src1``
at x 1.08 to 17.8 um, y 140.4 to 185.76 um), and by the seventh six
markers stay put, none at a macro::

    Short on M2 at (26.0860, 7.9380): net:_027072_ net:net15941
    Short on M4 at (71.7200, 67.2180): net:VDD net:net17498
    Short on M3 at (23.1270, 183.3130): net:net16820 net:VDD
    Metal Spacing on M3 at (23.3820, 155.3710): net:_086522_ net:clknet_1_0__leaf__086529_
    Metal Spacing on M3 at (23.3820, 155.3790): net:_086522_ net:clknet_1_0__leaf__086529_
    Metal Spacing on M4 at (23.6530, 155.4960): net:_086511_ net:clknet_1_0__leaf__086474_

The seam marker of the first pass between the source SRAMs is gone. What
the next run would change because of this: the early markers are the cells'
pin access in the full rows beside the SRAM columns, which the iterations
clear in any case, so the route stage now ends after ten iterations and
the ECO stage routes the nets of the markers left; that saves the
iterations that moved nothing (iterations 7 to 29 of the first pass). A
lower cell density in the 15 um strips beside the SRAM columns would cut
the first iterations' count, which we have not tried.

Sign-off of the routed rebuild before its ECO
---------------------------------------------

With the ECO chain not yet through, the routed database was filled,
extracted and streamed by the final stage's own script as it stood at
commit 6621be1 (``flow/final.tcl`` reading ``routed.odb`` in place of
``eco.odb``, in a scratch variant of the flow), and ``signoff run`` judged
it with the block's configuration pointed at that GDS and database (a
scratch copy of ``signoff/ispr.toml`` that changes only those two paths).
This is a measurement of the rebuild before its ECO, not the block's
sign-off run: it is not in ``runs/signoff.csv``, and its ``record`` check
failed for that reason alone. It took 21.5 min.

Verdict SIGNOFF FAIL, 24 checks passed, failed drc, slack, clocks,
electrical and record::

    PASS  ir           drop/VDD 0.33829 % (at most 1.25), 2.37 mV at u_ref1.u_macro
                       drop/VSS 0.88857 % (at most 1.25), 6.22 mV at clkdly_66917752 (12.474, 138.24)
    PASS  routing      0 of 104308 signal nets open; 0 violations; 0 shorts
    PASS  lvs          0 shorts; 0 of 104310 nets open; 0 of 490 ports lack their label
    PASS  power        101.1 mW on the run test=workload, mode func, corner TT
    FAIL  electrical   slew/func/SS: 44 pins over; worst u_recon.level_delay[117]$_DFF_P_/SE 0.3679 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.011075 ns; 6 of 31993 endpoints miss, by 0.02909 ns in all
                       hold/func/FF: -0.000811 ns; 2 of 31991 endpoints miss
                       hold/shift/FF: -0.000811 ns; 2 of 47806 endpoints miss
    FAIL  drc          rule/V7.AUX.1: 2 of 'V7 must be inside M7 and M8' at (1.15, 188.02), (1.22, 188.02)
    FAIL  clocks       slew/func/TT: 134.47 ps (at most 60), u_fdst.u_core.pass1_data[5]$_DFF_P_/CLK; 6 of 15568 pins over
                       (the same in shift mode)

figures: synth_cells=97400, cell_area_um2=15617, die_area_um2=30937,
wire_length_um=643,310, power_mw=101.13.

What it settles and what it leaves:

- The grid holds: 0.34% on VDD and 0.89% on VSS against 1.25%, where the
  first pass read 3.82% and 2.37%. The estimate at placement
  (``runs/grid.rst``) had read 1.07% and 0.98%.
- Routing and lvs pass: no marker, no short, and the two output ports of
  the single tie cell are apart.
- Slack and electrical are what the ECO stage is there for: the shift
  session below mends the 44 scan enable pins, the hold, and the removal
  margin at one reset synchronizer.
- drc: one VSS via from M7 to M8 at x 1.08 um, y 187.99 um has its two
  cuts outside the metal. The M7 strap there starts just above the halo of
  the west SRAM column, 30 nm below the end of the M8 strap that it
  crosses, and the grid generator still put a via on that sliver. The final
  stage now removes grid vias on M6 to M8 whose cuts stand out of their
  straps (``flow/pg_vias.tcl``); on this database it removed that via and
  one more of the same kind at x 11.672 um, and sign-off's drc check alone
  (``--only drc``) on the GDS that the final stage then wrote passed::

      PASS  drc          3 of 3 items passed, 381 s

  The grid stage itself is not changed, since that reruns every stage
  after it.
- clocks: six clock pins under ``u_fdst.u_core`` at 134 ps of slew at TT
  against 60 ps (sign-off judges clock slew at TT). Their clock net
  ``net17262`` is driven by the balancing delay buffer
  ``clkdly_19217275`` (BUFx12f) and reaches 20 flops. Why that net is so slow (wire length,
  where the buffer stands) has not been read yet.

The layout picture ``runs/ispr_rebuild_routed.png`` is drawn from the
scratch final database with the via removal (``scripts/layout_picture.py``).

ECO, shift session
------------------

The first run of ``eco.tcl`` in shift mode on this routed database stopped
with SIGFPE in the placer (``dpl::Opendp::pointOffMacro`` under
``insert_buffer``) at the first removal delay cell, after the slew repair
had added 29 buffers: the placer's grid is set up only by
``check_placement``, which ran only when tie cells were needed. It now runs
at the start of every ECO session, before any cell is added. The second
run went through::

    [INFO FLW-0100] before the ECO, shift mode: setup 554.6 ps, hold -0.8 ps, 44 slew or load violations
    [INFO FLW-0100] after slew repair, shift mode: setup 554.6 ps, hold -0.8 ps, 0 slew or load violations
    [INFO FLW-0103] net21575: removal slack 34.3 ps after 1 delay cells
    [INFO FLW-0100] after hold repair, shift mode: setup 554.6 ps, hold 5.0 ps, 0 slew or load violations
    [INFO FLW-0108] 58 cells new, moved or resized; 102 nets to route again (0 named by the router's violations)

ECO routing, shift session
~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco_route.tcl`` on ``eco_shift_placed.odb`` handed the router only the
changed nets' guides, as intended (3,993 guides, against 1,017,442 in the
ECO attempt of ``runs/eco.rst``; 1,141 vertical and 1,342 horizontal track
wires), yet its first iteration counted 1,241,444 violations at 40% and at
50% of the die (19 min, 40.7 GB). It was stopped there as not converging.
Setting the guides aside was therefore not the whole cause of the first
ECO's violations; where this run's markers lie and what they join has not
been read. The next try starts from
the marker file of a small window of this run, not from the whole block.

Not yet run
-----------

The ECO's routing of both modes, its functional session, the final stage
on ``eco.odb``, the clock check, the views and the block's recorded
sign-off run, and the whole pair on the rebuilt block. ``make gds``
continues from ``eco_shift_placed.odb`` while build/ is kept.
