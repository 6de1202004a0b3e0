Pair timing through the block's views
=====================================

Sign-off times the pair with each block as its Liberty view, and its slack
check fails on the port paths by up to the blocks' insertion delay
(``runs/pair_first.rst``). ``make pair_abutment`` times the same netlist
through the same views, with the port budgets counted from the blocks'
registers as in the block and in flat timing (*Elbeuf-ISPR pair*, Timing
through the views). This record covers its first runs, the comparison with
flat timing, and the change to flat timing's check of parasitics.

Inputs
------

Every run used the pair's final netlist and SPEF of ``runs/pair_first.rst``
and views of the routed block that the pair was built on (its final database
and SPEF, route stage of commit 294439b, final stage as at commit 5331500).
The block and the pair are being rebuilt, and nothing was built again for
these runs.

The hand-off folder ``build/flow/ispr/base/views`` still held the views of
the first pair run, which cover functional mode only. The run refuses them::

    ABUTMENT FAIL shift_ss: build/flow/ispr/base/views/ispr_ss.lib has no arc under when : "!test_mode"

The views of both modes that ``runs/views.rst`` wrote from the same database
into a scratch folder were used instead. The pair's database was built on
the older views, whose functional arcs read the same against the routed
block (``runs/views.rst``), so the two are consistent. The pair's own copies of the views, which sign-off
reads, are the older ones too, so sign-off's shift mode still times
functional arcs. The block's rebuild had made the pair's prerequisites
newer, so ``-o`` kept make from building the pair again::

    make -k pair_abutment PAIR_ABUTMENT=build/scratch/abutment/mk \
      PAIR_ABUTMENT_VIEWS=build/scratch/views/mk \
      -o build/pair/results/asap7/ispr_pair/base/6_final.odb

Each run took about 3 s and 170 MB in sta 3.1.0.

Results
-------

The budgets moved by the views' insertion delay of each clock (294.1 ps for
``clk`` and 309.6 ps for ``aclk`` at SS, 211.5 and 208.1 ps at FF), derated
like the reference pin. Sign-off's figures are from its run 3 on the same
databases, where every budget counts from the clock edge at the pair's
ports.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps), through the views
     - hold WNS (ps), through the views
     - sign-off run 3, setup / hold (ps)
   * - func SS
     - +71.7 (``u_ispr0/fin_data[42]``)
     - +58.6 (``u_ispr0/scan_in[0]``)
     - -230.3 / -281.8
   * - func FF
     - +235.5 (``u_ispr0/res_ready``)
     - +27.8 (``u_ispr0/s_axi_awaddr[6]``)
     - -30.2 / -208.7
   * - shift SS
     - +679.9 (``rst_n`` to ``res0_valid``)
     - +1.9 (``u_ispr1/rst_n``, removal)
     - +2,319.7 / -281.8
   * - shift FF
     - +784.0 (``rst_n`` to ``res0_valid``)
     - -20.6 (``u_ispr1/rst_n``, removal)
     - +2,519.8 / -208.7

No loaded net lacks parasitics. ``make pair_abutment`` fails on shift FF::

    shift    FF: setup WNS   784.0 ps, TNS       0.0 ps, hold WNS  -20.6 ps, loaded nets without parasitics 0
    ABUTMENT FAIL shift_ff: negative slack

The feeder link is timed from each block's own clock pin. Its worst hold at
SS, +188.0 ps at ``u_ispr1/fin_data[3]``, launches on the early arrival at
``u_ispr0/clk`` and is checked against the late arrival at ``u_ispr1/clk``::

     25.5   55.4 ^ u_ispr0/clk (ispr)
    365.9  421.3 ^ u_ispr0/fout_data[3] (ispr)
      0.0  421.3 ^ u_ispr1/fin_data[3] (ispr)
    ...
     28.2   63.7 ^ u_ispr1/clk (ispr)
    167.2  233.3   library hold time

Against flat timing
-------------------

