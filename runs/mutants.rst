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
-----------------------------------------------------------

The mutant check passed its bars in the block's whole runs (runs 1 to 3 of
the routed block, ``runs/signoff_first.rst``) and in the pair's first whole
run, but left survivors. Each needs a better test; none has one yet, so all
are open. The proposed test is reasoning only and has not been tried.

.. list-table::
   :header-rows: 1

   * - run, survivor
     - change
     - test that should catch it
   * - block 22, pair 20
     - the clock of ``u_pred.u_gate.u_icg`` inverted
     - a unit bench of the prediction stage that checks the cycle at which
       its gated registers load after the enable rises; the zero-delay bench
       takes an inverted clock as a half-cycle shift
   * - block 91
     - ``u_feeder.read_pointer[1]`` stuck at 0 in its increment
     - the feeder unit test with more than two entries waiting in the local
       FIFO for the same instance, and a check of the order in which they
       leave
   * - pair 0
     - ``pend_valid[cmd_ctx]`` stuck at 0 in ``cmd_pending_full``
     - a pair bench run that sends a second command to a context whose
       pending slot is full, and expects it to wait
   * - pair 1
     - ``u_axi.clear_seen[3]`` stuck at 0
     - the pair bench's error run with a clear of error bit 3 over AXI
   * - pair 12
     - ``u_result.head_valid`` stuck at 1 in ``head_open``
     - a pair bench run with the result port stalled while the head entry is
       empty
   * - pair 91, 98, 101
     - SSD context, output half and source read enable controls stuck at 1
     - the block's bench catches these (they did not survive there); the
       pair's bench runs only six cases, so the pair should run the block's
       stall and context cases on each instance
