Mutants and coverage of the top-level bench
===========================================

The sign-off mutant check draws 30 mutants over the whole RTL and 20 more in
control logic, runs the twelve runs of ``ispr_tb`` on each, and needs 26 and
14 of them caught. We ran it on the bench as it stood, answered each survivor
with a new check where the survivor changes something the interface
specifies, and then ran two more draws (``--seed 2`` and ``--seed 3``) to find
further gaps. All runs are at ``LANES = 2``.

Commands, from the project root::

    signoff run signoff/ispr.toml --only mutants --out build/signoff/mutants -j 8
    signoff run signoff/ispr.toml --only mutants --seed 2 --out build/signoff/mutants_seed2 -j 8
    signoff run signoff/ispr.toml --only mutants --seed 3 --out build/signoff/mutants_seed3 -j 8
    signoff run signoff/ispr.toml --only lock,design,bench,mutants --out build/signoff/mutants_final -j 8
    signoff run signoff/ispr.toml --only coverage --out build/signoff/coverage

A single mutant was repeated with the ``.log.cmd`` file of its run, on a
bench rebuilt from the saved ``mutated.v`` and the edited testbench.

Results
-------

.. list-table::
   :header-rows: 1

   * - draw
     - bench
     - whole RTL
     - control logic
     - survivors
   * - default
     - before
     - 29 of 30
     - 17 of 20
     - 22, 91, 95, 102
   * - default
     - after
     - 29 of 30
     - 19 of 20
     - 22, 91
   * - seed 2
     - with the default draw's fixes
     - 29 of 30
     - 19 of 20
     - 23, 95
   * - seed 2
     - after
     - 30 of 30
     - 20 of 20
     -
   * - seed 3
     - with the seed 2 fixes
     - 28 of 30
     - 18 of 20
     - 21, 23, 92, 95
   * - seed 3
     - after
     - 28 of 30
     - 19 of 20
     - 21, 23, 95

Mutant numbers belong to their own draw, so 95 of the default draw and 95 of
seed 2 are different mutants. The default row after the fixes is the final
``lock,design,bench,mutants`` run, which passed every step. Its twelve bench
runs took 11.8 s together, and up to 16 s in other runs on a loaded machine,
against the 40 s allowed.

Survivors that now fail
-----------------------

**Default 95**, ``rtl/ispr_recon.sv:331``, the row test of ``word_complete``
stuck at 1. A horizontal piece then completes a boundary word at every
fourth sample instead of only in its last row, so it sends 16 write-backs
instead of 4. The early ones carry stale samples and are overwritten by the
last four, and the early ``wb_done`` pulses fall between two issue slots at
two lanes, so normal traffic shows nothing. The fault shows when a write-back
waits two cycles at the end of a group of four: the next group no longer
restarts at the context's base word and runs into the next context's
boundary. A write-back only waits while the feeder holds the reference port
with three words queued. The ``banks`` run now loads three banks with their
34 reference words back to back at the full bus rate, sorted by reference SRAM
(word w in SRAM w mod 3), while the other bank runs horizontal candidates::

    ERROR: instance 0 tag 78 record 29 piece 1 beat 0: level 0 is -182, expected -448 (test banks, edge 11275, time 11275250)

**Default 102**, ``rtl/ispr_sched.sv:291``, bit 1 of ``allowed1[b] - 4'd1``
stuck at 1. Slot 1's remaining count steps from 1 to 2 instead of 0, so a
command beyond the sealed count is taken. The ``illegal`` run sent its extra
command only after the bank had gone back to the feeder, where the ownership
rule flags it anyway. The run now holds the loop with a long result stall, so
the bank stays engine-owned, sends the sealed commands, and then one command
too many for each slot, which must set ``unsealed``::

    ERROR: instance 0: read of 044 gave 00000000 (resp 0), expected 00000004 (resp 0) (test illegal, edge 3143, time 3142500)

**Seed 2 95**, ``rtl/ispr_sched.sv:293``, bit 3 of ``allowed0[b] - 4'd1``
inverted. With a count of four the faulty sequence is 4, 11, 2, 9, 0 and
still ends at zero. We listed every stuck or inverted bit on both pins of the
4-bit decrement against counts 1 to 15: a count of nine leaves no fault
ending at zero, and four, the count used before, misses eight of them. The
over-count step now sends nine commands on one slot and three or five on the
other, and covers each slot of each bank with nine once. The mutant then
drops a legal command and the run stops on the result watchdog.

