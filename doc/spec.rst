Elbeuf-ISPR specification
=========================

Elbeuf-ISPR computes the true reconstructed cost of VVC intra sub-partition
(ISP) coding for 16x16 luma CUs. A candidate is one CU with one intra mode and
one split. A horizontal split gives four 16x4 pieces and a vertical split four
4x16 pieces. Each piece is predicted from the reconstruction of the piece
before it, so one candidate alone would leave the loop idle most of the time.
We keep eight contexts in flight and interleave their pieces through one
shared loop. Every piece is predicted, transformed, quantized, dequantized,
inverse transformed and reconstructed, and the engine returns levels,
reconstructed samples and the SSD distortion of each candidate.

The block is hardened in ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C),
and the chip places four copies in a row. What is seen at the ports and
registers is given in *Elbeuf-ISPR interface*. The arithmetic of every stage
is given in *Elbeuf-ISPR processing algorithm*, and the C model in ``model/``
is its executable form. LFNST, dependent quantization, transform skip and
multiple reference lines are off.

Lanes and throughput
--------------------

``LANES`` in ``ispr_pkg`` is the number of samples every loop stage handles
in a cycle, 2 or 4. A piece has 64 samples, so it occupies each stage for a
piece time of 64 / LANES cycles.

.. list-table::
   :header-rows: 1

   * - figure
     - 4 lanes
     - 2 lanes
   * - piece time
     - 16 cycles
     - 32 cycles
   * - candidate time
     - 64 cycles
     - 128 cycles
   * - loop bound, issue to write-back
     - 128 cycles
     - 256 cycles

2160p60 with eight candidates per 16x16 CU needs 3840 x 2160 x 60 / 256 x 8
= 15.55 million candidates a second, or 64.3 cycles per candidate at 1 GHz.
At LANES = 4 one instance sustains that, and a row of four shares 8K60. The
sustained cycles per candidate times LANES must stay at or below 257, which
scales this goal to the lane count. The delivered block has LANES = 2 and
sustains one candidate per 128 cycles, 7.8 million a second at 1 GHz, so a
row of four covers 2160p60 twice (8K at 30 frames a second), and 8K60 needs
LANES = 4 or eight instances.

Eight contexts and a loop shorter than eight piece times mean that a
context's next piece is ready when its turn comes, so at full load the loop
issues a piece every piece time.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - feeder port
     - ``ispr_feeder``
     - west and east skid stages, address decode, QP sampling at the
       handshake, local register, legality checks of source, reference and
       seal words, SRAM writes, commands and seals to the scheduler
   * - AXI4-Lite slave
     - ``ispr_axi``
     - QP registers (``aclk``), status and sticky error bits (``clk``), clear
       handshake
   * - slot scheduler
     - ``ispr_sched``
     - bank ownership, pending and running contexts, issue, loop bound check
   * - reference store
     - ``ispr_ref``
     - reference SRAM reads and writes, boundary word placement, piece fetch
   * - intra predictor
     - ``ispr_pred``
     - reference substitution, planar, DC, angular with the 4-tap fC filter, PDPC
   * - residual
     - ``ispr_resid``
     - source read, subtraction, writes into both delay SRAMs
   * - forward transform
     - ``ispr_fdst``
     - rows then columns, 16- or 4-point DST-VII, double-buffered transpose
   * - quantizer
     - ``ispr_quant``
     - scaling with the intra rounding offset, 16-bit level clip
   * - dequantizer
     - ``ispr_dequant``
     - scaling, 16-bit coefficient clip
   * - inverse transform
     - ``ispr_idst``
     - columns then rows, double-buffered transpose
   * - reconstruction
     - ``ispr_recon``
     - prediction plus residual, 10-bit clip, SSD, boundary write-back, level
       FIFO, result beat assembly
   * - result port
     - ``ispr_result``
     - two-entry output buffer, registered stall
   * - wrappers
     - ``ispr_sram_tp64x64``, ``ispr_sram_sp128x64``,
       ``ispr_sram_tp128x64``, ``ispr_clock_gate``, ``ispr_reset_sync``
     - the only modules that name kit cells and macros

Loop stream
~~~~~~~~~~~

