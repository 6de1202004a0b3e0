Two RTL repairs after the freeze
================================

Two faults in the frozen RTL gave wrong levels and reconstructions for
legal input. Both were repaired in the RTL (commits ddf8507 and 58e4c85),
and the block was built again from synthesis on the 143.424 x 215.46 um
outline with the flow of the release 1.1 candidate, then signed off at both
levels.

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
detailed route at commit 58e4c85, and the ECO stage at commit ddd5b75
(the later commits change no input of the earlier stages). It has not
reached a final database, so nothing of it is signed off.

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

Its routing then ran by hand as well: after the first two passes the
router's checker read 867 markers on 963 nets (836 without the split), and
the pass that routes them again had not ended when the session stopped, so
its timing after routing was not read.

Not done: the functional ECO's routing with the new split to its end and
its timing gate; the rest of the chain (the
router's repair, the final stage), sign-off at both levels, the project's
checks of the final database, the views and their comparison, and the pair
have not run on the repaired RTL.
