Elbeuf-ISPR interface
=====================

This document gives everything that is seen at the ports and registers of one
``ispr`` instance, and it is meant to be enough to verify the block from. The
engine takes source CUs, reference lines and candidate commands on the feeder
bus, takes per-context QP values over AXI4-Lite, and returns levels,
reconstructed samples and the SSD of every candidate on the result bus. The
processing itself (prediction, transforms, quantization, reconstruction) is
defined bit for bit in the companion document *Elbeuf-ISPR processing
algorithm*, and the C model in ``model/`` implements it.

Ports
-----

All feeder and result ports are timed on ``clk`` (1.0 GHz) and all AXI ports
on ``aclk`` (500 MHz, from the same source, rising edges aligned with every
second ``clk`` edge). Every valid/ready pair follows the usual rule: a
transfer happens on a rising edge where both are high, valid never waits for
ready, and data holds while valid is high and ready is low.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     -
     - compute clock
   * - ``aclk``
     - in
     - 1
     - north
     -
     - AXI clock, ``clk`` divided by two
   * - ``rst_n``
     - in
     - 1
     - north
     -
     - reset of the ``clk`` domain, active low, asserted asynchronously
   * - ``aresetn``
     - in
     - 1
     - north
     -
     - reset of the ``aclk`` domain, active low, asserted asynchronously
   * - ``inst_id``
     - in
     - 2
     - north
     -
     - strapped instance address, static
   * - ``fin_valid``, ``fin_ready``, ``fin_data``
     - in, out, in
     - 1, 1, 96
     - west
     - ``clk``
     - feeder bus in
   * - ``fout_valid``, ``fout_ready``, ``fout_data``
     - out, in, out
     - 1, 1, 96
     - east
     - ``clk``
     - feeder bus out, at the same offsets as ``fin_*``
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 160
     - south
     - ``clk``
     - result bus
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 12, 1, 1
     - north
     - ``aclk``
     - write address
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - north
     - ``aclk``
     - write data
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - north
     - ``aclk``
     - write response
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 12, 1, 1
     - north
     - ``aclk``
     - read address
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - north
     - ``aclk``
     - read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - north
     -
     - scan shift enable, test mode (held low in functional mode)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - north
     - ``clk``, ``aclk`` in shift
     - scan chains (``scan_out`` is low until scan is stitched)

The ``fin_*`` and ``fout_*`` pins of one instance sit at identical offsets on
the west and east edges, so instance k's ``fout_*`` meet instance k+1's
``fin_*`` by abutment. The order is fixed by the committed pin-order file.

Feeder bus
----------

Words flow west to east. Each instance registers every word in a west stage
next to its west pins. A word whose destination field equals ``inst_id`` is
taken by the instance and is not forwarded. Every other word passes to an
east stage next to the east pins and leaves on ``fout_*``. Both stages are
two-entry skid buffers, so ``fin_ready`` and ``fout_valid`` come from flops
(gated by the reset, see below). A passing word accepted on ``fin_*`` at one
``clk`` edge is transferred on ``fout_*`` at the second edge after it, when
``fout_ready`` is high and no earlier word waits in the instance's stages,
whatever the instance does with its own words. Words that waited in the
stages during a ``fout_ready`` stall leave one a cycle, in order.

Feeder word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 95:94
     - dest
     - instance address
   * - 93:92
     - kind
     - 0 source, 1 reference, 2 command, 3 seal
   * - 91
     - bank
     - bank 0 or 1
   * - 90
     - slot
     - CU slot 0 or 1 of the bank
   * - 89:64
     - header
     - by kind, below; bits not named are ignored
   * - 63:0
     - payload
     - by kind, below

Source word (kind 0). Header bits 69:64 give the word index i (0 to 63). The
payload holds four samples of CU row ``i / 4``, columns ``4 * (i % 4) + n``
for n = 0 to 3, sample n in bits ``16n + 9 : 16n``. Bits ``16n + 15 : 16n + 10``
are ignored. A CU is 64 source words, sent in any order.

Reference word (kind 1). Header bits 68:64 give the word index j (0 to 16).
The payload holds four 10-bit samples in the same field layout. The 17 words
hold the CU's neighbouring samples as reconstructed, before any substitution:

.. list-table::
   :header-rows: 1

   * - word j
     - field n holds
   * - 0
     - field 0: the corner sample (x = -1, y = -1); fields 1 to 3 ignored
   * - 1 to 4
     - above, x = 4(j - 1) + n, y = -1
   * - 5 to 8
     - above-right, x = 16 + 4(j - 5) + n, y = -1
   * - 9 to 12
     - left, x = -1, y = 4(j - 9) + n
   * - 13 to 16
     - below-left, x = -1, y = 16 + 4(j - 13) + n

Coordinates are relative to the CU's top-left sample. A reference word whose
index is above 16 is dropped and flagged (``field``). A sample of a segment
marked unavailable in the seal may hold any value.