Flat timing of the whole pair did not run. Under ``ulimit -v 2500000`` it
stopped after 72 s at 2.48 GB while it read the block's SPEF::

    Error: out of memory.

A second try without the fillers, decaps and taps of both netlists stopped
the same way. With ``read_spef -reduce`` it fits (2.27 GB, 3 minutes), but
that reduces the pair's and the block's part of each boundary net apart.
848 boundary nets then lack part of their parasitics, and the arrival of
``rst_n`` inside ``u_ispr0`` moved by 67 ps. It can't stand in for flat
timing.

The flat figures below therefore come from the reports of the flat run of
``runs/pair_first.rst`` on the same databases. Those reports list the five
worst paths of each path group and the worst path of each group through the
feeder link, so a figure is the worst slack through its block pin wherever
the path is listed. Of the worst ten pins of each check in this run, the
reports cover the reset paths of shift mode and the result and AXI ports at
FF, but none of func SS. The whole comparison is ``make
pair_abutment_compare`` once flat timing has run again, since it now writes
the same pin table.

.. list-table::
   :header-rows: 1

   * - run, check
     - block pin (path)
     - views (ps)
     - flat (ps)
     - flat minus views
   * - func SS, setup
     - ``u_ispr1/scan_in[6]`` (scan link from ``u_ispr0``)
     - 433.9
     - 372.5
     - -61.4
   * - func SS, setup
     - ``u_ispr0/scan_in[0]`` (from ``scan_in[0]``)
     - 315.5
     - 290.7
     - -24.8
   * - func SS, hold
     - ``u_ispr1/fin_data[3]`` (feeder link)
     - 188.0
     - 166.4
     - -21.6
   * - func SS, hold
     - ``u_ispr1/scan_in[0]`` (scan link)
     - 252.8
     - 263.1
     - +10.3
   * - func FF, setup
     - ``u_ispr0/res_ready``, ``u_ispr1/res_ready``
     - 235.5, 235.5
     - 225.3, 225.2
     - -10.2, -10.3
   * - func FF, setup
     - ``u_ispr0/res_valid``
     - 236.3
     - 233.4
     - -2.9
   * - func FF, setup
     - ``u_ispr1/scan_in[3]`` (scan link)
     - 672.8
     - 621.7
     - -51.1
   * - func FF, hold
     - ``u_ispr0/scan_in[0]``
     - 33.0
     - 2.5
     - -30.5
   * - func and shift FF, hold
     - ``u_ispr0/s_axi_awaddr[6]``, ``u_ispr0/s_axi_wstrb[0]``
     - 27.8, 29.8
     - 10.7, 13.3
     - -17.1, -16.5
   * - func FF, hold
     - ``u_ispr1/fin_data[3]``, ``u_ispr1/scan_in[0]``
     - 91.6, 133.4
     - 76.9, 140.1
     - -14.7, +6.7
   * - shift SS, setup
     - ``u_ispr0/res_valid``, ``u_ispr1/res_valid``, ``u_ispr1/fout_valid``, ``u_ispr0/fin_ready`` (from ``rst_n``)
     - 679.9, 696.2, 705.9, 740.1
     - 658.2, 678.1, 687.9, 718.0
     - -21.7, -18.1, -18.0, -22.1
   * - shift SS, setup
     - ``u_ispr1/s_axi_awready``, ``wready``, ``arready``, ``rvalid``, ``u_ispr0/s_axi_wready`` (from ``aresetn``)
     - 702.7, 702.8, 704.3, 710.4, 709.1
     - 676.7, 677.0, 677.4, 684.0, 684.9
     - -26.0, -25.8, -26.9, -26.4, -24.2
   * - shift SS, hold
     - ``u_ispr1/rst_n``, ``u_ispr0/rst_n``, ``u_ispr0/aresetn``
     - 1.9, 16.2, 17.2
     - -20.0, -5.0, 10.0
     - -21.9, -21.2, -7.2
   * - shift FF, setup
     - ``u_ispr0/res_valid``, ``u_ispr1/res_valid``, ``u_ispr1/fout_valid``, ``u_ispr0/fin_ready`` (from ``rst_n``)
     - 784.0, 799.3, 812.3, 826.8
     - 769.1, 788.6, 801.8, 811.7
     - -14.9, -10.7, -10.5, -15.1
   * - shift FF, setup
     - ``u_ispr1/s_axi_arready``, ``awready``, ``wready``, ``rvalid``, ``u_ispr0/s_axi_arready`` (from ``aresetn``)
     - 819.4, 820.2, 820.6, 822.6, 825.7
     - 801.8, 803.7, 804.1, 805.7, 810.0
     - -17.6, -16.5, -16.5, -16.9, -15.7
   * - shift FF, hold
     - ``u_ispr1/rst_n``, ``u_ispr0/rst_n``, ``u_ispr0/aresetn``
     - -20.6, -6.6, 2.3
     - -48.1, -33.7, -6.2
     - -27.5, -27.1, -8.5
   * - shift FF, hold
     - ``u_ispr0/scan_in[0]``
     - 29.2
     - 2.5
     - -26.7

