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
``ispr_recon`` fired, and with assertions off a later piece predicted from
a wrong boundary (context 1, mode 11, vertical split, QpY -2, piece 2,
beat 0: level 1152 where the model gives 603).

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