Command (kind 2). One candidate: a CU slot with one mode and one split.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 66:64
     - context
     - 0 to 7
   * - 73:67
     - mode
     - VVC intra mode, 0 planar, 1 DC, 2 to 66 angular; above 66 is dropped
       and flagged (``field``)
   * - 74
     - split
     - 0 horizontal (four 16x4 pieces), 1 vertical (four 4x16 pieces)
   * - 82:75
     - tag
     - returned with every result beat of the candidate

The payload of a command is ignored. The context's QP is taken from its AXI
register in the cycle the command is accepted on this instance's ``fin_*``,
and the candidate keeps it, whatever is written to the register or whatever
``aresetn`` does after that cycle.

Seal (kind 3). Closes a bank and passes it to the engine. The slot field is
ignored.

.. list-table::
   :header-rows: 1

   * - payload bits
     - meaning
   * - 3:0
     - number of candidates of CU slot 0 (0 for an unused slot)
   * - 7:4
     - number of candidates of CU slot 1
   * - 12:8
     - availability of slot 0's segments: bit 8 corner, 9 above, 10 above-right,
       11 left, 12 below-left
   * - 17:13
     - availability of slot 1's segments, in the same order
   * - 63:18
     - ignored

Bank ownership and the credit rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank holds up to two CUs (its two slots) with their source words and
reference lines, and is either feeder-owned or engine-owned. After reset both
banks are feeder-owned. A bank is loaded in this order:

1. source and reference words of its slots, each once, in any order;
2. one seal, which makes the bank engine-owned;
3. exactly as many commands for each slot as the seal counted.

The bank returns to feeder-owned once every sealed candidate has read its last
source word. A seal with both counts 0 is accepted and leaves the bank
feeder-owned.

The sender (the feeder source upstream of the row) must keep two credit rules:

* Words for a bank are sent only when every candidate sealed earlier on that
  bank has returned its last result beat (the beat with ``last_cand`` set).
* A command for a context is sent only when at most one earlier candidate of
  that context has yet to return its last result beat.

The second rule keeps each context's pending-command register free when the
command arrives: a context runs one candidate and holds one more. It matters
when a bank holds two CUs of eight candidates and the other bank is loaded
at once, because then sixteen commands may wait for eight contexts.

What is dropped and flagged
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word for this instance that breaks a rule is dropped, its sticky error bit
is set, and the bus goes on. Nothing is ever held on the through path.

.. list-table::
   :header-rows: 1

   * - word
     - error bit
   * - source, reference or seal word for an engine-owned bank
     - ``owned`` (bit 0)
   * - command for a context whose pending register is full
     - ``pending`` (bit 1)
   * - command for a feeder-owned bank, or for a slot whose sealed count has
       already been reached (this covers a seal whose counts disagree with the
       commands that arrive)
     - ``unsealed`` (bit 2)
   * - reference index above 16, or mode above 66
     - ``field`` (bit 3)

When a word breaks more than one rule, the first row of the table that
applies gives its error bit. A seal that promises more candidates than are
sent leaves its bank engine-owned until reset, because no count can tell a
late command from a missing one. The status register shows it.

Local words
~~~~~~~~~~~

A word for this instance goes from the west stage into a one-word local
register and acts from there in the next cycle. A source word is written into
its bank's source SRAM, a reference word into its reference SRAM, and a
command or a seal goes to the scheduler. No local word ever waits, because a
boundary write-back of the loop never takes the write port that a reference
word needs (it writes into one of the other reference SRAMs). A load at the
full bus rate, in any order, therefore takes exactly one cycle a word, also
during a result stall.

Result bus
----------

A result beat carries four levels and four reconstructed samples of one
piece. Levels are in the column-major order of the piece's coefficients
(position p holds the coefficient in column ``p / H``, row ``p % H``, where H
is the piece height, 4 or 16). Samples are in raster order of the piece
(position q holds row ``q / W``, column ``q % W``, where W is the piece
width). Beat b of a piece carries positions 4b to 4b + 3 of both, so a piece
is 16 beats and a candidate 64. The four pieces of a candidate come out in
order, and the pieces of different candidates interleave. At two lanes the
layout is the same and beats come every second cycle.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:0
     - level
     - four levels, 16-bit two's complement, level n in bits 16n + 15 : 16n
   * - 103:64
     - sample
     - four reconstructed samples, 10 bits each, sample n in bits
       64 + 10n + 9 : 64 + 10n
   * - 131:104
     - ssd
     - on the last beat of a piece: the candidate's SSD over its pieces so far,
       unsigned; zero on other beats
   * - 139:132
     - tag
     - the command's tag
   * - 142:140
     - context
     - the command's context
   * - 144:143
     - piece
     - 0 to 3
   * - 148:145
     - beat
     - 0 to 15 within the piece
   * - 149
     - last_piece
     - last beat of the piece
   * - 150
     - last_cand
     - last beat of the candidate (piece 3, beat 15)
   * - 151
     - split
     - the command's split
   * - 158:152
     - mode
     - the command's mode
   * - 159
     - bank
     - the bank that held the CU