Almost every difference over 10 ps has the views optimistic, and it comes
from three causes.

**Input slew.** The views' tables are indexed by output load alone, their
check arcs are single values, and the views were written without input
drivers, so every path into a block is timed as if the pin saw an ideal
edge. The scan links are the worst case. ``u_ispr0`` drives each one with a
``BUFx2`` from its scan-out buffer across the pair, and ``u_ispr1``'s pin
sees 294 ps of slew at FF and 319 ps at SS, just under the kit's 320 ps
limit.
In flat timing the first buffer inside ``u_ispr1`` then takes 115 to 140 ps
with its wire, which the view's setup arc doesn't see (-51.1 and -61.4 ps).
The slow edge delays the data for hold as well, so the scan link's hold
reads 10.3 ps better in flat timing. ``rst_n`` and ``aresetn`` each drive both
blocks from one ``BUFx4f`` (28.9 and 31.1 fF), and ``rst_n`` reaches
``u_ispr0`` with 111 ps of slew at SS. From that buffer's output to
``res_valid`` the view reads 220.9 ps where flat timing reads 242.3 ps
(-21.7 ps in all).

**Check arcs not derated.** The pair's 5% derate reaches the views'
clock-to-output and pin-to-pin arcs but not their setup and hold arcs, so a
block's capture clock and input path keep their nominal delay. On the hold
of ``s_axi0_awaddr[6]`` at FF the view's arc is 169.3 ps, and flat timing's
equivalent, the capture clock at 276.1 ps less the pin's 43.7 ps, plus the
4.5 ps hold time, less the 49.2 ps path to the register, is 187.7 ps. About
14 ps of that is the derate, the rest the model. The AXI and feeder link
hold figures (-14.7 to -21.6 ps) come mostly from this.

**The reference edge.** The run puts the outside register at the midpoint
of the view's insertion range. Flat timing takes the register nearest the
mean, which at FF arrives early at 229.1 ps against this run's 240.2 ps.
The removal of ``rst_n`` at FF is 11.1 ps of this and 16.3 ps of the
removal arc left without derate (-27.5 ps in all), and ``scan_in[0]`` into
``u_ispr0`` has the same two causes (-30.5 ps). At SS the late reference is
12.5 ps later in flat timing (385.0 against 372.5 ps), which makes input
setup there look that much better in this run. The result ready inputs at
FF are 4.3 ps of it plus the setup arc left without derate.

The run is therefore optimistic by 10 to 30 ps on most port paths and by up
to 61 ps on the scan links, and it passes the removal of ``rst_n`` in shift
mode at SS, which flat timing fails by 20.0 ps. It can't replace flat
timing. Writing the views with the parent's port drivers on every input
but the clocks would give the check arcs a real slew.

Sign-off's port budgets
-----------------------

