Two RTL repairs after the freeze
================================

Two faults in the frozen RTL gave wrong levels and reconstructions for
legal input. Both were repaired in the RTL (commits ddf8507 and 58e4c85),
and the block was built again from synthesis on the 143.424 x 215.46 um
outline with the flow of the release 1.1 candidate (The rebuild, below).

The QP of a command
-------------------

*Elbeuf-ISPR interface* gives a command the QP of its context in the cycle
it is accepted on ``fin_*``. The scheduler read the QP register only when
the command reached the head of the local FIFO, two cycles after the
handshake with the FIFO empty and later with words ahead of it. A QP write
that the slave took in the handshake cycle or the one after it, or while
the command waited, changed the command's QP, and an ``aresetn`` while the
command was still in the FIFO gave it QP 0. In the pair the same happens
at ``u_ispr1``, whose own handshake comes two cycles after the pair's.

The west stage now takes the QP of each word's context field at the
handshake, and the word carries it through the local register to the
scheduler on ``cmd_qp``. The scheduler no longer reads the registers.

Reference words against the write-back
--------------------------------------

A boundary write-back and the feeder's reference words share the write
ports of the three reference SRAMs. With three local words waiting, a
reference word took the port from a write-back to the same SRAM, without a
bound. Reference words for one SRAM arriving one a cycle kept the FIFO at
three, so a legal load whose 34 reference words came grouped by SRAM held
a write-back for up to twelve cycles, and the next piece replaced the
boundary before its last word was written: the assertion in
``ispr_recon`` fires, and with assertions off a later piece predicts from a
wrong boundary (the bench run ``ref_burst`` below).

No arbitration of one port fixes this with a four-word FIFO. The FIFO
drains one word a cycle, as fast as words arrive, so every cycle that a
write-back takes from a waiting reference word stays in the FIFO until the
bus pauses, and every cycle that the feeder keeps delays the write-back.
The write-back therefore no longer uses a fixed SRAM. Boundary word k of
context c may sit at address 24 + 4c + k of any reference SRAM, and a
location register per context and word records which. The write-back takes
the first SRAM from k mod 3 on that the feeder's word of that cycle leaves
free and that holds fewer than two words of the boundary, so a later fetch
reads at most two boundary words from each SRAM, in the two steps the line
leaves free. Neither side ever waits, the local FIFO is a one-word
register, and the ``overflow`` error can no longer be raised. The loop
latency, the loop bound and the throughput are those of
*Elbeuf-ISPR specification*, Loop latency.

The RTL changed in ``ispr_feeder`` (QP sampling, local register),
``ispr_sched`` (``cmd_qp``), ``ispr_ref`` (write port, location registers,
fetch slots) and ``ispr``. ``ispr_recon`` is unchanged.

Tests
-----

Each repair has a bench run that fails on the RTL of commit aec6320 and
passes on the repaired RTL (``tb/README.rst``):

.. list-table::
   :header-rows: 1

   * - run
     - before the repair (first error)
     - after
   * - block ``qp_accept``: a command's handshake in every cycle from 10
       before to 7 after the ``aclk`` edge that takes a QP write of its
       context, with and without four words ahead
     - ``level 0 is 1, expected 45``
     - passes, 0.2 s
   * - pair ``qp_accept``: the same for ``u_ispr1`` and ``u_ispr0``, and a
       write taken 3 cycles after the pair's handshake
     - ``instance 1 tag 9 record 1 piece 0 beat 0: level 0 is 1, expected 45``
     - passes, 1.1 s
   * - block ``ref_burst``: 34 reference words back to back, grouped by SRAM
       and in random orders, from every cycle of a piece time while eight
       contexts run the other bank
     - the ``ispr_recon`` write-back assertion; without assertions ``level
       0 is 0, expected 2``
     - passes, 8.6 s
   * - ``make bench-lanes4``: ``ref_burst``, ``qp_accept`` and ``workload``
       at LANES = 4
     - the ``ref_burst`` assertion in its first trial
     - passes, about 50 s with the build

``ref_burst`` catches the old fault only in its pass with vertical
candidates, at 2 of its 32 phases; the grouped order with the CUs' own mixed
candidates and the random orders
pass on the old RTL. Its full sweep of phases is what makes it fail. The
``qp_accept`` variant with words ahead adds little, because words sent one a
cycle never queue unless a write-back holds them. The unit benches of the
feeder, the scheduler and the reference store check the new rules cycle by
cycle, and each check failed on a broken copy of the RTL. Sign-off's
``bench`` and ``coverage`` checks pass at both levels, and so does its
mutant check (``runs/mutants.rst``, After the RTL repairs).