``res_ready`` low holds the current beat. One cycle later a registered stall
freezes the whole loop (every stage, SRAM port and the issue of new pieces);
the result stage's two-entry buffer takes the beat that was already on its
way. The feeder side, the local register and the through path keep running.

AXI4-Lite registers
-------------------

The slave accepts a write when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are
high and returns its response on the B channel; it takes one read at a time.
Addresses are byte addresses, and bits 1:0 are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000 + 4c (c = 0 to 7)
     - ``QP[c]``
     - read/write
     - 0
     - 6:0 QpY of context c, two's complement, -12 to 63; 31:7 read as the
       sign extension
   * - 0x040
     - ``STATUS``
     - read
     - 0
     - 7:0 pending-command bit of each context, 15:8 running bit of each
       context, 17:16 engine-owned bit of each bank, 18 loop stalled by
       ``res_ready``, 31:19 zero. The running bit clears in the cycle the
       candidate's last piece is issued, before that piece's 16 beats, and the
       pending candidate becomes running in the same cycle. Bit 18 is set only
       while a result beat is held by ``res_ready`` low
   * - 0x044
     - ``ERROR``
     - read, write 1 to clear
     - 0
     - 3:0 sticky error bits (``owned``, ``pending``, ``unsealed``, ``field``),
       31:4 zero
   * - 0x048
     - ``ID``
     - read
     - 
     - 1:0 ``inst_id``, 3:2 zero, 7:4 LANES, 31:8 zero

A QP write takes effect when byte strobe 0 is set. The range check reads the
whole 32-bit write data as a two's complement number, whatever the strobes, so
a write of a value outside -12 to 63 is ignored and answered with SLVERR; an
in-range write without strobe 0 is answered with OKAY and changes nothing. A
write to ``ERROR`` clears bits only when byte strobe 0 is set. A write to
``STATUS`` or ``ID`` changes nothing and returns SLVERR. A read or write of any
other address returns SLVERR (read data zero) and changes nothing. ``STATUS``
shows its levels one ``clk`` cycle late.

Status and error bits live in the ``clk`` domain as sticky levels, and the
slave reads them as levels. A write of 1 to an error bit sends a clear
request that stays high for one whole ``aclk`` cycle. The ``clk`` domain acts
on the rising edge of that request and clears the bit for one ``clk`` cycle
only. An error event in the same ``clk`` cycle as the clear, or any later
cycle, wins, so an error that occurs while its bit is being cleared is kept.
An event in the ``clk`` cycle just before the clear takes effect is cleared
with the rest, as with any write-1-to-clear register.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AXI read and write of one register accepted in the same ``aclk`` cycle
     - the read returns the value from before the write
   * - two AXI writes to one register
     - the slave takes one write at a time, in the order of acceptance; the
       later one stands
   * - AXI write of ``QP[c]`` and a command for context c accepted on this
       instance's ``fin_*`` in the ``clk`` cycle that ends at the ``aclk`` edge
       of the write
     - the command takes the old QP; the host must have the write's response
       before it sends the command, so the order is not left to chance
   * - feeder reference word and boundary write-back
     - never meet: the write-back writes into a reference SRAM that the
       feeder word of that cycle leaves free
   * - feeder word and loop read on one source SRAM
     - cannot meet: a bank is either feeder-owned or engine-owned
   * - error event and clear of the same bit in one ``clk`` cycle
     - the event wins; the bit stays set
   * - write of 1 to an error bit and a read of ``ERROR`` in the same cycle
     - the read returns the bit as set

Resets
------

``rst_n`` resets the ``clk`` domain: feeder stages, local register, bank ownership,
pending and running contexts, the loop, the result stage, status and error
bits. Each reset is asserted asynchronously and released two edges of its
own clock after the pin rises. Every handshake output (``fin_ready``,
``fout_valid``, ``res_valid``, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``) is low from the moment
its domain's reset pin falls until that reset is released, so no port
completes a transfer while the logic behind it is in reset. Words held in the
feeder stages when ``rst_n`` asserts are dropped; ``rst_n`` is common to the
row and to the feeder source.

``aresetn`` alone resets the AXI slave and the QP registers; the ``clk`` domain
goes on, and every command accepted on ``fin_*`` before it keeps the QP it was
accepted with. ``rst_n``
alone leaves the QP registers and the AXI slave as they are; a read of
``STATUS`` or ``ERROR`` during ``rst_n`` returns zero.

Each reset must be held low for at least four cycles of its own clock, with
that clock running: ``rst_n`` for 4 ns and ``aresetn`` for 8 ns. The first
transfer may start in the first cycle after the reset is released.

In ``test_mode`` the reset pins drive the resets directly, bypassing the
synchronizers, so each domain leaves reset as its pin rises.