**Seed 2 23**, ``rtl/ispr_reset_sync.sv:20``, ``test_mode`` of the ``aclk``
synchronizer stuck at 1, so ``aresetn`` reaches the AXI slave directly and
releases it as the pin rises. The interface releases a reset on the second
edge of its clock after the pin rises, and every handshake output must stay
low until then. The reset checker now also samples the two edges after each
rise of ``rst_n`` and of ``aresetn``. The AXI readies only rise on a request,
so the ``qp`` run also offers a write and a read during ``aresetn`` and holds
them past its end. Both must be taken after the release and answer
correctly::

    ERROR: AXI ready of instance 0 not low while aresetn is low or not yet released (test qp, edge 10742, time 10742250)

No mutant of the ``clk`` synchronizer was drawn, so we built a copy of the
RTL in ``build/mutants/hand`` with ``test_mode`` of ``u_rst_clk`` tied high.
It fails at power-on with ``fin_ready not low while rst_n is low or not yet
released``.

**Seed 3 92**, ``rtl/ispr_axi.sv:223``, ``read_fire`` inverted as the load
condition of ``rdata_reg``. Read data is then taken in every cycle except the
one that accepts the read, so a read returns the register one cycle early
and then follows whatever the address bus selects. The ``errors`` run now
starts a read one ``aclk`` cycle after a write of the same QP register and
expects the new value. The AXI master also scrambles ``araddr`` once a read
is accepted, as AXI allows, and the ``errors`` run takes its address-decode
responses with up to three cycles of ``rready`` delay::

    ERROR: read after a QP write gave 00000014, expected the new 0000001e (test errors, edge 3033, time 3032500)
    ERROR: instance 0: rvalid or rdata changed before rready (test random, edge 60794, time 60794250)

Survivors that change no specified output
-----------------------------------------

**Default 22**, ``rtl/ispr_clock_gate.sv:15``, the clock of the predictor's
gate ``u_pred.u_gate.u_icg`` inverted. Every predictor register then takes
the falling edge of ``clk``. In a zero-delay simulation the predictor works
half a cycle ahead on the same data, and every result beat leaves one cycle
earlier with the same contents and order (the first beat of ``workload`` at
edge 491 instead of 492, and the same shift for each later piece). The
interface fixes the throughput and the beat order but not the latency, so no
check written from it can tell the two apart. On silicon this would be a
timing fault, which static timing finds.

**Default 91**, ``rtl/ispr_feeder.sv:190``, bit 1 of ``read_pointer`` stuck
at 0 at the input of ``read_pointer + 1'b1``. The ring has three entries and
the pointer wraps from 2 to 0 through the multiplexer, so the adder only
sees 0 and 1, where bit 1 is already 0. The mutant is equivalent, and the
proof did not finish in its minute.

**Seed 3 21**, ``rtl/ispr_reset_sync.sv:11``, ``stage[0]`` of the ``aclk``
synchronizer stuck at 1. The slave leaves reset one ``aclk`` edge early, so a
request held across the end of ``aresetn`` sees its ready after the second
edge instead of the third. The readies are still low at the two samples the
reset checker reads, and a transfer in the first cycle after the release is
allowed, so the change stays inside the interface.

**Seed 3 23**, ``rtl/ispr_sram_sp128x64.sv:11``, bit 61 of the write data of
``u_src0`` stuck at 0. Bit 61 is in bits 15:10 of sample field 3, which the
interface marks as ignored and the residual unit never reads.

**Seed 3 95**, ``rtl/ispr_pred.sv:201``, ``ref_valid`` stuck at 1 as the load
condition of the predictor's piece registers. They then follow ``ref_ctl``
in every cycle, but ``ref_ctl`` changes only when the reference store takes
the next issue, one piece time later, and the predictor reads these
registers only in the first few cycles after ``ref_valid``. The values read
are the same, so the mutant is equivalent at both lane counts.

Coverage
--------

The runs reach 99.83% of the RTL's lines (1177 of 1179) and 99.27% of its
branches (542 of 546), against the 90% that sign-off will ask for, with no
exclusion. The check itself fails for now, only because
``signoff/pending`` still holds an ``ispr:coverage`` row while nothing under
it fails.