Inside the loop a piece travels as a stream of beats. A beat has a valid bit,
the piece's control (``piece_t`` in ``ispr_pkg``: context, piece, split, mode,
QP, tag, bank, CU slot and a 3-bit piece sequence number), the beat index
within the piece, and LANES data values. The beats of one piece are
contiguous, one a cycle, and every stage passes them on in a fixed number of
cycles, so a piece arrives at every stage exactly one piece time or more after
the piece before it. No stage reads a global "current mode" register. A bubble
is a piece time with valid low, and valid gates every SRAM write, the
write-back, the SSD accumulator and the result beat.

The data order changes along the loop:

.. list-table::
   :header-rows: 1

   * - stream
     - order
     - values
   * - prediction, residual, inverse output, reconstruction
     - raster within the piece
     - 10-bit samples, 11-bit residuals, 16-bit inverse residuals
   * - forward output, levels, dequantized coefficients
     - column-major within the piece (position p is column p / H, row p % H)
     - 16-bit two's complement

A stage that needs a whole row or column before its first output (a 16-point
pass) sets the timing for the shorter one too. Every pass runs at a fixed
offset from the first beat of its piece whatever the split, so a 16x4 piece
followed by a 4x16 piece never asks a pass engine for two pieces at once, and
each engine asserts that it holds one piece at a time.

Register groups of each loop unit sit behind one ``ispr_clock_gate`` driven
by the inverse of ``stall``, so the result stall freezes the loop without a
hold multiplexer on every flop. Feeder-side state (the local register, bank
ownership, pending commands, the reference write port of the feeder) is
never behind that gate.

Unit ports
~~~~~~~~~~

Every unit below has ``clk``, the synchronized ``rst_n`` of its domain
(active low, used as a synchronous reset), ``scan_en`` for its clock gates,
and, in the loop, ``stall``.

``ispr_feeder``: ``inst_id``, ``fin_*``, ``fout_*``; ``qp[7:0]`` of every
context from ``ispr_axi``; source SRAM write (``src_wr_en``, ``src_wr_bank``,
``src_wr_addr[6:0]`` = CU slot x 64 + word index, ``src_wr_data[63:0]``);
reference write (``fw_valid``, ``fw_word[7:0]``, ``fw_data[63:0]``), always
taken by ``ispr_ref``; command (``cmd_valid``, ``cmd_bank``,
``cmd_slot``, ``cmd_ctx``, ``cmd_mode``, ``cmd_split``, ``cmd_tag``,
``cmd_qp``) and seal (``seal_valid``, ``seal_bank``, ``seal_count0``,
``seal_count1``, ``seal_avail0``, ``seal_avail1``) to the scheduler, each a
one-cycle pulse; ``bank_engine[1:0]`` from the scheduler; error pulses
``err_owned``, ``err_field``. The west stage carries the QP of each word's
context field, sampled at the ``fin_*`` handshake, and a command leaves with
it on ``cmd_qp``. The reference word of CU slot s of bank b, index j, is word
``(2b + s) x 18 + j``.