Sign-off's SDC as read in run 3 (``timing/func/SS/effective.sdc``) holds no
reference pin::

    set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay [get_ports {fin_data[0]}]

The helper leaves hardened blocks out, and the pair has no register of its
own, so it names the clock alone and every budget counts from the edge at
the pair's clock ports. The blocks' pins see that edge 55 to 64 ps later at
SS, and their registers another 261 to 327 ps (``clk``). The required time
of ``res0_valid`` is the ideal edge less the uncertainty and the budget::

    0.0000    1.0000   clock network delay (propagated)
   -0.5500    0.4200   output external delay

Sign-off 1.6d has no setting that counts a top's budgets from a block's
registers. Its port budgets count from the mean arrival at the top's own
registers, and ``[[timing.port]]`` offers only ``against = "mean"`` or
``"pin"``.

Flat timing's check of parasitics
---------------------------------

Flat timing counted every driver in ``report_parasitic_annotation``, and so
failed on 336 read data bits of the SRAMs that drive nothing. It also read
only the count of unannotated drivers, and missed the drivers whose
parasitics leave out a load. ``scripts/sta_checks.tcl`` now reads every line
of the report, fails on a line it can't read, and splits the drivers by the
loads that the timing graph gives them. Drivers without a load are counted
in the report and left out, and every other driver fails, partly annotated
ones included. Both scripts use it. Its first version stopped on the
``-reduce`` run with ``FLAT FAIL func_ss: unparsed annotation report:
u_ispr1/input100/A``, a load that the report lists under a partly annotated
driver, which is how those lines were found.

.. list-table::
   :header-rows: 1

   * - run (func SS)
     - before
     - after
   * - flat timing, real inputs, ``read_spef -reduce``
     - 336 unannotated drivers, all without a load; partly annotated
       drivers not counted
     - 848 loaded nets without parasitics, every one a boundary net that the
       reduction leaves partly annotated; 336 without a load left out
   * - flat timing, pair's SPEF in place of the block's
     - 195,384 cell outputs unannotated (as recorded before)
     - 214,213 loaded nets without parasitics, 336 left out
   * - through the views, one net section removed from the pair's SPEF
     -
     - ``1 loaded nets without parasitics, the first driven by
       u_ispr0/res_valid``
   * - through the views, one load removed from that net
     -
     - the same line

Seen failing
------------

Each bad input was made in ``build/scratch/abutment`` and failed as it
must. On the clean inputs the same runs pass, except shift FF, which fails
on its own removal miss.

.. list-table::
   :header-rows: 1

   * - bad input
     - what the run printed
   * - SS views with the functional setup arcs of ``fin_data[42]`` raised
       by 100 ps
     - ``ABUTMENT FAIL func_ss: negative slack`` at -28.3 ps on
       ``u_ispr0/fin_data[42]``; shift SS unchanged on that pin
   * - no early view
     - ``ABUTMENT FAIL func_ss: no build/scratch/abutment/no_early/ispr_ss_early.lib``
   * - views of functional mode only
     - ``... has no arc under when : "!test_mode"``
   * - view without the ``max_clock_tree_path`` arc of ``clk``
     - ``... has no max_clock_tree_path arc on clk``
   * - SDC copy naming ``res2_ready``
     - ``ABUTMENT FAIL func_ss: constraints/ispr_pair.sdc reads with a
       warning: Warning 366: ispr_pair.sdc line 27, port 'res2_ready' not
       found.``
   * - pin table with an unreadable line (``pair_abutment_compare``)
     - ``FAIL .../func_ss.pins: unparsed line: u_ispr0/fin_valid 132.1 unknown``

Not checked
-----------

- Flat timing with the new check of parasitics on the real inputs, and so
  whether its boundary nets are fully annotated when the SPEF is read
  whole. The flat figures above stand for the worst ten pins of each
  check only where the reports list them.
- The run on the rebuilt block and pair, and on hand-off views written by
  the new ``make views``.
- TT, which the pair's timing does not use.

On the release's databases, pin by pin
--------------------------------------