The rebuild
-----------

A development chain in a clone beside the working checkout ran ``make
gds`` on the repaired RTL from an empty build folder: synthesis to
detailed route at commit 58e4c85, the ECO stage first at commit ddd5b75
and then from the shift ECO on at commit cce6215, and the router's repair
and the final stage at commit 6cd6980 (each later commit changes no input
of the stages before it). The first run of the ECO stage:

.. list-table::
   :header-rows: 1

   * - stage
     - the chain of release 1.1's candidate (RTL before the repair)
     - the repaired RTL
   * - synthesized cells
     - 97,400
     - 97,895
   * - floorplan utilization
     - 55.29%
     - 55.32%
   * - clock tree, func setup / hold (ps)
     - +5.1 / +9.7
     - +5.5 / +9.4
   * - global route, func setup / hold (ps)
     - -13.2 / +5.0
     - +4.8 / +8.0
   * - detailed route, violations by iteration
     - 26,239, 3,479, 2,136, 56, 11, 11, 1, 0
     - 26,325, 3,508, 2,340, 75, 9, 9, 1, 0 (25 min 53 s, 16.6 GB)
   * - ``clk`` at SS after the latency ECO (insertion, skew)
     -
     - 349.5 ps, 76.9 ps (389.9 and 82.6 ps before it)
   * - shift ECO, hold before / after its routing (ps)
     - not read here
     - +5.0 / +3.2
   * - functional ECO, setup before / after its routing (ps)
     - +5.3 / +2.7
     - +3.2 / **-2.2**, so the stage stopped (FLW-0115)

The shift ECO stopped first, with 18 slew violations after its slew
repair, all on one net: ``wire20464``, a BUFx24 that an earlier repair
had put in, drives 87 pins spread over 10 x 30 um near (41, 147) um
through 295 resistors and 9.6 kOhm of thin wire in all. Its output slew is
21 ps, and its far pins read 245 ps at SS and 327 ps at FF against the
limit of 320 ps::

    _139633_/A1                           320.00  327.26   -7.26 (VIOLATED)

``repair_design`` works from placement estimates in the ECO (the reason is
in ``flow/eco.tcl``), and they read the net under the limit even with the
stage's 20% margin. The stage now splits a net of eight loads or more that
the extraction still reads over its limit: each half of its loads, along
the longer side of their spread, gets a BUFx12f of its own at the centre of
that half (commit ddd5b75). On the stage's input it left 0 violations,
with one net split, and the shift ECO passed.

The functional ECO then met setup with +3.2 ps before its routing, and its
routing took 5.4 ps of that (the earlier chain lost 2.6 ps there). The
worst path after the routing, from the extraction of its final pass::

    place15128/Y (BUFx10_ASAP7_75t_L)      55 loads   42.8 ps
    place15119/Y (BUFx12f_ASAP7_75t_SL)     7 loads   64.0 ps
    load_slew20588/Y (BUFx24_ASAP7_75t_L)  83 loads   35.9 ps
    _096342_/Y (OR2x2_ASAP7_75t_L)                   122.8 ps
    ...
    -2.2   slack (VIOLATED)

It starts at ``u_idst.u_core.u_pass2.g_lane[0].g_slot[13].negate`` and
ends at ``a_partial[16]`` of the same pass, and 122.8 ps of its delay is
the wire from the BUFx24 to its farthest pin, the same kind of tree as the
shift stage's net. The split above acts only on slew, so it left this one.
The router's checker after the functional routing found 836 markers, and
616 after its second round, for the router's repair stage to take up (the
earlier chain's repair stage started from 168).

The ECO now also splits nets of 32 loads or more on paths within 10 ps of
setup, since its routing took 5.4 ps (commit cce6215). Run by hand on the
shift ECO's output database, the functional ECO split three nets
(``net15115``, ``net20575``, ``net13740``) with six buffers and reached
+7.4 ps of setup before its routing, against +3.2 ps without the split.

That run by hand was stopped with the session, before its routing ended.

The ECO with the split near setup, the router's repair and the final stage
--------------------------------------------------------------------------

The chain then ran ``make gds`` again from the shift ECO (its stamp had
changed with commit cce6215). The shift ECO gave the same result as before
(one net split, hold +5.0 ps before its routing). The functional ECO split
the same three nets as the run by hand and met setup with +7.4 ps before
its routing:

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - functional ECO before / after its routing, SS setup (ps)
     - +7.4 / +8.3 (hold at FF +5.0 / +3.2)
   * - router's checker after the functional routing, rounds 0 and 1
     - 867 markers on 963 nets, then 599 on 776 nets
   * - ECO stage from the shift ECO to the end of the functional routing
     - about 1 h 40 min