``ispr_sched``: command and seal inputs as above, the command with its QpY
on ``cmd_qp``; issue output
(``issue_valid``, ``issue_ctl``, ``issue_avail[4:0]``); ``wb_done``,
``wb_ctx`` from ``ispr_recon`` (a piece's boundary is written);
``src_done``, ``src_bank`` from ``ispr_resid`` (a candidate has read its last
source word); ``bank_engine[1:0]``, ``pending[7:0]``, ``running[7:0]`` for
status; error pulses ``err_pending``, ``err_unsealed``. Issue slots come
every piece time while ``stall`` is low; a slot goes to the next context in
round-robin order that runs a candidate and has no piece in flight, else it
is a bubble. The ``issue_ctl.qp`` field carries Qp'Y = QpY + 12 (0 to 75).

``ispr_ref``: issue input; feeder write; write-back request (``wb_valid``,
``wb_word[7:0]`` = 72 + 6 x context + k for boundary word k,
``wb_data[63:0]``, ``wb_ready``); three
reference SRAM wrappers; the piece's reference to the predictor as a one-cycle
``ref_valid`` with ``ref_ctl``, ``ref_avail[4:0]``, ``ref_line`` (65 samples:
corner, above and above-right x = 0 to 31, left and below-left y = 0 to 31)
and ``ref_boundary`` (16 samples, the context's boundary). A fetch reads only
the words the piece needs (all 17 line words for piece 0; for a later piece
the left half of the line, words 9 to 16, with a horizontal split, or the
upper half, words 0 to 8, with a vertical split, plus the four boundary
words), so it reads at most 6 words from any SRAM. A feeder word is written
in its own cycle, always. A write-back word is taken in every cycle where
``stall`` is low and goes to an SRAM that the feeder word leaves free (see
Memories).

``ispr_pred``: reference bundle in; raster beats out (``pred_valid``,
``pred_ctl``, ``pred_beat``, ``pred_sample[LANES]``).

``ispr_resid``: prediction beats in; source SRAM read (``src_rd_en``,
``src_rd_bank``, ``src_rd_addr[6:0]``, read data one cycle later); delay SRAM
write (``dly_wr_en``, ``dly_wr_addr[6:0]`` = ``{seq, word}``,
``dly_wr_mask[63:0]``, ``dly_pred_data``, ``dly_src_data``); residual beats
out (``rsd_*``, 11-bit); ``src_done``, ``src_bank``.

``ispr_fdst`` and ``ispr_idst``: beat stream in, beat stream out, 16-bit.
``ispr_quant`` and ``ispr_dequant``: beat stream in, beat stream out.

``ispr_recon``: inverse residual beats in; level beats in (from
``ispr_quant``, column-major); delay SRAM read (``dly_rd_en``,
``dly_rd_addr``, ``dly_pred_q``, ``dly_src_q``); result beat out
(``out_valid``, ``out_data[159:0]``); write-back request to ``ispr_ref``;
``wb_done``, ``wb_ctx``.

``ispr_result``: result beat in; ``res_*``; ``stall`` out, registered.

``ispr_axi``: ``aclk`` side AXI4-Lite and QP registers; ``clk`` side status
levels and error pulses in, sticky error bits, ``qp`` levels out.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size
     - use
   * - ``u_ref0``, ``u_ref1``, ``u_ref2``
     - ``fakeregfile_64x64``, two-port, bit mask
     - 8.36 x 28.0 um
     - reference lines (word w in SRAM w mod 3 at address w / 3) and
       boundaries
   * - ``u_src0``, ``u_src1``
     - ``fakeram7_128x64``, single-port
     - 16.72 x 21.6 um
     - source of bank 0 and bank 1, address CU slot x 64 + word index
   * - ``u_dly_pred``
     - ``fakeregfile_128x64``, two-port
     - 8.36 x 33.6 um
     - prediction delay, eight pieces deep, address ``{seq, word}``
   * - ``u_dly_src``
     - ``fakeregfile_128x64``, two-port
     - 8.36 x 33.6 um
     - source delay, eight pieces deep, address ``{seq, word}``

Reference words 0 to 71 hold the four CU slots' lines (slot index 2b + s,
18 words each, word 17 unused), at addresses 0 to 23 of the three SRAMs. A
context's boundary is four words, the 16 samples of the last row
(horizontal split) or last column (vertical split) of its latest piece.
Boundary word k of context c is written at address 24 + 4c + k of any one
of the three SRAMs, and a 2-bit location register per context and word
records which. The write-back takes the first SRAM, counting from k mod 3
(word 3 from SRAM 0), that the feeder's reference word of the same cycle
does not use and that does not already hold two words of this boundary.
Such an SRAM always exists, because the feeder uses at most one and at most
one holds two of the first three words. A later fetch then reads at most
two boundary words from each SRAM, in the two steps the line leaves free,
and neither the feeder nor the write-back ever waits for the other. For
example, with the feeder writing SRAM 0 in every cycle, context 5's words
0 to 3 go to SRAMs 1, 1, 2 and 2. Addresses 56 to 63 are unused.

Every wrapper registers nothing: read data appears one cycle after the read
enable and holds until the next read. A macro's read and write of one word
in the same cycle never happen: delay SRAM pointers are eight pieces apart,
reference lines are read only while their bank is engine-owned and written
only while it is feeder-owned, and a context's boundary is read only after
its write-back has finished.

Loop latency
------------

The table gives the cycle at which each unit sees beat 0 of a piece, counted
from the issue (cycle 0), at two lanes (the built value) and at four. Every
figure is the unit's ``LATENCY`` localparam, and a piece's beats follow beat
0 one a cycle.

.. list-table::
   :header-rows: 1

   * - step
     - unit latency, 2 lanes
     - beat 0 at, 2 lanes
     - beat 0 at, 4 lanes
   * - reference fetch (at most 6 reads per SRAM)
     - 8
     - 8
     - 8
   * - prediction
     - 9
     - 17
     - 17
   * - residual, source read
     - 2
     - 19
     - 19
   * - forward transform, both passes and the transpose
     - 16 / LANES + PIECE_BEATS + 6 = 46
     - 65
     - 45
   * - quantizer
     - 4
     - 69
     - 49
   * - dequantizer
     - 4
     - 73
     - 53
   * - inverse transform
     - 46
     - 119
     - 79
   * - reconstruction
     - 6
     - 125
     - 84
   * - last boundary word written
     -
     - about 154
     - about 98

The last write-back ends about 154 cycles after the issue at two lanes, 60%
of the 256-cycle bound, and about 98 of 128 at four lanes. The unit benches
measured 137 and 81 cycles from prediction beat 0 to ``wb_done``. The
scheduler asserts the bound on every piece. Each transform is a full piece
time longer than the plan's estimate, because its second pass starts only
after the first pass has written the whole piece into the transpose.

Clocking
--------

``clk`` (1.0 GHz) and ``aclk`` (500 MHz) come from one source, with every
``aclk`` rising edge on a ``clk`` rising edge. They are timed together, and
the few paths between them (QP levels into the scheduler, status and error
levels into the AXI read multiplexer, the clear request into the ``clk``
domain) are ordinary single-cycle paths of 1 ns. There are no synchronizers
on data. Clock trees must hold insertion delay to 350 ps and skew to 80 ps
over the registers of both clocks together, so abutted instances see the same
edge and the feeder's 500 ps budgets hold from instance to instance. In scan
shift both clocks run at 200 MHz in phase, with ``test_mode`` high.

The result stall and every other enable of a register group is a clock gate
(``ICGx1`` with its test enable on ``scan_en``). Gates written in the RTL
(``ispr_clock_gate``, one per loop unit, driven by the inverse of ``stall``)
OR their domain's reset into the enable. Synthesis adds gates for the
remaining enable registers, but only for registers whose reset acts under
the enable, so a reset always reaches a gated register.

Resets
------

Each domain has one asynchronous reset pin, asserted asynchronously and
released through its own ``ispr_reset_sync`` (two flops). All other flops
take the synchronized reset as a synchronous reset, because ASAP7's scan flops
have none. The synchronizer's output falls at once with the pin, so every
synchronously reset flop sees at least two reset edges whatever the pin's
length, and clock gates are open while the reset is low. Pipeline valid bits
are reset directly, so nothing needs flushing. Handshake outputs are ANDed
with the synchronizer's output, so they fall in the same instant as the pin.

The minimum length is four cycles of the domain's own clock with the clock
running (4 ns for ``rst_n``, 8 ns for ``aresetn``). Two cycles are taken by
the synchronizer's release. The other two cover the clear-request edge
detector, which samples an ``aclk`` register in the ``clk`` domain, and the
feeder source upstream, which shares ``rst_n`` and must see it for at least
one of its own edges. A reset of one domain alone leaves the other domain
running: ``rst_n`` alone keeps the QP registers and the AXI slave, and
``aresetn`` alone keeps every candidate, pending command and error bit.

Floorplan
---------

The block is a rectangle 1.5 times as tall as wide. Its core was sized for
56% utilization of standard cells (after the scan swap), taps and macros, so
the side was ``sqrt((cells + taps + macros) / 0.56 / 1.5)``. The macros take
1,986 um2: 3 x 8.36 x 28.0 (reference), 2 x 16.72 x 21.6 (source) and
2 x 8.36 x 33.6 (delay). The trial figures at each lane count are in the run
records. At RTL freeze the outline became fixed, and the floorplan takes
its numbers rather than computing them from the cell area: the die is
143.424 x 215.46 um (30,902 um2, at most 30,938 um2) with a core margin of
1.08 um at the sides and 1.62 um at top and bottom. The floorplan check
reports the starting utilization against 56% (it may lie below, never more
than half a point above) and the aspect ratio against 1.5.

The chip places copies of the block in a row, abutted, so every copy must
land on the same grid as the first. The width is therefore a whole number
of placement sites (2,656 of 0.054 um) and of the track pitch of every
vertical signal layer (3,984 tracks of 0.036 um on M1 and M3, 2,988 of
0.048 um on M5 and 2,241 of 0.064 um on M7), and the height a whole number
of rows (798 of 0.27 um). The first fixed outline, 143.586 um wide, was
2,659 sites but 2,991.375 M5 tracks, which put every other copy off the M5
grid of the first. The floorplan check holds the width and the height to
the site, row and track grids of the placed database.

The data flow runs from the feeder at the top to the result pins at the
bottom. The feeder pins sit in a band of the west and east edges that no
macro covers, at identical offsets given by the committed pin-order file
``flow/ispr.pins``. The west column holds ``u_src0``, ``u_src1`` and
``u_dly_src``, mirrored (MY) so their pins face east into the core, next to
the west stage and the residual unit that reads and writes them. The east
column holds ``u_ref0`` to ``u_ref2`` in R0 with their pins facing west, next
to the east stage, which the crossing passes anyway. ``u_dly_pred`` sits low
on the west side beside reconstruction. AXI, clocks, resets, ``inst_id`` and
scan pins are on the north edge, and the result bus on the south edge.
Signals route on M1 to M7. The grid has M1 and M2 rails and straps on M5, M6
and M7, and the block's supply pins are M8 straps, which the pair feeds from
its M9 grid.

Power grid
----------

The block's share of the 2% static drop is 1.25% (8.75 mV of 0.7 V) on each
rail, measured from its M8 pins with the kit's sheet and via resistances at
the workload's power (100.7 mW in the last whole run). The rails are M1 and
M2 at the row pitch. M5 straps stand every 2.7 um, so no rail runs more than
1.35 um to an M2-to-M5 via stack. The grid's cut-outs round the SRAMs stop
the straps of one net one rail short of four rails of the other, and the
grid repair stage after routing extends those straps over them with their
stacks (``flow/grid_fix.tcl``). M6 every 5.4 um, M7 every 10.8 um (0.416 um
wide, so that 14 pairs fit the core and the east edge has its own pair) and
the M8 pins every 10.8 um (1.6 um wide).

Each fakeregfile draws about 8.5 mW, 12.1 mA on each rail, and each
fakeram7_128x64 about 8.3 mA. The analysis feeds a macro at the centre of
each M4 supply bar, and a 0.096 um bar has 5.1 ohm/um, so each SRAM gets its
own grid whose M5 pair (0.504 um straps, 8 V4 cuts a bar) straddles that
centre. Every macro is a whole number of 2.09 um pitches wide, so a pair
lands on the centre of all seven. Between M8 straps 10.8 um apart the
vertical straps carry 12.1 mA / 28 um = 0.43 mA/um, and the peak drop is
qRL^2/8: a single 0.544 um M7 (0.74 ohm/um) would lose 4.6 mV, while M5 and
M7 pairs every 2.09 um (four of each per rail over 8.36 um) lose about
0.6 mV. M6 every 1.08 um over the macro gives the centre strap 26 crossings
of 9 V5 cuts, about 0.4 mV. The flow judges the grid at placement with the
workload's activity (``make ir_estimate``) and goes on to routing only when
the estimate is clearly under the limit; the figures are in the run record of
the grid.

Margins
-------

.. list-table::
   :header-rows: 1

   * - item
     - specification
     - block constraint
     - reason
   * - feeder input and output delay
     - 500 ps
     - 530 ps
     - the pair's port buffer and 20 um of wire take about 30 ps at SS
   * - result output delay
     - 550 ps
     - 580 ps
     - the same port buffer
   * - AXI input and output delay
     - 900 ps
     - 930 ps
     - the same port buffer
   * - on-chip variation
     - 5%
     - 5% on cells and nets, 10% on the macros
     - the macros have only a typical view
   * - setup repair at global routing
     - 0 ps at sign-off
     - 20 ps
     - from global-route to extracted parasitics, the slack of the 139
       endpoints within 30 ps of failing fell by up to 21.2 ps (18.8 ps at
       the 95th percentile) on the first routed block
   * - hold repair at global routing
     - 0 ps at sign-off
     - 8 ps, then 5 ps on extracted values in the ECO
     - the same comparison at FF gave 6.9 ps at the 95th percentile and
       16.6 ps at the 99th; a 20 ps margin left about 12,300 scan hops short
       at global routing, each taking a buffer, so the ECO on extracted
       values repairs the tail, and keeps 5 ps because hold inside a block
       reads a few ps worse in the pair's flat timing than alone
   * - IR drop
     - 2% in all
     - 1.25% in the block, 0.75% in the pair
     - the drops add; the block's rails and SRAM feeds carry most of the
       measured drop, while the pair's M9 carries no signal and can be made
       as dense as it must be