.. list-table::
   :header-rows: 1

   * - place
     - why it is not reached
   * - ``rtl/ispr_result.sv:52``, spare entry load
     - at two lanes a beat comes every second cycle and the registered stall
       blocks the next one, so the spare entry is used only at four lanes
   * - ``rtl/ispr_pred.sv:166``, ``mode_scale > 2``
     - nScale never exceeds 2 for sides up to 16 (mode 2 or 66 on a side of
       16 gives 4 - 2 = 2), so the clamp never acts
   * - ``rtl/ispr_reset_sync.sv:20``, ``test_mode`` arm
     - the bench runs in functional mode only
   * - ``rtl/ispr_sched.sv:329``, ``age`` saturation
     - the age counter serves the loop-bound assertion and saturates only
       after twice the bound

What is not checked
-------------------

The bench runs at ``LANES = 2`` only, so the four-lane arms (the result
stage's spare entry, and the shorter piece time at which the default 95 could
also let a piece issue before its boundary is written) are not reached by
these checks. No draw gave a mutant inside the ``clk`` reset
synchronizer, so that check was only seen to fail on the hand-made copy. The
mutant check reads the RTL without its assertions, so a mutant that only an
assertion would catch counts as a survivor here.

Survivors of the whole runs on the routed block and the pair
------------------------------------------------------------