``make pair_abutment_compare`` on the pair and block of the chain with
the committed final stage (``runs/eco.rst``, The chain with the committed
final stage; the same databases as the release run of
``runs/release.rst``) lists the worst ten block pins of each check, 83
rows differing by more than 10 ps. A probe then ran both sides again
without derates (``FLAT_NO_DERATE=1`` and ``ABUTMENT_NO_DERATE=1``, by hand
into ``build/pair/probe_noderate``, compared with
``scripts/compare_abutment.tcl``): 28 rows still differ by more than 10 ps.
Both tables are in ``runs/excerpts/abutment_compare_release.txt``. One
path of each group below was read in both runs without derates, func SS
(``report_checks -through`` the pin with the clock expanded, in copies of
the two scripts with the report added; nothing committed).

.. list-table::
   :header-rows: 1

   * - group (worst ten of its check)
     - flat minus views, with derates / without (ps)
     - cause
   * - input hold, every mode and corner (``fin_data``, ``res_ready``,
       ``s_axi_araddr``)
     - -17.4 to -29.0 / -0.7 to +0.1 at SS, -3.8 to -4.2 at FF, -7.3 and
       -7.4 on ``s_axi_araddr`` at SS
     - the pair's derate, which reaches the block's cells in flat timing
       but not the models' hold arcs; the rest is under 10 ps
   * - input setup at FF (``fin_data``, ``fin_valid``, ``res_ready``,
       ``fout_ready``)
     - -17.4 to -21.7 / -5.1 to -5.6
     - the derate, as above
   * - input setup at SS (``fin_data``, ``fin_valid``, ``res_ready``,
       ``fout_ready``)
     - -34.8 to -42.1 / -14.9 to -16.5
     - the derate, and the reference edge: read on ``u_ispr0/fin_data[40]``,
       the run through the models puts the outside register at the clock
       pin (60.4 ps) plus the middle of the models' clock-tree range
       (301.1 ps), flat timing at the register nearest the mean arrival,
       324.5 ps behind the pin, so the data leaves 23.4 ps later flat;
       the model's setup arc (-77.2 ps) is 6.9 ps more pessimistic than
       flat timing's path into ``u_feeder.incoming[40]`` (180.9 ps of data
       path and 42.8 ps of setup against 307.8 ps of clock): -16.5 ps
   * - output setup at SS, func (``res_valid``, ``fout_valid``,
       ``fin_ready``)
     - +10.0 to +12.4 / +9.5 to +11.8
     - the same reference edge on the capture side (23.4 ps later flat,
       so better), less the model's clock-to-output: read on
       ``u_ispr0/res_valid``, 580.3 ps from the clock pin in the model,
       about 589 ps flat, where the pin sees the pair's clock with
       95.6 ps of slew and the model an ideal edge, and 5.5 ps more in
       the pair's output buffer behind the slower edge: +9.5 ps
   * - output setup in shift mode (``res_valid``, ``fout_valid``,
       ``fin_ready``, the AXI ready outputs, from ``rst_n`` and
       ``aresetn``)
     - -11.5 to -26.7 / -10.9 to -25.4
     - paths from the reset ports through a block: the model's tables are
       indexed by output load alone and take an ideal edge at the reset
       pin, which the pair's input buffer drives for both blocks (read on
       the earlier databases, ``runs/pair_rebuild.rst``; not read again)

The models' clock-tree arcs are written from an ideal edge at the clock
pin (the views' SDC drives no clock port, so that no arc counts the
driving cell twice), and read the blocks' insertion about 23 ps shorter
than a register near the mean sees behind the pair's clock buffer. The
clock check's mean register arrival (SS 325.8 ps for ``clk``, behind a
``BUFx2``) is the figure that a chip tree balances to (*Integration
notes*, Clock latency and derates), not the middle of the models' range.
The run through the models stays optimistic on port paths by up to
42 ps with derates and 26 ps without; flat timing, which passes, stays
the stand-in for the pair's port paths.
