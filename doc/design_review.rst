Elbeuf-ISPR design review
=========================

The plan was reviewed before design work by reviews that had only the
requirements and the plan, and that worked concrete cases through it. Each
finding below showed a failing case, was fixed in the plan, and names the
test or run that must show the fix works. A second reading of the plan added
the findings DR-13 to DR-16, and a unit test of the feeder found DR-17. DR-18
and DR-19 were found in the frozen RTL and repaired after the freeze
(``runs/rtl_repair.rst``). The last column gives the state as of the run
named in it; "open" means the covering test is not yet written or not yet
passing. "Passes" refers to ``signoff run signoff/ispr.toml --only
lock,design,bench`` at commit 22b4b0c (LANES = 2), in which all twelve bench
runs passed, unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 30

   * - ID
     - failing case
     - severity
     - fix
     - covered by, and result
   * - DR-01
     - A local word that had to wait sat in the west stage and held the
       through bus, so one instance with ``res_ready`` low stopped all four.
     - high
     - Local words leave the west stage for a local register that never
       waits (DR-19), the bank credit rule, a pending-command register per
       context, and illegal words dropped with a sticky error bit. The
       through path waits only on ``fout_ready``.
     - Bench runs ``stalls`` and ``illegal``, the pair bench run ``held``,
       ``FIGURE feeder_cycles``, and the feeder unit bench's check that each
       local word acts the cycle after the west stage.
       Passes (``feeder_cycles`` 2); the pair bench run ``hold`` passes in
       ``signoff run signoff/ispr_pair.toml --only lock,design,bench``.
   * - DR-02
     - Pre-substituted reference lines mispredicted every piece after the
       first at a picture edge.
     - high
     - Lines are sent as reconstructed with segment availability in the seal,
       and the predictor substitutes on each piece's own reference.
     - Bench run ``edges`` against the C model. Passes (160 candidates,
       bit-exact).
   * - DR-03
     - A reset asserting during a handshake left a synchronously reset ready
       high for one more edge.
     - high
     - Every handshake output is ANDed with the asynchronously asserted
       reset.
     - Bench run ``resets``. Passes.
   * - DR-04
     - Synchronous resets never reached flops behind a closed clock gate.
     - high
     - ``ispr_clock_gate`` ORs its domain's reset into the enable, and
       handshake valid flags sit on ungated clocks.
     - Bench run ``resets`` and the four-state Icarus simulation
       (``make xcheck``) pass. Icarus resolves an unknown condition to the
       else branch, so a lost reset that never reaches an output through a
       condition can pass it; the bench's register reads after each reset
       cover part of that.
   * - DR-05
     - A split-dependent pass latency made a 16x4 piece and a following 4x16
       piece collide in a pass engine.
     - medium
     - Every pass runs at a fixed offset from its piece's first beat, and each
       engine asserts that it holds one piece.
     - Bench run ``alternate`` with the engine assertions. Passes.
   * - DR-06
     - A QP sampled at piece 0 let a QP written for the next CU reach a
       running candidate.
     - medium
     - The QP is taken at the command's ``fin_*`` handshake and travels
       with the candidate (DR-18).
     - Bench run ``qp``. Passes.
   * - DR-07
     - Two CU slots per bank had no rule for one CU per bank, and reference
       words for a reused slot could overwrite lines still in use.
     - medium
     - A bank holds one sealed batch of one or two CUs, with a count per slot.
     - Bench runs ``banks`` and ``illegal``. Pass.
   * - DR-08
     - A 1% / 1% IR split left the pair unable to meet 2%.
     - medium
     - 0.5% in the block and 1.5% in the pair, bump pitch derived for the
       pair. The measured drops moved the split to 1.25% in the block and
       0.75% in the pair (the sum stays 2% per rail), because the block's
       rails and SRAM feeds carry most of the drop.
     - ``signoff run`` ir at both levels. Met: the block's recorded
       sign-off run of its final database (tree of commit 919f7fe) reads
       0.898% on VSS and 0.421% on VDD against 1.25%, and the pair's
       recorded run on the signed-off block 0.321% on VDD and 0.341% on VSS
       against 0.75% (``runs/eco.rst``, The clock round;
       ``runs/pair_rebuild.rst``, The pair on the signed-off block). The
       first pass had read 3.82% and 2.37% in the block and 2.47% in the
       pair (``runs/signoff_first.rst``, ``runs/pair_first.rst``).
   * - DR-09
     - A one-cycle ``clk`` event between two ``aclk`` samples was lost.
     - medium
     - Sticky levels in the ``clk`` domain, read as levels by the AXI slave.
     - Bench run ``errors``. Passes.
   * - DR-10
     - The east macro column did not fit a two-lane die.
     - medium
     - No edge stack above about 85 um; the source delay moves west and the
       prediction delay sits low.
     - The floorplan check in CI. Passes on the placed database (all items
       of ``make floorplan_check``), and sign-off's placement and macros
       checks pass on the final database (whole run of the routed block).
   * - DR-11
     - The area estimate left too little for each logic cell.
     - low
     - The estimate is derived from scan flops and a mean gate area until
       trial synthesis replaces it.
     - Trial synthesis counts in ``runs/``: 98,978 cells at two lanes,
       twice the estimate (run record *Trial synthesis at four and two
       lanes*). Done; the estimate was low.
   * - DR-12
     - Unpadded lines put up to 8 words of one fetch in one SRAM.
     - low
     - Lines padded to 18 words, boundaries to 6, and only needed words
       fetched, so at most 6 reads per SRAM.
     - Loop-bound assertion in ``ispr_sched`` and the workload's
       ``candidate_cycles``. Pass (128 cycles a candidate at two lanes).
   * - DR-13
     - Two eight-candidate CUs on one bank fill every pending register, and
       the bank credit rule alone lets the other bank's first command arrive
       while the register is still full, so the command is dropped and the
       bank never drains.
     - high
     - A second credit rule for the sender: a context's command only when at
       most one earlier candidate of that context has not returned its last
       result beat. The engine still drops and flags a command that breaks it.
     - Bench run ``banks`` (two eight-candidate CUs then the other bank at
       once). Passes.
   * - DR-14
     - A long result stall that starts during a boundary write-back kept the
       reference write port from the feeder, so the local FIFO filled.
     - high
     - During a stall the write-back waits and the feeder writes as always;
       only the loop's own accesses freeze. Since DR-19 the two never
       contend at all.
     - Bench run ``stalls`` (long stalls from each write-back cycle during a
       reference load). Passes.
   * - DR-15
     - The pair's port buffers had no share of the port budgets, so a block
       that just closed would fail in the pair.
     - medium
     - The block's feeder and result ports are constrained tighter than the
       specification's budgets by the estimated buffer and wire delay of the
       pair; the limits are unchanged.
     - The block's SDC tightens every clocked port by 30 ps (feeder 530 ps,
       result 580 ps). The pair's flat timing (``make pair_flat_timing``,
       final netlists and SPEF of both levels) reads the feeder link from
       ``u_ispr0`` to ``u_ispr1`` at +372.5 ps setup (SS) and +76.9 ps hold
       (FF); the run as a whole failed on the block's own paths
       (``runs/pair_first.rst``). On the pair built on the signed-off block
       the whole flat run passes (worst of all paths, the feeder link among
       them: func SS setup +10.0 ps, FF hold +2.6 ps in both modes;
       ``runs/pair_rebuild.rst``, The pair on the signed-off block); the
       feeder link's own worst slack was not reported separately there.
   * - DR-16
     - An error arriving while its sticky bit was being cleared was erased by
       the second ``clk`` sample of the same clear.
     - medium
     - The ``clk`` domain clears on the rising edge of the clear request for
       one cycle only, and an event in that cycle wins.
     - Bench run ``errors`` (an event in each ``clk`` cycle around a clear,
       for two error bits that must be kept from the same cycle) and the
       pair bench's ``errors`` run on each instance. Pass. The bench sees the
       bit only through AXI, so the same-cycle case rests on the AXI unit
       bench (``make -C tests/unit/axi``), which sweeps events from 7 cycles
       before a clear to 8 after and passes.
   * - DR-17
     - A burst of one bank's words at the full bus rate to one instance
       overflowed the four-entry local FIFO, because a reference word held by
       a write-back is only made up in a cycle with no word for this
       instance.
     - high
     - First a rule that let the feeder win the write port with three words
       waiting, which starved the write-back (DR-19). Now no local word
       waits, because the write-back never takes the feeder's SRAM.
     - Feeder unit bench (``make -C tests/unit/control``: bursts at 90% and
       100% of the bus, at most two local words held at once); the bench's
       workload and ``ref_burst`` runs. Pass.
   * - DR-18
     - A command took its context's QP when it reached the head of the local
       FIFO, two or more cycles after its ``fin_*`` handshake, so a QP write
       taken by the slave in the handshake cycle or just after changed it,
       and an ``aresetn`` before it reached the head gave it QP 0. In a row
       the next instance's handshake comes two cycles later again.
     - high
     - The west stage takes the QP of the word's context at the handshake,
       and the command carries it to the scheduler (``cmd_qp``).
     - Bench run ``qp_accept`` (handshake from 10 cycles before to 7 after
       the write's edge, with and without words ahead) and the pair bench
       run ``qp_accept`` (the same for ``u_ispr1`` and ``u_ispr0``, and a
       write accepted 3 cycles after the pair's handshake). Both fail on the
       RTL before the repair and pass after it, also at LANES = 4 (``make
       bench-lanes4``).
   * - DR-19
     - Reference words for one SRAM sent back to back kept three words in
       the local FIFO, so the feeder took that SRAM's write port from a
       boundary write-back in every cycle, and the next piece replaced the
       boundary before its last word was written. A load's 34 reference
       words grouped by SRAM did it at two lanes, and wrong levels followed.
     - high
     - A boundary word goes to any reference SRAM that the feeder's word of
       that cycle leaves free, at most two words of a boundary to an SRAM,
       and a location register per context and word tells the fetch where it
       is. Neither side waits, so the local FIFO became a one-word register.
     - Bench run ``ref_burst`` (the 34 reference words back to back, grouped
       by SRAM and in random orders, from every cycle of a piece time while
       eight contexts run the other bank), at LANES = 2 and 4; the reference
       unit benches check the SRAM choice every cycle. ``ref_burst`` fails
       on the RTL before the repair (the ``ispr_recon`` assertion, or wrong
       levels without assertions) at 2 of 32 phases in its vertical pass,
       and passes after it.