The router's repair stage (``flow/route_fix.tcl``) cleared the markers in
its first pass. Its clock round then read 20 register clock pins over
60 ps at TT (103.9 ps at most, on transpose bank leaves), moved four leaf
drivers to the centres of their sinks and routed their nets anew (worst
pin 59.5 ps after). Its insertion round read at SS, nominal:

- ``clk`` 272.9 to 348.4 ps, and ``aclk`` 344.8 to 352.7 ps, over the
  specification's 350 ps. The latency ECO (``flow/eco_latency.tcl``) trims
  ``clk`` alone, and the tree stage's leaf balancing had brought ``aclk``'s
  89 sinks up to ``clk``'s latest group (``aclk`` 364.0 to 371.6 ps at the
  tree stage, against 302.9 to 316.4 ps at the end of the chain before the
  repair). The round moved one buffer on a long input wire, and could do
  nothing for ``aclk``: ``qp[29]`` and the other late ``aclk`` sinks had no
  buffer on a long wire above them.

That first run of the stage was stopped, and the round now takes delay
buffers out of each clock's branches that are later than the stage's
target of 340 ps, with the latency ECO's own plan, before it looks for a
buffer to move (commit 6cd6980). The stage ran again from the ECO's
database:

.. list-table::
   :header-rows: 1

   * - round
     - what it did
   * - pass 1 (router's repair, nothing held)
     - 0 markers after it
   * - round 1, clock pin slews at TT
     - 20 pins over 60 ps; four leaf drivers moved, their nets routed anew
       (pass 2: 242 markers, 0 after 4 repair steps)
   * - round 2, insertion at SS
     - ``clk`` 348.4 ps, ``aclk`` 352.7 ps; 12 delay buffers out of ``clk``
       and 9 out of ``aclk`` (predicted 339.9 and 332.6 ps); pass 3 ended on
       DRT-1231 at a transpose bank's scan enable pin, whose net pass 4
       routed anew (220 markers, 0 after 4 repair steps)
   * - round 3
     - worst TT clock pin 59.5 ps; ``clk`` 343.6 ps, ``aclk`` 332.2 ps; one
       more delay buffer out of ``clk``; pass 5, 0 markers
   * - the stage
     - 49 min

The final stage (17 min) read setup +8.4 ps at SS and hold -11.3 ps at FF
in functional mode: taking the delay buffers out of late branches brought
their registers' launch earlier against capturing registers on other
branches. 367 threshold-voltage swaps (142 of them scan flops, the rest
buffers, inverters and a few gates; 8 more in shift mode) took hold to
+0.7 ps, short of the stage's 2.5 ps margin. The worst path left runs from
``u_fdst.u_core.u_transpose.write_bank[173]`` to ``read_bank[173]`` through
cells that are all RVT already, with its capture clock 57.1 ps after its
launch at FF; between ``clk`` and ``aclk`` the worst hold is 12.5 ps.


Sign-off of that layout
-----------------------

The project's own checks on the final database all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check_vt_final``
     - 8.6% SLVT of 103,565 cells (164,649 fillers, decaps and taps left
       out)
   * - ``scan_shift``, and the bad inputs of ``scan_shift_bad`` and
       ``scan_chains_bad``
     - pass: chain 0 of 87 ``aclk`` flops, chains 1 to 7 of 2,186 ``clk``
       flops (chain 4 of 2,185); the bad inputs fail as they must
   * - ``views``, ``xcheck``, ``floorplan_check``
     - pass
   * - ``clock_check`` at SS, both modes
     - ``clk`` 272.9 to 339.9 ps (mean 324.4), ``aclk`` 319.2 to 332.2 ps
       (mean 323.9), skew 67.1 ps over both clocks
   * - ``clock_check`` at FF
     - ``clk`` 183.6 to 238.9 ps, skew 55.3 ps; ``aclk`` 211.4 to 219.6 ps
   * - ``compare_views``, worst difference
     - func 3.1, 2.6 and 2.4 ps at SS, TT and FF; shift 1.7, 1.5 and 1.3 ps
   * - ``clock_bound`` (``aclk`` less ``clk``)
     - -76.7 to +29.7 ps at SS, -17.2 to +14.7 ps at FF

The recorded sign-off run of the block (``signoff run signoff/ispr.toml
--record``) failed on one check, ``ir``, and passed the other 27:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func SS
     - +8.4 ps
   * - hold, func SS and FF
     - +12.6 and +0.7 ps
   * - IR drop, VSS and VDD
     - **1.398%** (9.78 mV at ``clkdly_40216947``, (12.80, 138.24) um),
       over the 1.25% limit; 0.42%
   * - power at TT
     - 100.7 mW
   * - clock pins at TT
     - 59.46 ps
   * - DRC
     - 0 markers in 66 windows
   * - cells, synthesized and placed; cell area
     - 97,888 and 103,565; 15,590 um2

The worst VSS drop sits on the rail stub that ``runs/outline.rst`` already
describes (y = 138.24 um, 8.6 um of rail from the row's west end to the
first via at x = 20.28 um). The earlier chain's layout passed with 0.496%
only because no hot cell stood there. This time the tree's delay and leaf
buffers of ``clk`` sit on it (``clkdly_40216947``, ``clkdly_40116946``,
``clkbuf_1_0__f__086958_`` and ``clkbuf_1_0__f__086982_``).

The pair on this block (``make pair_gds``, then its recorded sign-off run)
failed ``levels``, since the block's report says FAIL, and kept its open
``slack`` row (*tool:*, output setup -320.6 ps and hold -313.1 ps at SS,
see ``signoff/pending``). Its ``ir``, ``drc`` and ``lvs`` passed. The
stand-ins read:

.. list-table::
   :header-rows: 1

   * - run
     - func SS setup / hold (ps)
     - func FF hold (ps)
   * - ``make pair_flat_timing``
     - +8.4 / +12.6
     - +0.7
   * - ``make pair_abutment``
     - +39.9 / +33.2
     - +8.7

``make pair_abutment_compare`` failed on one pin of 7,568 pin checks:
hold at ``u_ispr0/s_axi_araddr[3]`` reads 54.5 ps through the views and
79.1 ps flat at SS (24.6 ps apart), and 19.2 and 29.9 ps at FF, in both
modes. The views are the pessimistic side here. Every other pin lies
within 10 ps.

The grid repair
---------------

The stub comes from the grid stage. Its cut-out round each SRAM starts at
the macro's halo, and the M5 straps of one net stop at that net's last
rail short of it, so the other net's rail one row further in runs to the
first full-height strap with no via. Mending it in the grid stage would
rebuild every stage after it (about five hours), so a stage after the
router's repair does it on the routed block (``flow/grid_fix.tcl``, commit
db187d5). It looks for every M2 rail stretch over 4 um without a via to
M3 (the straps of one net stand 2.7 um apart), extends each strap of that
net that stops within one rail pitch of the rail over it, and copies the
strap's M2-to-M5 via stack from its last rail. The router's pass of the
repair stage then repairs the wires that the new shapes meet, and the
clock pin slews are read again.