The mutant check passed its bars in the block's whole runs (runs 1 to 3 of
the routed block, ``runs/signoff_first.rst``) and in the pair's whole runs,
but left survivors: block 22 and 91, and pair 0, 1, 12, 20, 91, 98 and 101.
The pair's bench had only its ``both`` and ``hold`` runs, so most of what the
block's bench checks never reached either instance of the pair. We moved the
block's stall cases, the pending-register case and the clear sweep into
``tb/ispr_tb_common.svh`` and gave the pair bench three more runs:
``stalls`` (the block's stall cases on both instances at once), ``contexts``
(the pending case and one CU on a single context, on each instance) and
``errors`` (the clear sweep on each instance). The clear sweep now runs for
two error bits raised by commands (unsealed and field) and requires both to
be kept from the same cycle, in both benches.

Commands, from the project root::

    signoff run signoff/ispr.toml --only mutants --out build/scratch/mut_ispr -j 4
    signoff run signoff/ispr_pair.toml --only mutants --out build/scratch/mut_pair -j 4
    signoff run signoff/ispr.toml --only lock,design,bench,coverage --out build/scratch/bench_ispr -j 4
    signoff run signoff/ispr_pair.toml --only lock,design,bench,coverage --out build/scratch/bench_pair -j 4
    make units
    make xcheck

Every one of them passed. The RTL they read is that of commit 953dad6, with
the transpose banks as packed arrays, which moved a few numbers of the new
draws: pair 12, 98 and 101 of the whole runs are 13, 97 and 100
below. The block's draw kept its survivors' numbers.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - whole RTL
     - control logic
     - survivors
   * - block
     - before (whole runs)
     - 29 of 30
     - 19 of 20
     - 22, 91
   * - block
     - after
     - 29 of 30
     - 19 of 20
     - 22, 91
   * - pair
     - before (whole runs)
     - 26 of 30
     - 17 of 20
     - 0, 1, 12, 20, 91, 98, 101
   * - pair
     - after
     - 29 of 30
     - 18 of 20
     - 20, 97, 100

The benches take 9.5 s (block, twelve runs) and 11.1 s (pair, five runs,
against its 20 s), and coverage is unchanged at the block level: 99.83% of
lines and 99.27% of branches. The pair's runs reach 99.32% and 97.80%.

Survivors that now fail
~~~~~~~~~~~~~~~~~~~~~~~

**Pair 0**, ``rtl/ispr_sched.sv:100``, ``pend_valid[cmd_ctx]`` stuck at 0 in
``cmd_pending_full`` of ``u_ispr1``. A third command for a context that runs
one candidate and holds one is then taken over the held one instead of being
dropped. The ``contexts`` run sends it on each instance while a stall keeps
both candidates in place, and reads ``pending`` from ERROR::

    ERROR: instance 1: read of 044 gave 00000000 (resp 0), expected 00000002 (resp 0) (test contexts, edge 7629, time 7628500)

**Pair 1**, ``rtl/ispr_axi.sv:164``, ``clear_seen[3]`` of ``u_ispr0`` stuck
at 0. The ``field`` bit is then cleared in both ``clk`` cycles of the clear
request, so an event in the first of them is lost, which is the fault of
DR-16 for one bit. A single sweep still goes from cleared to kept once, one
cycle later, and the bench cannot see where the clear falls. The sweep now
runs for an unsealed command and for a command with mode 67, which differ only
in bank and mode, and the two bits must be kept from the same offset::

    ERROR: instance 0: an error is kept from -2 cycles after its clear for unsealed, from -1 for field (test errors, edge 5101, time 5100500)

**Pair 12** (13 in the new draw), ``rtl/ispr_result.sv:39``, ``head_valid``
stuck at 1 in ``head_open`` of ``u_ispr0``. With ``res_ready`` low while the
head entry is empty, an arriving beat goes to the spare entry and no stall is
raised, so the next beat overwrites it. The ``hold`` run's one stall per
instance did not start in such a cycle. The ``stalls`` run starts one in
every cycle of a piece and fails on the lost beat, and the ``contexts`` run
sees the missing stall in STATUS first::

    ERROR: instance 0: read of 040 gave 00010101 (resp 0), expected 00050101 (resp 0) (test contexts, edge 597, time 596500)

**Pair 91**, ``rtl/ispr_recon.sv:202``, the write condition of
``ssd_context`` stuck at 1 in ``u_ispr0``. The context's running SSD is then
overwritten in every cycle, also in the bubbles behind a piece when few
contexts run, so the candidate's next piece starts from a wrong sum. The
pair's runs kept all eight contexts busy. The ``contexts`` and ``errors``
runs run candidates alone::

    ERROR: instance 0 tag 0 record 0 piece 1 beat 15: ssd 21883649, expected 3454 (test errors, edge 5449, time 5449250)

Survivors that remain
~~~~~~~~~~~~~~~~~~~~~

**Block 22 and pair 20**, ``rtl/ispr_clock_gate.sv:15``, the clock of
``u_pred.u_gate.u_icg`` inverted, so every predictor register takes the
falling edge of ``clk``. In a zero-delay simulation the predictor then loads
exactly what it would load at the next rising edge, half a cycle early, also
across stalls and resets, because the gate decides the falling edge from the
same ``stall`` as the rising one. No port changes off a rising edge: a copy
of the block bench that flags any output change while ``clk`` is low saw
none on this mutant in the ``workload`` run, which passes. The only visible change
is that every result beat leaves one cycle earlier, and the interface leaves
the latency from a command to its first beat open. The check that would
tell them apart has to look at the predictor's registers, which the
sign-off bench may not do (its bench/inside rule, and gatesim runs the same
bench on netlists). So it stays a survivor of the sign-off check. It is
caught by the predictor's unit bench, which we ran on a copy of
``ispr_pred.sv`` with ``~clk`` on the gate: its latency check reads
``first beat after 8 cycles, expected 9``, and a new check that the
outputs hold through the falling edge of ``clk`` stops at once::

    ERROR outputs changed at the falling edge of clk, cycle 9

**Block 91**, ``rtl/ispr_feeder.sv:190``, bit 1 of ``read_pointer`` stuck at
0 at the input of ``read_pointer + 1'b1``. Equivalent. ``read_pointer`` is
reset to 0 by ``rst_n`` and changes only in that assignment, which gives 0
when the pointer is 2 and the sum otherwise, so from reset the pointer only
takes 0, 1 and 2. The sum is selected only for 0 and 1, whose bit 1 is 0
already, so the mutated adder gives the same next pointer in every reachable
state. Before the first reset the pointer may hold 3, but no output is
judged then and the reset writes 0 regardless. The proof did not finish in
its minute.

**Pair 98** (97 in the new draw), ``rtl/ispr_recon.sv:258``, the load
condition of ``rec_low`` in ``u_ispr1`` stuck at 1, so the first half of a
two-lane result beat loads in every cycle of ``gated_clk`` and not only when
stage 4 holds an odd beat. Equivalent. ``rec_low`` feeds only
``out_samples`` and so ``out_data``, and ``ispr_result`` stores ``out_data``
only in a cycle with ``out_valid``, which needs an odd beat in stage 5.
``rec_low`` and ``beat_pipe`` change on the same clock, so in any such cycle
the last edge of ``gated_clk`` moved that odd beat from stage 4 to stage 5.
At that edge the real design loads ``rec_low`` too, from the same
``rec_5``, so both hold the same value whenever it is used.

**Pair 101** (100 in the new draw), ``rtl/ispr_resid.sv:59``,
``pred_valid`` stuck at 1 in ``src_rd_en`` of ``u_ispr0``. The residual unit
then also reads a source SRAM in cycles with no prediction beat (even
``pred_beat``, no stall). Equivalent. In every cycle with ``pred_valid`` high
the read is unchanged. A valid beat in stage 1 uses the word read in the
cycle of its own prediction beat (even beats) or of the one before (odd
beats, whose own cycle reads nothing in either design), and only stalled
cycles, which read nothing, can lie between. So every valid beat sees the
same source word and ``src_rd_bank_q``, and the delay SRAM is written only
for valid beats. The data of invalid beats, which already differ with
whatever the SRAM last returned, reach only the forward transform's history:
its first pass loads at row ends of its own piece's window, from that row's
beats, all valid. A feeder write in the same cycle keeps the write, since
the write selects the address and the wrapper reads nothing while writing.

Neither 98 nor 101 is caught by the block's twelve runs either: copies of the
RTL with the two changes made by hand (``build/scratch/hand``) pass every run,
so the earlier note that the block's bench catches them was wrong. Copied
the same way, 91 fails eight of the twelve.

After the RTL repairs
---------------------

The repairs of ``runs/rtl_repair.rst`` changed the RTL, so the sign-off
command drew new mutants. On commit b4e578e with the new bench runs
(``make mutants``, block) the check passes: 28 of 31 of the whole RTL and
18 of 21 in control logic caught, one of each proved equivalent by the
tool, and four survivors, each read against the RTL:

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - verdict
   * - 4
     - ``rtl/ispr_ref.sv``, read data bit 56 of SRAM 1 stuck at 1 where
       boundary word 2 is taken from SRAM 1
     - equivalent
   * - 22
     - the predictor's clock gate inverted (as before)
     - stays, see above
   * - 93
     - ``rtl/ispr_recon.sv:331``, the row test of ``word_complete`` stuck at
       1, so a horizontal piece completes a word every fourth sample
     - equivalent at LANES = 2 at the ports
   * - 110
     - ``rtl/ispr_result.sv:40``, ``head_load`` taken in every open cycle
     - equivalent

**4.** Boundary word 2 prefers SRAM 2 and goes to SRAM 0 when the feeder
writes SRAM 2, unless SRAM 0 already holds two words of the boundary. Words 0
and 1 can't both be in SRAM 0 (word 0 goes to SRAM 0 or 1, word 1 to SRAM 1
or 2), so word 2 is never placed in SRAM 1, and the capture of word 2 from
SRAM 1 never happens. The same holds for word 0 from SRAM 2 and word 1 from
SRAM 0. The fetch's capture is written for any word from any SRAM, so these
three paths are in the netlist but never used.

**93.** A horizontal piece then completes sixteen words instead of four, at
beats 1, 3, ..., 31 at two lanes. Every group of four is written back at
once, since the write-back never waits, so the last group, which holds the
real boundary, is written last, at the normal time. The earlier groups
write stale samples and raise ``wb_done`` three times early, the first
about 130 cycles after the issue. The context's next piece can only be
issued at a slot, and slots come every piece time from the slot of this
piece, so the first one after the early ``wb_done`` is 160 cycles after the
issue, after the last group (about 154). The fetch then reads the right
boundary, and nothing at the ports changes. At four lanes the margin is
smaller, and the mutant check runs the bench at two lanes only.

**110.** The head entry of the result stage is loaded in every cycle in
which it is open, also with no beat to take. ``head_valid`` is unchanged,
so only ``res_data`` changes while ``res_valid`` is low, where the interface
leaves it open.

None of the three was proved equivalent by a tool; the verdicts rest on the
reasoning above. The check's own bar (85% of 30 and 70% of 20) is met.