On the final block's input (``eco_fixed.odb``) it found the four rails
that ``runs/outline.rst`` names and no other, and added 18 stacks:

.. list-table::
   :header-rows: 1

   * - VSS rail
     - stretch without a via before
     - straps extended
   * - y = 138.24 um
     - x 11.61 to 20.28 um
     - 3
   * - y = 187.92 um
     - x 1.08 to 20.28 um
     - 7
   * - y = 101.52 um
     - x 1.08 to 12.18 um
     - 4
   * - y = 99.36 um
     - x 130.98 to 142.34 um
     - 4

The router's first step over the whole die found 27 markers against the
new shapes, and one repair step cleared them. The worst register clock pin
stayed at 59.5 ps at TT. The stage took 10 minutes. The final stage then
gave the same timing as before, since no cell moved (setup +8.4 ps, hold
-11.3 ps before its 367 swaps and +0.7 ps after them).

The recorded sign-off run of the block on that database ended **SIGNOFF
PASS ispr, 28 passed**:

.. list-table::
   :header-rows: 1

   * - figure
     - without the grid repair
     - with it
   * - IR drop, VSS
     - 1.398% (9.78 mV at ``clkdly_40216947``)
     - 0.504% (3.53 mV at ``place14701``, (11.99, 33.48) um)
   * - drop at ``clkdly_40216947`` on the rail at y = 138.24 um
     - 9.78 mV
     - 2.23 mV
   * - IR drop, VDD
     - 0.42%
     - 0.42%
   * - setup func SS, hold func FF
     - +8.4 ps, +0.7 ps
     - +8.4 ps, +0.7 ps
   * - power at TT, clock pins at TT
     - 100.7 mW, 59.46 ps
     - 100.7 mW, 59.46 ps
   * - DRC, routing
     - 0 markers, clean
     - 0 markers, clean

The worst drop now lies where the earlier chain had it, near (12.0,
32.9) um. The rails at y = 99.36, 101.52 and 187.92 um read 0.9, 1.2 and
1.3 mV at most. The project's checks that ran on this final database
(``check_vt_final``, ``scan_shift`` with its bad inputs, ``clock_check``,
``xcheck`` and ``floorplan_check``) passed, with the figures of the
table above for the layout at 6cd6980.

The hold margin of +0.7 ps at FF is thin. The final stage stops its swaps
at the worst path, whose cells are all RVT already, so more hold would
need delay cells on that path or a tree stage that keeps the transpose
banks' write and read branches closer.

The views by strap value
------------------------

The views' one pin over 10 ps from flat timing, hold at
``u_ispr0/s_axi_araddr[3]``, was read path by path on the pair before the
grid repair. The view's hold arc came from the path ``input107`` to
``_120076_`` (AND3) to ``_120093_`` (OR3) to ``s_axi_rdata[0]``, which is
bit 0 of the ID word in the AXI readback, gated by ``inst_id[0]``. The pair
ties ``inst_id`` of ``u_ispr0`` to 00 with tie cells, and flat timing
carries the constants into the block, so that path is blocked there and
the worst flat path ends at ``s_axi_rdata[4]`` instead (79.1 ps against
54.5 ps through the view). In ``u_ispr1``, whose strap is 01, the view and
flat timing agreed (56.4 and 54.6 ps). Clock edges, latencies and slews
accounted only for the 2 ps that every pin shows.

``flow/views.tcl`` now computes every setup and hold arc with ``inst_id``
free and at each of its four values, and writes an arc that moves by more
than 2 ps once per value, under a ``when`` condition on both strap bits
that ``flow/views_merge.tcl`` joins to the mode's (commit 932eab0). On the
final database one arc moved, the hold of ``s_axi_araddr[3]``:

.. list-table::
   :header-rows: 1

   * - ``inst_id``
     - hold at SS, rise / fall (ps)
   * - free (the arc before)
     - 232.6 / 249.2
   * - 00
     - 222.0 / 220.5
   * - 01 and 11
     - 232.6 / 249.2
   * - 10
     - 230.5 / 246.3

The six view sessions took 21 minutes six at a time, against about
10 minutes three at a time before.

The pair on the repaired block
------------------------------

The pair was built again on the grid-repaired block and its new views
(``make pair_gds``, 3 min), and its recorded sign-off run ended **SIGNOFF
OPEN ispr_pair, 27 passed, open: slack**, on its ``tool:`` row alone
(``signoff/pending``). ``levels`` now passes with the block.

.. list-table::
   :header-rows: 1

   * - figure
     - before the grid repair and the strap split
     - after
   * - sign-off
     - FAIL, levels; slack open
     - OPEN, slack only (27 passed)
   * - slack row (``tool:``): output setup / hold at SS
     - -320.6 / -313.1 ps
     - -320.6 / -313.1 ps
   * - IR drop, power
     - pass
     - 0.339% (2.37 mV), 201.8 mW
   * - the flow's drop estimate on the placed pair (``make pair_ir``,
       ``reports/ir_place.txt``), VDD / VSS, each block at 100.7 mW
     - not read
     - 0.292% (2.05 mV) / 0.339% (2.37 mV), both in ``u_ispr1``
   * - ``make pair_flat_timing``, func SS setup / hold, FF hold
     - +8.4 / +12.6, +0.7 ps
     - +8.4 / +12.7, +0.7 ps
   * - ``make pair_abutment``, func SS setup / hold, FF hold
     - +39.9 / +33.2, +8.7 ps
     - +39.9 / +33.2, +8.7 ps
   * - ``make pair_abutment_compare``
     - 1 of 7,568 pin checks over 10 ps (24.6 ps)
     - 0 of 7,568, at most -9.6 ps (``u_ispr0/scan_en`` hold)
   * - ``make pair_clock_bound``
     - pass
     - pass (late ``aclk`` less early ``clk`` -4.0 to -0.9 ps, late
       ``clk`` less early ``aclk`` 13.1 to 19.3 ps)

The block's ``compare_views`` on the new views read at most 3.1 ps
(func SS), and ``make clock_bound`` gives ``aclk`` less ``clk`` from
-76.7 to +29.7 ps at SS and from -17.2 to +14.7 ps at FF, in both modes.
``make handoff`` wrote the hand-off of this block (``ispr.v`` of 103,572
instances, the 103,565 cells and the seven SRAMs). The -9.6 ps on
``scan_en`` lies close to the 10 ps limit, as it did on the earlier
rebuild.
