..
   ===========================================================================
   specification.rst      Hollyhock-XMISR block specification
   ===========================================================================

==============================================
Hollyhock-XMISR X-canceling response compactor
==============================================

1 Overview
==========

Hollyhock-XMISR is the response compactor of the in-field logic BIST of an
automotive safety controller. Every shift cycle the BIST controller sends 128
scan-channel response bits, 128 unknown (X) flags and a pattern-end mark over a
valid/ready link. Four slices of 32 channels compact the responses in MISR
planes that track each unknown separately, remove every unknown by Gaussian
elimination, and fold the X-free bits into one 32-bit signature a slice. At run
end the four signatures are compared with golden values loaded over APB, and
pass, fail and done are driven to the adjacent safety manager. An interval log
keeps the signatures every 64 patterns for diagnosis.

The block is one flat level, ``hollyhock_xmisr``, in IHP SG13G2, clocked at
140 MHz. From release 1.3 it is signed off at 155 MHz (6.45 ns), a speed
grade that the chip can take in place of the 140 MHz part. It holds 13 single-port SRAM macros of 256 words by 32 bits: three a
slice for the matrix store and one for the interval log. A deep-store
derivative, ``hollyhock_xmisr_deep``, holds four store macros a slice and
32 batch slots at 140 MHz (section 13).

The ports and registers, and every rule that can be seen at them, are given in
the interface specification (Hollyhock-XMISR interface specification). This
document gives the function, the pipeline, the sizes and the physical plan.

2 Parameters
============

The parameters below are fixed in the package ``xmisr_pkg``.

========================  ==========  ================================================
Name                      Value       Meaning
========================  ==========  ================================================
``SLICES``                4           slices, 32 channels each
``K``                     18          unknowns per batch (section 4.2)
``ROWS``                  32          rows per batch, one per MISR bit
``SLOTS``                 24          batch slots per slice, striped over 3 macros
``LOG_INTERVAL``          64          patterns between interval log entries
``LOG_ENTRIES``           64          intervals that the log holds
``POLY``                  0x00400007  feedback taps of x^32+x^22+x^2+x+1
========================  ==========  ================================================

3 Function
==========

3.1 Beats and slices
--------------------

A beat is accepted on a rising edge of ``core_clk`` where ``chan_valid`` and
``chan_ready`` are both high. Slice s takes channels 32s to 32s+31 of
``chan_data`` and ``chan_xflag``. Channel c of a slice is bit c of its 32-bit
part. ``chan_pattern_end`` marks the last beat of a pattern and applies to all
four slices.

3.2 MISR planes
---------------

Every slice holds K+1 MISR planes of 32 bits, P0 to PK. P0 is the signature of
the current batch, and Pk (k = 1 to K) is the dependence of every signature bit
on unknown k of the batch. All planes use the same linear next-state function
with the feedback polynomial x^32 + x^22 + x^2 + x + 1::

   L(p) = {p[30:0], 1'b0} ^ (p[31] ? POLY : 32'h0)

When a beat updates the planes, with data d and X flags x of the slice::

   P0 <= L(P0) ^ (d & ~x)
   Pk <= L(Pk) ^ injk            (k = 1 to K)

where injk has a one at the channel of unknown k if the beat brought unknown k,
and is zero otherwise. Channels flagged X count as 0 in P0.

3.3 Unknown allocation
----------------------

Each unknown of a beat takes the next free index of the batch, in ascending
channel order. The slice allocates two unknowns a cycle, so a beat that
allocates a unknowns holds the slice for max(1, ceil(a/2)) cycles and updates
the planes once, in its last cycle. The unknown count of the open batch is
called n_batch below, and the number of unknowns of the beat n_beat.

3.4 Batch close
---------------

A batch closes:

1. before a beat, if the batch already holds a beat and n_batch + n_beat > K;
2. after the beat that brings n_batch to K;
3. after a beat marked ``chan_pattern_end``.

At a close the planes are copied into a free snapshot buffer and cleared, and
the batch takes the next store slot. A beat can close a batch both before and
after, and then forms a batch of its own. The cycle in which each close is made
(section 5.2) does not affect the contents of a batch.

A beat with more than K unknowns (X overflow) cannot be represented. If the
batch holds a beat it is closed first. The beat then enters an empty batch, its
first K unknowns in channel order take indices 1 to K, the remaining ones are
tracked nowhere (they still count as 0 in P0), the batch closes after the beat,
and the slice's sticky X-overflow flag is set. The flag forces the run to fail.

A batch is never empty: every close follows at least one beat.

3.5 Store rows
--------------

Row i (0 to 31) of a closed batch is bit i of every plane. In the store word
written for it, bit 0 is P0[i], bit k is Pk[i] (k = 1 to K), bit K+1 is the
parity bit, written 0 in the base revision, and bits K+2 to 31 are 0.

3.6 Elimination
---------------

Each slice's eliminator reduces the rows of each batch, in row order, against
a basis B of up to K rows held in reduced echelon form. B[j] is the basis row
with pivot column j (1 to K). The dependence of a row is its bits 1 to K. For
each row r:

1. r2 = r ^ (xor of B[j] over every valid j with r[j] = 1);
2. if the dependence of r2 is zero, bit 0 of r2 is an X-free bit of the slice;
3. otherwise, with q the lowest set bit of the dependence of r2, every valid
   B[j] with B[j][q] = 1 becomes B[j] ^ r2, and r2 becomes B[q].

B is empty at the start of every batch. Because the basis is kept reduced, the
outcome of each row does not depend on the order of the xor in step 1, and a
batch with u unknowns gives at least 32 - u X-free bits.

The pipelined eliminator (section 5.5) computes exactly this result.

3.7 Accumulator
---------------

Each slice folds its X-free bits, in the order in which they are produced, into
a 32-bit serial-input signature register::

   ACC <= {ACC[30:0], 1'b0} ^ (ACC[31] ? POLY : 32'h0) ^ {31'b0, bit}

The accumulators are cleared when a run starts.

3.8 Patterns, interval log and result
-------------------------------------

Patterns are numbered from 0 within a run. A run has PATTERNS patterns (the
register of that name, at least 1). The batch closed by the end of pattern p is
the last batch of pattern p.

Interval m (m = 1 to 64) ends with pattern 64m-1. When slice s has folded in
the X-free bits of the last batch of pattern 64m-1, its accumulator value is
the log entry of slice s for interval m, written to word 4(m-1)+s of the
interval log. Intervals after the 64th are not logged, and the status flag
LOG_FULL is set when LOG_COUNT reaches 64 (Hollyhock-XMISR interface
specification, sections 4 and 7). Patterns after the
last multiple of 64 are not logged, and their effect is only in the final
accumulators. Revision B ends a LOG read of a word whose interval LOG_COUNT
does not yet count with an error (section 12).

The run ends when every slice has folded in its last batch of pattern
PATTERNS-1 and the log has taken every entry of the run, writing it or,
after the 64th interval, dropping it. ``result_done`` then rises, with ``result_pass`` high if every accumulator equals its golden
value and no X-overflow flag is set, and ``result_fail`` high otherwise.

4 Throughput
============

4.1 Rate
--------

A slice closes at most one batch every 32 cycles on average, because its
eliminator reads one row a cycle. The link takes one beat per clock as long as
each slice averages at most one unknown per two cycles, with at most two in
any cycle, for patterns of 512 beats or more, and as long as the unknowns do
not bunch beyond the limits of section 4.4.

4.2 The choice of K
-------------------

Every batch but the last of a pattern holds at least K-1 unknowns, because a
close before a beat needs n_batch + n_beat > K with n_beat at most 2. A pattern
of L beats with L/2 unknowns therefore makes at most floor(L/(2(K-1))) + 1
batches, and the eliminator takes 32 cycles for each. For L = 512 this gives
17 batches (544 cycles) at K = 17 and 16 batches (512 cycles) at K = 18. K = 18
is thus the smallest value at which the eliminator keeps up in the worst
alignment, and this holds for every L of 512 or more.

The cycle model confirms the choice. The second case of section 4.3 reaches
the worst alignment at K = 17 (16 unknowns a batch) and stalls, and the fourth
reaches it at K = 18 (17 unknowns a batch) and runs at the full rate. At K = 16
the first case stalls because 256 unknowns fill exactly 16 batches and the
pattern end adds a 17th. K = 18 is the smallest value at which none of the
first four cases stalls, in the block as in both earlier revisions of
section 4.3, so neither the third snapshot buffer nor the deferred close
allows a smaller K.

Each step of K adds a plane, three snapshot copies and a basis row a slice,
about 650 flops and 2,000 cells for the block.

4.3 Cases and figures
---------------------

The cycle model of the block follows every beat through the link buffers, the
front end, the snapshot buffers, the drain engines, the store agents and the
eliminator, with ``chan_valid`` always high. The close after a beat is made in
the next cycle, as described in section 5.2, and the cycle details that
section 5 leaves open are fixed as given in the model description
(Hollyhock-XMISR reference and cycle models, section 4). Each case runs for 64
patterns, and the rate is the number of beats accepted per 100 clocks from the
first beat to the last. Each slice takes the same unknown counts, except in
the fifth case.

The rates of the block, with three snapshot buffers and two drain engines a
slice, are given below. They were produced by ``python3 model/run_models.py``.

====================================================  =====  =====  =====  =====  =====
Case                                                  K=16   K=17   K=18   K=19   K=20
====================================================  =====  =====  =====  =====  =====
512 beats, one unknown on even beats                  96.15  100    100    100    100
520 beats, two unknowns on every fourth beat          97.63  97.63  100    100    100
520 beats, one unknown on even beats                  97.63  100    100    100    100
512 beats, a pair after every 15 single unknowns      96.14  100    100    100    100
512 beats, staggered bursts of excess 24 at beat 480  100    99.43  100    100    100
512 beats, one pair 33 beats before the end           100    100    100    100    100
512 beats, a pair on the last beat                    100    100    100    100    100
512 beats, four closes within 33 beats                100    100    100    100    100
512 beats, four closes within 32 beats                100    100    99.81  100    100
====================================================  =====  =====  =====  =====  =====

In the fourth case every unit of 34 beats holds a pair and 15 single unknowns on
every second beat. In the sixth, single unknowns fall on the odd beats 13 to
477, a pair on beat 479 and single unknowns on the even beats 480 to 510, so
that at K = 18 the pair closes a batch of 17 unknowns. In the seventh, single
unknowns fall on the odd beats 1 to 501 and a pair on beat 511. In the eighth,
single unknowns fall on the odd beats 49 to 477, a pair on beat 479, a single
unknown on beat 480, pairs on beats 481 to 488 and single unknowns on beats
495 to 510. The ninth is the eighth moved one beat later, with single unknowns
on the even beats 50 to 478, a pair on beat 480, a single unknown on beat 481,
pairs on beats 482 to 489 and single unknowns on beats 495 to 510. The fifth
case is defined in section 4.4. At K = 16 its bursts happen to fill exactly 16
batches a pattern, so it does not stall there.

The model keeps the two earlier revisions for comparison. The first had two
snapshot buffers with a drain each, and the second added the third buffer.
Both made the close after a beat in the beat's last cycle, so a beat that
closed before and after held the update stage for two cycles. Their rates at
K = 18 are compared with those of the block below, for the cases that stall
any of them. The first four cases run at 100 in all three.

====================================================  ========  ========  =====
Case at K = 18                                        First     Second    Block
====================================================  ========  ========  =====
512 beats, one pair 33 beats before the end           99.81     100       100
512 beats, a pair on the last beat                    99.81     99.81     100
512 beats, four closes within 33 beats                97.93     99.81     100
512 beats, four closes within 32 beats                97.74     99.62     99.81
====================================================  ========  ========  =====

The sixth case stalls the first revision with an excess of only 2, because the
close before the pair at beat 479, the close at K at beat 510 and the
pattern-end close fall within 33 cycles, while a buffer is busy for 33 to 35
cycles after its close. This is the reason for the third buffer. The seventh
case stalls the second revision with an excess of 1.5, because its last beat
closes before and after and holds the update stage for two cycles, whatever
the number of buffers. This is the reason for the deferred close, which makes
the two closes in consecutive cycles without holding the beat. It also moves
the last two closes of the eighth case one cycle later, so its fourth close
comes 33 cycles after the first and finds a buffer free.

4.4 Burst bound
---------------

The excess of a window of W beats in which a slice takes U unknowns is
U - W/2, and the excess of a stream is the largest excess of any of its windows.
A stream with one unknown on every second beat has an excess of 0.5.

A burst of excess E is defined on a pattern of 512 beats with 256 unknowns.
After n beats, counted from the first beat of the burst, the slice has taken
min(2n, floor(n/2) + E, 256) unknowns: two a beat until the excess reaches E,
then one on every second beat, and none in the last beats of the pattern, which
repay the excess. The pattern repeats, and the stream has an excess of exactly
E for E of 1 or more. The shape stops changing at E = 192 (two unknowns on each
of 128 beats). In the staggered case the burst of slice s starts at beat
(b + 128s) mod 512 of every pattern, so b from 0 to 127 covers every placement
of a burst in a pattern. The burst bound is the largest E at which no
placement stalls the link.

The cycle model raises E from 0 until the link stalls, up to 192. Each run ends
at the first stall, or when the state of the block at the start of a pattern
repeats an earlier one, so the outcome holds for the pattern repeated without
end. The command of section 4.3 runs b = 0, 3, ..., 126 at every K, every b at
K = 18, and the earlier revisions at K = 18 only. It confirms the bound at
K = 18 on 64 patterns. With ``python3 model/run_models.py --full-sweep`` it runs
every b at every K in all three configurations. The bounds are listed below,
and where both commands give a bound, they agree.

=============================================  =====  =====  =====  =====  =====
Figure                                         K=16   K=17   K=18   K=19   K=20
=============================================  =====  =====  =====  =====  =====
burst bound of the block (unknowns)            none   19     24     31     40
burst bound of the second revision (unknowns)  none   1      24     31     40
burst bound of the first revision (unknowns)   none   1      6      12     20
worst placement of the block, first beat       \-     480    480    480    480
=============================================  =====  =====  =====  =====  =====

At K = 18 the burst bound is 24 unknowns, as in the second revision. The
snapshot buffers set it. A close waits when all three buffers are busy, and
because two drains serve three buffers, the third buffer waits for a drain to
finish before its own drain starts. The worst burst starts at beat 480, 32
beats before the pattern end. At an excess of 25 it closes batches in the
cycles of beats 480, 489 and 502, and the pattern-end close, due in the cycle
of beat 512, finds all three buffers busy. Bursts that start with a pattern
can hold 37 unknowns. At K = 17 the deferred close raises the bound from 1 to
19, because a burst of excess 2 that puts a pair on the last beat no longer
stalls.

The bound applies to bursts of this shape only. The smallest excess found to
stall the block at K = 18 is 19.5, in the ninth case of section 4.3, which
loses one cycle a pattern. A pair closes a batch of 17 at beat 480, a pair
closes the next one at beat 489, the batch after reaches K at beat 510 and the
pattern ends at beat 511. The last two closes are deferred to the cycles of
beats 511 and 512, so the fourth close comes 32 cycles after the first, and
every buffer is busy for at least 33 cycles after its close.

Four closes within 32 cycles need an excess of at least 19.5. At most one of
the three batches closed after the first close ends a pattern. Each of the
other two holds 18 unknowns, or 17 unknowns followed by a pair, and because a
close after a beat falls in the cycle after the beat, at least 35 of these
unknowns lie within 31 beats. A drain that starts late, because both drains
are busy or the eliminator or the other drain holds its phase, lengthens the
time a buffer is busy. Such a delay needs the eliminator or the drains to be
busy with earlier batches at the first close, which takes further unknowns,
and a local search over the unknown counts of a pattern, started from
stalling bursts and from the ninth case, found no stalling stream below an
excess of 19.5. The search is run by ``python3 model/stall_search.py``.

A stream with an excess of 1 or less holds no pair, so no batch closes before
a beat, batches that close at K lie at least 34 beats apart, and three buffers
absorb every close. The rate of section 4.1 is therefore kept for such
streams, for bursts of the shape above with an excess of 24 or less, and for
the other streams below an excess of 19.5 that were tried. Streams such as the
ninth case, with an excess of 19.5 or more, are not covered.

5 Pipeline
==========

5.1 Link receiver
-----------------

Each slice has its own two-entry input buffer at the south edge, written
straight from the link inputs. ``chan_ready`` is a flop. Its next state is
high only if a run is active and accepting beats, every buffer holds at most
one beat after this cycle's transfers, and every slice still has a free store
slot after this cycle's closes and frees. Each slice pops its own buffer, so
the slices may drift apart by up to two beats.

After the beat that ends pattern PATTERNS-1 is accepted, ``chan_ready`` is low
from the next cycle on until the next run starts.

5.2 Front end
-------------

The beat at the head of a slice's buffer enters a precompute stage, which
registers the unknown count of the beat and the rank of every flagged channel
among the beat's flags. The update stage then decides the closes, allocates
indices, updates the planes and drives the snapshot load.

A close before a beat is made in the first cycle of the beat. A close after a
beat is deferred. The beat updates the planes and sets a close-pending flag,
and the close is made in the next cycle that has a free snapshot buffer and a
free store slot. If a beat is then in the update stage, the pending close is
its close before, and the beat enters an empty batch with base 0. Otherwise the
close is made alone. A beat with X overflow follows the same rules, so a
pending close in front of it is its close before, and it leaves a close after
pending.

Every close loads the snapshot buffer from the plane registers, and the update
stage makes at most one close a cycle. A beat that closes both before and
after therefore takes no extra cycle. The snapshot load and the planes in each
kind of cycle are listed below, with P the plane registers and U(x) the update
of section 3.2 applied to the planes x.

==========================  =============  ======  ==============================
Cycle                       Snapshot load  Planes  Pending flag after the cycle
==========================  =============  ======  ==============================
beat, no close before       none           U(P)    set if the beat closes after
beat with a close before    P              U(0)    set if the beat closes after
close alone                 P              0       clear
==========================  =============  ======  ==============================

A beat of several cycles (section 3.3) makes its close before in its first
cycle, which clears the planes, and updates them in its last cycle.

The update stage waits while a close lacks a free snapshot buffer or a free
store slot. A beat never waits for its own close after. The planes are loaded
into the free buffer with the lowest index. A pending close carries the log and
run-end tags of the beat that set the flag. No beat follows the last beat of a
run, so the last batch of a run is closed alone, one cycle after that beat or
later if no buffer or slot is free.

5.3 Snapshot buffers and drains
-------------------------------

Each slice has three snapshot buffers of (K+1) x 32 bits, served by two drains.
A free drain engine takes the oldest loaded buffer that no engine holds,
engine 0 first (section 5.4), so buffers reach the drains in load order and
every batch is written to the slot taken at its close. A buffer is clocked only in the cycle of the close that loads it. A
drain reads row i of its buffer, bit i of each of the K+1 planes, through one
32:1 select a plane, with i the count of rows that the drain has written. The
drain writes one row per cycle to the store, and the buffer is free again from
the cycle after its last row. Each buffer's select takes the row count of the
drain that holds it, so the two drains never share a select.

5.4 Store
---------

Each slice has three macros. Row i of slot s has the linear index
l = 32s + i, and is word floor(l/3) of macro l mod 3, so each slot is striped
over all three macros.

Three agents use a slice's store: the eliminator and drain engines 0 and 1.
An agent that starts slot s with row 0 at cycle t0 uses macro
(32s + t - t0) mod 3 at cycle t. Its phase is (32s - t0) mod 3, and it is
active from t0 to the cycle of its last row. An agent that waits to start asks
in each cycle t for the phase (32s - t) mod 3 that a start in that cycle would
give it.

Loaded snapshot buffers are offered to the engines in load order, one a cycle.
An offered buffer goes to engine 0 if engine 0 is free, else to engine 1, and
waits to be offered again in the next cycle if neither is free. An engine is
free when it holds no buffer or writes its last row in that cycle. The
eliminator takes the batches in close order. It is ready to start the next
one when it is not active and that batch's drain has written row 0, so it
reads at least one cycle behind the drain.

In every cycle the agents are considered in a fixed priority:

1. The eliminator starts if it is ready and no active drain holds its phase.
2. Engine 0 starts if it holds a buffer that it has not started, and neither
   the eliminator (active or starting in this cycle) nor an active engine 1
   holds its phase.
3. Engine 1 starts if it holds a buffer that it has not started, and neither
   the eliminator nor engine 0, active or starting in this cycle, holds its
   phase.

At most one agent therefore starts on a given phase in a cycle, and no two
agents use one macro. An agent that does not start asks again in the next
cycle, when a start gives it a different phase. With three phases and two
other agents, an agent waits at most two cycles to start. Note that when both
engines wait in one cycle, engine 0 is considered first even if engine 1 took
its buffer earlier.

Slots are taken in rotation at each close and freed in the same order when the
eliminator has read their last row. A slice has 24 slots, so up to 24 closed
batches wait for elimination.

5.5 Eliminator
--------------

The eliminator is a two-stage pipeline behind the read capture flops. Stage 1
reduces the incoming row r against the basis as it stood before the previous
row's update::

   r1 = r ^ (xor of B[j] over valid j with r[j] = 1)

Stage 2 applies the previous row's new basis row n with pivot p, then performs
steps 2 and 3 of section 3.6::

   r2 = r1 ^ (r1[p] ? n : 0)

r2 is reduced against the basis after the previous row's update, so the result
equals plain elimination. The first row of a batch is reduced against an empty
basis and takes no forwarded row, and clearing the basis for the new batch
takes priority over the last update of the previous batch, so batches follow
each other without a bubble.

Each basis row has a clock gate of its own. An insert with pivot q clocks row
q, which takes r2, and every row j with B[j][q] = 1, which takes B[j] ^ r2. No
other row is clocked. Clearing a batch clears only the valid bits, so a row
that is not valid may hold any value, and may take the xor of an insert, until
it becomes valid as a pivot row. The valid bits themselves are clocked on every
cycle, so the clear of a new batch's first row takes effect whatever the last
insert of the previous batch clocked.

5.6 Clock gates
---------------

Registers that load only on some cycles sit behind a clock gate with a test
enable (``xmisr_clk_gate``), so that they take no clock on other cycles. The
gates, the registers behind each and their enables are listed below. Every
enable is a function of registers and logic of the same cycle, and
``scan_en`` forces every gate open.

==========================================  =========  ===================================================
Registers                                   Gates      Enable
==========================================  =========  ===================================================
signature plane 0 (``u_misr.plane[0]``)     1 a slice  plane update or clear, or run start
dependence plane k (``u_misr.plane[k]``),   K a slice  plane update or clear while plane k is selected,
k = 1 to K                                             or run start
snapshot buffer b (``u_snapshot``), b = 0   3 a slice  the close that loads buffer b
to 2
basis row j (``u_elim.basis[j]``), j = 1    K a slice  insert with pivot j, or with pivot q and
to K                                                   B[j][q] = 1
forwarded row and pivot                     1 a slice  stage 2 holds a row
slot tags, and the buffer, slot and store   1 a slice  close
position offered to a drain while both
drains are held (``u_store``)
accumulator (``u_accum.accumulator``)       1 a slice  X-free bit or run start
link buffer entry e, data and X flags of    2          entry e is the write entry and chan_ready is high
128 channels (``u_link_rx``)
golden copy (``u_run_ctrl``)                1          run start accepted
pattern count and golden values             5          APB write to the register
(``u_apb_regs``)
==========================================  =========  ===================================================

Every other register is clocked on every cycle of its clock. Among them are
the basis valid bits, the plane live bits, the slot and buffer counts and
flags of the store, the drain and eliminator positions, the macro pin and read
capture flops, the log entry of each accumulator, the pattern tags of the link
buffer entries and the beat registers of the front end.

The plane update or clear enable is the front end's own: it is high in a cycle
that updates the planes with a beat, and in a cycle that clears them for a
close before a beat or a close alone. It is low while the update stage stalls
for a free buffer or slot, and in the cycles of a multi-cycle beat that neither
close nor update.

A dependence plane k may hold a one once unknown k of the batch has been
injected, and stays so until the planes are cleared at a close. The front end
keeps one live bit a plane for this. In a cycle with the plane enable, live
bit k becomes one if the cycle injects unknown k, and otherwise keeps its
value unless the cycle clears the planes, so a set wins over a clear. A plane
is selected while its live bit is one, and also while a beat is in the update
stage and k <= n_batch + min(n_beat, K), which bounds the unknowns that the
beat can bring. n_batch is the count of the open batch, which is already 0
while a close after a beat is pending, and the bound is at most 2K - 1 = 35,
so it takes six bits. The select is taken from registers of the update stage
alone, and only the plane enable above comes from the close and stall
decisions of the cycle. A plane that is not selected holds zero and takes no
unknown, so it would not change if it were clocked. An assertion in the RTL
checks exactly that on every plane enable.

A gate's clock arrives earlier than that of the registers behind it, so its
enable has less time than a flop's data input. On the sign-off layout and
parasitics of release 1.3 at 6.45 ns (run 20) at the slow corner, the worst
setup slacks of the enables are 0.353 ns for the dependence planes, 0.619 ns
for the basis rows, where the eliminator loop ends, and 1.589 ns for the
snapshot buffers (0.754, 0.845 and 1.554 ns at 7.14 ns in release 1.2). The
drain's write data, from the drain's registers through the buffer's row
select and the drain's buffer select to the flops beside the macro pins, is
the block's worst path at 0.096 ns (``drain_buffer`` to ``macro_data``, 0.538
ns at 7.14 ns in release 1.2). Synthesis for 6.45 ns builds that path with
5.64 ns of logic, against 5.82 ns for 7.14 ns.

5.7 Clocking of the store
-------------------------

Every macro's address, write data and enables come from flops beside its pins,
and its read data is captured in flops beside its pins, including the parity
bit K+1. Read data takes 5.1 to 5.4 ns at the slow corner, so no logic lies
between the macro and the capture flops. The macros are clocked about 0.3 ns
ahead of the register tree.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The clocks are defined as below.

==========  ============  =======  ========  ==================================
Clock       Port          Mode     Period    Domain
==========  ============  =======  ========  ==================================
core_clk    core_clk      func     6.45 ns   link, slices, store, log, run
apb_clk     apb_pclk      func     20 ns     APB register file
scan_clk    core_clk      shift,   40 ns     every flop, through the test mux
                          capture
==========  ============  =======  ========  ==================================

The requirements ask for 140 MHz (7.14 ns). The constraints and the sign-off
limits hold the 155 MHz grade, 6.45 ns, which meets both. apb_clk is
asynchronous to core_clk. A test clock mux, selected by
``scan_mode``, puts the APB domain on ``core_clk`` in test.

6.2 Crossings
-------------

All transfers between the domains use one four-phase request and acknowledge
handshake (``xmisr_cdc_handshake``). Request and acknowledge each cross through
a two-flop synchronizer. The request carries the address and write data, which
are held stable in the APB domain while the request is high. The response
carries read data and a status, which are held stable in the core domain while
the acknowledge is high. Registers whose values cross a domain have no reset,
so a reset of either side can abort a transfer but never change data that the
other side is sampling.

``core_rst_n`` also sets a core-in-reset flag in the APB domain asynchronously.
The flag is released through a synchronizer in the APB domain and is then
passed through a second two-flop ``apb_pclk`` synchronizer before any APB logic
reads it, so that no APB flop samples it while it changes.

6.3 Resets
----------

Each reset is asserted asynchronously and released through a reset
synchronizer in its own domain. In ``scan_mode`` the synchronized resets follow
the reset pins. The effect of each reset alone and its minimum length are given
in the interface specification.

6.4 Modes
---------

==========  ===========  =========  =============================================
Mode        scan_mode    scan_en    Clocks
==========  ===========  =========  =============================================
func        0            0          core_clk and apb_clk
shift       1            1          scan_clk on every flop
capture     1            0          scan_clk on every flop (test only)
==========  ===========  =========  =============================================

Every flop of the design is a scan flop, in eight chains balanced within one
flop, stitched by location. The spare flops of section 8.5 are outside the
chains until a metal change uses one. No chain ends on the first stage of a
synchronizer. The clock gates
of section 5.6 each have a test enable, and ``scan_en`` forces them open in
shift. In capture they follow their functional enables. The SRAM BIST pins
are tied off.

7 Units
=======

Each unit is one module in one file under ``rtl/``. SRAMs, clock gates, the
test clock mux and synchronizers are instantiated only through their wrappers.

========================  ======================================================
Module                    Function
========================  ======================================================
hollyhock_xmisr           top level
xmisr_pkg                 parameters and word formats
xmisr_link_rx             input buffers and chan_ready
xmisr_slice               one slice
xmisr_xalloc              unknown ranks, index allocation and batch close
xmisr_misr                K+1 MISR planes
xmisr_snapshot            snapshot buffers and their row selects
xmisr_store               slots, agent phases, macro muxes, read capture
xmisr_elim                two-stage eliminator
xmisr_accum               serial-input signature register and log capture
xmisr_log                 interval log writer and core-side log reads
xmisr_run_ctrl            run sequencing, compare, result outputs
xmisr_apb_regs            APB register file and status
xmisr_cdc_handshake       request and acknowledge transfer between domains
xmisr_sync                two-flop synchronizer
xmisr_rst_sync            reset synchronizer
xmisr_clk_gate            clock gate with test enable
xmisr_clk_mux             test clock mux
xmisr_sram_256x32         wrapper of RM_IHPSG13_1P_256x32_c2_bm_bist
========================  ======================================================

8 Floorplan and power
=====================

8.1 Outline
-----------

The outline is a 4:3 rectangle sized for 52% starting utilization over the
area that macros, halos and the keep-out leave. It is derived from the
synthesized netlist by the flow's outline step and was fixed again at the
RTL freeze of release 1.1, whose gated logic is smaller than that of release
1.0. The cell area at the start of placement counts every flop as its scan
twin, leaves out the buffers of synthesis, which placement removes, and adds
the tie cells at eight tied pins a cell and the scan enable tree at one
buffer for every eight scan flops, as the flow makes them. The derivation
for the release 1.1 netlist is given below.

=============================================  ======================
Term                                           Value
=============================================  ======================
cell area as synthesized                       1,235,421 um2
scan flops over plain flops (15,180)           +220,341 um2
buffers of synthesis (5,765)                   -49,617 um2
tie cells at eight pins, 2,005 for 10          +14,479 um2
scan enable tree (2,170 buffers)               +31,498 um2
cell area at placement start (A_cells)         1,452,122 um2
free area, A_cells / 0.52                      2,792,543 um2
macros with 10 um halos, and keep-out          832,252 um2
core area                                      3,624,835 um2
core margins (x, y)                            10.08 um, 11.34 um
die, 4:3                                       2223.64 x 1667.73 um
die area                                       3.708 mm2
=============================================  ======================

The core is the free area plus the blocked area. The die adds the margins,
which keep the core on the site and row grid. The placed design starts at
51.89% of the free area (run 16).

Releases 1.0 and 1.1 used an outline of 2288.12 x 1716.09 um (3.927 mm2),
derived for the larger logic of release 1.0 with every tied pin counted as
a tie cell of its own. The release 1.1 logic, placed with a tie cell for
every tied macro pin, started at 48.55% of it (run 14).

8.2 Regions
-----------

The twelve store macros form a block of four rows of three at the northwest,
one row a slice, 40 um apart within a row. From the south, slice 0's row is
MX with its pins up, slice 1's row R0 with its pins down across a channel of
about 180 um, slice 2's row MX back to back with slice 1's, and slice 3's row
R0 across a second channel. Each channel holds the store interfaces and
eliminators of the two slices whose macros face it. The log macro stands
east of the block under the 260 x 260 um fuse keep-out at the northeast,
which holds no cell and no Metal1 to Metal4. The band south of the block
holds the link pins and the front ends, slice 0 at the west, and the APB
register file and result flops sit in the southwest corner by the west pins.
In the outline of section 8.1 the spine is 436.5 um wide between the halos
of the store block and the log macro, and the south band is 768.7 um high
under the halo of slice 0's row. The rows are snapped to the row grid from
the north edge, so each channel is 183.6 um between the macro edges and the
store block is 1330 x 863 um.

The placer is free over the band, the channels and the spine, and one
front end moves up into the spine besides the log writer (slice 2's in run
16). The regions then reach similar densities, 55.7% in the band, 59.8% and
53.1% in the channels and 54.3% in the spine, every placed cell counted
(run 16). The log's read data register is placed by the placer between the
log macro and the APB side, up to 900 um from the log's pins, and its path
from the macro meets the period with the lead of section 8.4.
The layout document (Hollyhock-XMISR layout) gives the pin order, the grid
and the clock tree in detail.

8.3 Power
---------

The grid uses Metal5 stripes over every SRAM's Metal4 supply pins and
TopMetal1 straps 4 um wide at a pitch of 151.2 um a net, which are the
block's supply pins. The chip is assumed to feed the block where its
TopMetal2 straps, 200 um apart a net, cross the TopMetal1 straps. The drops
of the block and of the chip's grid above the feed points add, so the block
takes 1.5% of the 3% a rail and leaves the rest to the chip. The flow fails
a placement whose drop exceeds the block's share.

8.4 Clocking
------------

The SRAM read data arrives 5.1 to 5.4 ns after the macro clock at the slow
corner, which leaves about 1.0 ns of the 6.45 ns period for the wire to the
capture flops and their setup. The macros are therefore clocked about 0.3 ns
ahead of the registers, from an earlier tap of the tree, and every clock leaf
drives at most seven sinks, one below the kit's fanout limit, so that the
four flops of the parity revision can each join a leaf near its read check
(section 9.4).

Before the tree is built, each clock gate is moved to the middle of the
registers that it clocks, and its subtree is built from there. The placer
leaves a gate near its enable logic, on average 246 um and up to 659 um from
its registers (run 13), and the gated subtrees then crossed that distance.
With the gates moved, the register skew at the slow corner fell from 0.70 ns
to 0.57 ns. A dependence plane's 32 flops still spread over up to 560 um of
the front end, because they sit by channel beside the other planes' bits.

The gate enables are the tightest loop paths after the drain's write data.
A gate at the middle of its registers takes its clock one subtree ahead of
them, so its enable loses that subtree's delay besides the gate's own setup.
At 6.45 ns on the layout of run 19, at the slow corner, the worst plane
gate (slice 3, plane 1) is clocked 0.85 ns before the flop that launches
its enable and needs 0.50 ns of setup, and its enable logic of 4.60 ns
leaves 0.35 ns. The worst basis row gate (slice 1, row 5) is clocked 0.65
ns early, needs 0.21 ns and keeps 0.62 ns. Both are met by the placement
and tree of release 1.2 unchanged, so no gate is moved off its registers
or given a shorter subtree for the grade.

8.5 Spare cells
---------------

From release 1.4 the base layers hold islands of spare cells, so that a late
functional change can be made in metal alone, without new base masks. Each
island is two rows high and 38.4 um wide, and holds the cells below. The mix
rebuilds a small cone, a compare or a select, with a flop for a new state
bit. Every input is tied low through the island's own tie cells, eight
inputs a tie, and every output is open.

=========  ==================  =====  ============================================
Kind       Cell                Count  Reason for the drive
=========  ==================  =====  ============================================
NAND2      sg13g2_nand2_2      2      may drive several loads or a long net
NOR2       sg13g2_nor2_2       2      as NAND2
INV        sg13g2_inv_2        2      as NAND2
MUX2       sg13g2_mux2_1       2      one load within the reach
XOR2       sg13g2_xor2_1       2      one load within the reach
AOI21      sg13g2_a21oi_1      1      one load within the reach
OAI21      sg13g2_o21ai_1      1      one load within the reach
BUF        sg13g2_buf_4        1      a net across the block, up to 1.2 pF
flop       sg13g2_sdfrbpq_1    1      scan flop with asynchronous reset
tie        sg13g2_tielo        4      32 inputs at eight a tie
=========  ==================  =====  ============================================

The reach is the distance from any register of the design to the nearest
island, and it is 200 um (Manhattan). A change local to one unit then has
nets of about 400 um at most, from a register to an island and on to
another register, which is 69 fF of wire at the platform's 0.173 fF/um and
a quarter of the 0.3 pF that a drive-1 cell may take. Such a net adds well
under 0.1 ns of wire delay, so a path of a flop, four spare gates in one
island and a flop at the reach takes about 2.5 ns at the slow corner, far
inside the 6.45 ns period. A net between units can be longer, and one over
about 1 mm is driven by an island's buffer, whose 1.2 pF covers the die.
The change of section 12 is the measured case (section 12.3).

The count follows from the logic area. The 1,452,122 um2 of cells at the
start of placement fill 52% of the free area, so a grid of islands at a
200 um pitch gives one island to about 20,800 um2 of logic, one spare
function to roughly a hundred cells. The units where late changes are most
likely get a grid at a 50 um pitch over the middle 80% of their cells: the
APB register file, run control with the core side of the APB handshake, and
the log writer's counters and read registers. The store read path of each
slice gets a grid at a 150 um pitch along the read capture flops of its
macro row. A register that is still farther than the reach from an island
gets one of its own. No island stands in the keep-out, in a macro halo or on
the blockages between the macros of a row, which keep the column gaps free
for the drain buses and read wiring that pass between the macros. The
channels between macro rows (section 8.2) hold logic, so they hold islands
as well, and the store read path's islands stand there beside the capture
flops. The result of run 22 is given below.

==========================================  ========================
Term                                        Value
==========================================  ========================
islands on the 200 um grid                  65
register file, run control, log writer      9, 15, 9
store read path                             39
registers out of reach                      5
islands                                     142
spare cells with their ties                 2,556
spare cell area                             35,297 um2
share of the cell area at placement start   2.4%
==========================================  ========================

The starting utilization of section 8.1 counts the design's own cells only
(51.99% in run 22), and the floorplan check reports the spares beside it
(another 1.26% of the free area) and counts islands and spares by kind. The
base RTL is unchanged. The islands are placed by the flow's spare step at
the end of global placement, after the chains are stitched, and are fixed
before detailed placement, which legalizes the logic around them. The step
finds the rows, the macros with their halos, the blockages and the units'
cells by query. Spare cells are dont_touch, so no repair resizes, buffers
or removes them, and their tie nets are never split.

A spare flop is clocked, reset and chained in metal. Its clock pin goes to
the nearest ungated leaf of core_clk that has a free fanout. Every leaf was
built with at most seven sinks, so one more sink is within the kit's limit
of eight and adds a few femtofarads to that leaf, and no other leaf
changes. Its reset pin goes to the nearest copy of the synchronized core
reset that drives fewer than eight loads, and its scan enable likewise to
the scan enable tree. That tree has one buffer for every eight flops and
few free loads, so where no copy within the reach is free, the load of the
nearest full buffer that lies nearest to the flop is moved behind an
island's buffer, which then drives it and the new flop. The flop is spliced
into one of the shortest chains, after the core-domain flop nearest to it
whose scan wire lies on the change's masks, so the chains stay within one
flop of each other. The chains hold 1,897 or 1,898 flops in the base and
1,896 or 1,897 in the parity revision. Until a change uses it, every spare
flop is outside the chains with its clock tied low, and the floorplan check
reports it so.

9 Parity revision
=================

The parity revision adds even parity to every word of the matrix store. It is
made on the routed database of the base revision, after netlist freeze, and is
delivered beside the base. The interface specification gives every register and
port outcome that differs from the base.

9.1 Function
------------

On every write by either drain, bit K+1 of the store word is written with the
even parity of bits 0 to K, so that bits 0 to K+1 of a correct word have an
even number of ones. Bits K+2 to 31 stay 0 and are not checked.

Every row that the eliminator takes from the read capture flops is checked. A
row whose bits 0 to K+1 have an odd number of ones sets the slice's parity
error flag, which stays set until it is cleared. The row itself is processed as
in the base revision. The interval log has no parity.

The four flags are read in STATUS bits 11:8 (PERR, bit 8 for slice 0). A set
flag forces the run's result to fail: at run end ``result_fail`` and STATUS
FAIL rise and ``result_pass`` and STATUS PASS stay low, whatever the
signatures.

Parity covers the word from the write-data flops to the row select of the
eliminator: the macro, its pins and the wires on both sides. A single flipped
bit in bits 0 to K+1 of a word is always detected. The faults below are not,
because the word that is read has even parity.

===============================================  ==============================
Fault                                            Why parity does not see it
===============================================  ==============================
two flipped bits in one word                     even number of flips
a read from a wrong address                      the other word is correct
a failed read enable, the previous word read     the previous word is correct
a word of all zeros                              zero ones is even
an error in a snapshot buffer, a drain or the    the parity is formed after it
write-data mux
===============================================  ==============================

9.2 Flag rules
--------------

The rules below fix what sets and clears a flag and what is seen where events
meet. Cycle numbers are ``core_clk`` cycles, and cycle t ends at ``core_clk``
edge t. A START is accepted when it starts a run, and T is the edge at which
the core takes it (interface specification, section 6.1).

==============================================  ==============================================
Event                                           Outcome
==============================================  ==============================================
a row with odd parity enters the eliminator     the slice's flag is 1 from cycle t + 1 on
in cycle t
core reset                                      every flag clears with the other core flops,
                                                and reads 0 from the first cycle after the
                                                reset
START accepted, taken at edge T                 every flag clears at edge T + 1 and reads
                                                0 from cycle T + 2; the run then reports
                                                only its own reads
START refused (run active, or PATTERNS = 0)     no effect on the flags
a run that starts with a flag set               the START clears the flag, so the run passes
                                                if its signatures match and none of its own
                                                reads fails parity
APB reset                                       no effect on the flags, but a START that was
                                                waiting may start a run (interface section
                                                5.1, order free) and then clears them
write to STATUS                                 PSLVERR, no effect on the flags
STATUS read whose response the core takes in    PERR shows every odd-parity row that entered
cycle c                                         the eliminator in cycle c - 1 or earlier in
                                                the run; a row that enters in cycle c shows
                                                in the next read
parity error on the last row of a run           the flag is set at least one cycle before
                                                run end, so the run fails
==============================================  ==============================================

The last row of a run enters the eliminator at least two cycles before run end,
because the result bit of that row passes the eliminator's second stage and the
accumulator before the slice reports that it has finished. The flag is set one
cycle after the row enters, so no parity error of a run can miss its result.
No read is made outside a run, so no flag sets between runs.

9.3 Logic
---------

The change is placed beside the data it reads. Its cells, as the ECO of run 19
made them on the base of release 1.3, are listed below. The ECOs on the bases
of releases 1.0 to 1.2 made the same cells without the row bit select.

==========================  =========================================  ===========
Part                        Implementation                             Cells
==========================  =========================================  ===========
write parity                18 xor gates a macro behind its 19         216
                            write-data flops, into bit K+1 of the
                            macro's write data (12 macros)
write parity drive          a delay cell and a buffer a macro, for     24
                            the SRAM pin's hold and the wire to it
read check                  18 xor gates a slice on the eliminator's   76
                            row select, and one joining the parity
                            bit
row bit select              a 4-input mux on the capture flops of a    1
                            row bit that no net carries bare
parity bit select           a 4-input mux a slice on the read track's  4
                            macro field
parity error flags          one scan flop with reset a slice, and its  12
                            set and clear gates
run control                 the OR of the flags, the run-end term and  14
                            the STATUS select of bits 11:8
==========================  =========================================  ===========

That makes 347 cells, against the requirements' estimate of about 140 gates,
which counts one tree a drain. The drain that writes a macro is chosen inside
each macro's write-data mux, and no net carries a drain's row alone, so each
macro needs its own tree. New cells take the place of runs of filler cells of
exactly their width, so no placed cell moves and no filler is added. The 12
write-data flops of bit K+1 that the base kept for the change are removed
with the buffers and tie cells that only they used (47 cells in release 1.3), because their
D side is too late for the tree (section 9.4). Removed cells and removed
fillers do not count against the 400 cells that may be added or moved.

9.4 Timing, clocking and scan
-----------------------------

The D pins of the write-data flops had 1.7 to 3.0 ns of setup slack at the
slow corner in release 1.0, and have as little as 0.32 ns in release 1.1,
behind the row select of the snapshot buffers. A macro's 19 write-data flops
lie over about 550 um, and five xor levels across that span took 1.5 to 2.7
ns in a first trial (run record *Parity ECO*), so the tree takes the flops'
outputs instead and drives bit K+1 of the macro directly, with at least 2.7
ns of slack in run 14, 2.12 ns in run 16 and 2.09 ns at 6.45 ns in run 20. The macro's data pins need
about 0.33 ns of hold at the fast corner, and the shortest input of a tree of
19 passes only three gates, so a delay cell is placed behind each tree.

The read check takes the row select's outputs inside the eliminator's first
stage, five xor levels deep, and leaves the SRAM read path unchanged. For
each row bit it takes the first gate that the bit's three capture flops all
reach, and only if that gate's input cone holds nothing but those flops and
the read track's macro field. Synthesis may merge the select into the
eliminator's own gates, as it does for slice 2's bit 1 in release 1.3, and
such a bit is selected again by a 4-input mux from its capture flops. The
check's new load on each row bit is one xor input and a short wire, since
the xor gates stand within about 10 um of the select gates they tap.

The macro field flops (``captured[4]`` and ``captured[5]``) start the row
select, the slowest path of the read. The parity bit's mux and any row bit
mux therefore stand beside them, and the long wires run from the parity
flops and to the xor tree instead. With the mux at the root of the xor tree,
350 um from the field flops, the row select of slice 3 had 0.287 ns of
slack at 6.45 ns. With the muxes beside the field flops, the worst path
into the eliminator's row register has 0.426 ns against 0.624 ns in the
base, and the flags 0.622 ns (run 20).

Each flag is clocked from the nearest ungated leaf of the register tree that
has at most seven sinks in the base, a different leaf for each flag, so that no
leaf exceeds the kit's fanout limit of eight. The clock tree and the macros are
not changed. Each flag goes into a different one of the four shortest chains.
The removed write-data flops leave their chains, and flops are handed from the
longest to the shortest chain, by rewiring scan inputs alone, until the eight
chains are within one flop again. A removed flop that ends a chain, as one
did in release 1.2, hands the path to its ``scan_out`` to the flop before
it.

10 Size
=======

10.1 Cells by unit
------------------

The synthesized netlist of the release 1.1 freeze, synthesized for 6.45 ns and
laid out in release 1.3 (run 19), holds 66,749 standard cells and the 13
macros (66,581 for 7.14 ns). Flops, clock gates and macros keep their register or
instance names (``g_slice[0].u_slice.u_misr.plane[3]$_DFF_P_``) and count in
the unit that the name gives. The flops of the synchronizer wrappers, and the
clock gates with the test clock mux, count in rows of their own, as do the
buffers and tie cells of synthesis. Every other cell has an anonymous name and
is assigned by a walk forward from its outputs, through buffers and
combinational cells, to the first level at which named cells are reached. The
cell goes to the unit that owns the most of them at that level, where a clock
gate counts for the unit whose registers it gates. Equal counts go to the lower
slice and then to the unit listed first below. A cell that reaches no named
cell would count as port logic, and the netlist has none.

The cells by unit are listed below. A table for each slice would repeat the
same rows four times, so the slice rows sum the four slices and the last
column gives the range over the slices. Clock gates count as combinational
cells, and the area is that of the slow Liberty and, for the macros, of their
LEF outline.

.. include:: size_tables.inc
   :start-after: .. units
   :end-before: .. stages

The drains sit in the store unit (``u_store``) with the agents, so the snapshot
buffers (``u_snapshot``) hold only the buffer flops. Every clock gate counts in
the row of clock gates. The row selects of the buffers feed the drains' write
data, and the walk counts them in the store. Both tables are written by ``make size-tables`` from the
build folder.

10.2 Cells added by the layout
------------------------------

Each change below is the difference between the instance lists of consecutive
saved stages: the synthesized netlist, the floorplan, placement, clock tree and
routing databases and the final DEF. Added and removed cells are grouped by
the name prefix that each step of the flow gives its cells. A scan swap or a
resize keeps the instance name and changes only the area. The kit has no tap
cell, so the layout holds none, and fill and decap cells are not counted as
standard cells.

.. include:: size_tables.inc
   :start-after: .. stages
   :end-before: .. end

Over the whole layout the standard cells grow by 10,327. The repair steps add
9,075 cells and the clock tree 3,166, hold repair 688, the scan enable tree
1,396, tie cells 2,047, port buffers 344, antenna diodes 50, and the scan port
buffers and lockup latches 18, while 6,531 buffers and inverters of synthesis
are removed and repair remaps 266 cells of logic into 340. The scan swap adds
no cell but 220,500 um2, because each of the 15,180 flops grows by about
14.5 um2.

10.3 Departure from the estimate
--------------------------------

The requirements estimate about 31,000 placed cells, with K planned at 16, and
give no breakdown. K = 18 follows from the throughput cases (section 4.2). The
flops follow from the structure at that K as listed below.

===================================================  =========  ========
Structure                                            A slice    Block
===================================================  =========  ========
MISR planes, (K+1) x 32                              608        2,432
snapshot buffers, 3 x (K+1) x 32                     1,824      7,296
basis, K x (K+1), and K valid bits                   360        1,440
eliminator rows, 2(K+1) + K, and control             67         268
store: macro pins, read capture, tags and agents     334        1,336
unknown allocation: ranks (32 x 5), beat, flags      273        1,092
and K plane live bits
accumulator and log entry                            66         264
link receiver, log, run control, APB and crossings              1,052
total                                                           15,180
===================================================  =========  ========

The design departs from the estimate in four places.

1. Storage. The three snapshot buffers hold almost half of the flops, because
   each one keeps every plane of a closed batch. The planes, the buffers and
   the basis together hold 11,168 flops.
2. Logic per flop. Synthesis gives 51,569 combinational cells, 3.4 a flop. The
   planes take 8.5 a flop for the injection of two unknowns a cycle at any
   channel into any plane, and the eliminator 4.5 for its reduction tree and
   column selects. The 228 row selects of the snapshot buffers count in the
   store.
3. Buffers of synthesis. The layout removes the 5,416 buffers of synthesis
   and rebuffers the design.
4. Layout. The kit has no flop without reset, so the RESET_B pins of the flops
   without reset are tied high, eight pins a tie cell, as are the tied pins of
   each macro (2,047 tie cells in all). Scan, the clock tree and
   repair add the cells of section 10.2.

The corrected plan at K = 18 is 66,749 standard cells at synthesis and 77,076
after routing, with 1,584,956 um2 of standard-cell area (run 19). It replaces the
requirements' 31,000. Release 1.0 had 80,519 and 91,953 cells, with buffers
that shifted their rows out (section 10.4).

10.4 Area recovery
------------------

The candidates below were listed at release 1.0. The snapshot change was made
in release 1.1 for its power (section 11), and the macro ties in release 1.2
as a flow change (the layout document, section 6). The reset ties stay open.
The savings of the macro ties are those of run 16 against run 14, and those
of the reset ties an estimate from the tables of release 1.0.

=================  ==============================================  =======  ========  ======
Candidate          Change                                          Cells    um2       Status
=================  ==============================================  =======  ========  ======
macro ties         one tie cell for up to eight tied pins of a     -1,355   -9,834    done
                   macro (219 instead of 1,574)
reset ties         32 RESET_B pins a tie cell instead of eight     -1,390   -10,088   open
                   (446 instead of 1,836)
snapshot muxes     buffers that only load, read through a 32:1     -13,938  -94,317   done
                   mux a plane (57 a slice of 11 cells), with
                   the other changes of section 11
=================  ==============================================  =======  ========  ======

At 32 pins a tie cell the reset ties would exceed the kit's fanout limit of
eight, so that change needs the sign-off electrical check to accept constant
nets above the limit. The figures of the snapshot change are the synthesized
netlists of release 1.0 and release 1.1 (run 14), which also hold the other
changes of section 11.

11 Power
========

11.1 Budget by unit
-------------------

Power is judged on the bench's workload run (section 4.3) at the typical
corner, with the activity of the final netlist, and is held to at most 105 mW.
Of release 1.0's 134.6 mW, 69% went into the clock tree and the clock pins of
flops, and most of that into registers that loaded on few of the cycles that
clocked them. Release
1.1 puts those registers behind the clock gates of section 5.6.

The budget by unit is given below, with the figures of release 1.0 (run 11),
release 1.1 (run 14) and release 1.2 (run 17) at 140 MHz, and of releases 1.3
and 1.4 at 155 MHz (runs 20 and 24). Each figure holds the unit's flops, its logic and the
clock tree cells that clock only that unit. The clock root holds the tree
cells that clock several units. The budget is that of 140 MHz, and its
reserve covers the parity revision, which adds about 0.4 mW, and the spread
between layouts. The totals are sums of the unrounded figures.

=====================================  ===========  ===========  ===========  ===========  ===========  ===========
Unit                                   Release 1.0  Release 1.1  Release 1.2  Release 1.3  Release 1.4  Budget
=====================================  ===========  ===========  ===========  ===========  ===========  ===========
store, with the 12 macros (4 slices)   38.2 mW      37.1 mW      36.6 mW      41.4 mW      41.2 mW      38.5 mW
MISR planes (4 slices)                 26.9 mW      20.3 mW      20.6 mW      22.3 mW      22.2 mW      22.0 mW
unknown allocation (4 slices)          10.9 mW      12.0 mW      11.8 mW      12.8 mW      12.8 mW      12.5 mW
eliminator (4 slices)                  15.6 mW      5.3 mW       5.3 mW       5.9 mW       6.0 mW       6.0 mW
snapshot buffers (4 slices)            26.7 mW      4.0 mW       4.0 mW       4.5 mW       4.5 mW       4.5 mW
link receiver                          6.3 mW       4.1 mW       4.1 mW       4.5 mW       4.6 mW       4.5 mW
accumulators (4 slices)                2.4 mW       2.4 mW       2.4 mW       2.6 mW       2.7 mW       2.5 mW
log, run control, APB, crossings       2.6 mW       1.5 mW       1.6 mW       1.7 mW       1.7 mW       2.0 mW
clock root                             5.1 mW       5.1 mW       5.4 mW       5.5 mW       5.1 mW       6.0 mW
reserve                                                                                                 6.5 mW
total                                  134.6 mW     91.8 mW      91.9 mW      101.2 mW     100.8 mW     105.0 mW
=====================================  ===========  ===========  ===========  ===========  ===========  ===========

The release 1.2, 1.3 and 1.4 columns are the power tables (``make
power-table``) of the same logic in the outline of section 8.1. The parity
revision takes 92.31 mW at 140 MHz, 101.59 mW at 155 MHz in release 1.3 and
101.12 mW in release 1.4, and revision B 100.67 mW (base B) and 101.04 mW
(parity B). The spare cells of release 1.4 draw leakage only, and their
0.02 mW fall in the row of other cells with the log, run control, APB and
crossings.

At 155 MHz every figure that follows the clock would grow by 155/140, or
10.7 %, and the total grows by 10.1 %. The store grows by 13.1 %, so its
share rises from 39.8 % to 40.9 %. Its macros grow with the clock (25.0 to
27.7 mW), and the rest of the store by 18 % (11.6 to 13.7 mW), where
synthesis for 6.45 ns gives the store unit, which holds the drain's
selects, 88 more cells (section 10.1). The snapshot buffers grow by 11.8 %, close to the clock ratio, and
every other unit by less than it, the clock root by 2.6 %. The split of
release 1.2's figures by kind of power was not kept, so the store's growth
is not divided further. The total leaves 3.8 mW of the 105 mW goal, and
the store, MISR and accumulator rows exceed their 140 MHz budgets by 2.9,
0.3 and 0.1 mW.

Each macro is enabled only in the
cycles in which an agent reads or writes it, so their power follows the rows
that the workload moves and has no part to recover. The allocation unit grows
by the 72 plane live bits and the clock tree of its beat registers, which load
on every cycle of the workload.

11.2 Clock gates on the workload
--------------------------------

The fraction of its clock's cycles in which each group of gates is open on the
workload is listed below (run 14). The APB gates are on apb_clk, the others
on core_clk.

=============================================  ======  ==================
Gates                                          Open    Range
=============================================  ======  ==================
signature plane 0                              0.981
dependence planes 1 to K                       0.512   0.054 to 0.981
snapshot buffers 0, 1, 2                       0.010   0.000 to 0.027
basis rows 1 to K                              0.031   0.020 to 0.054
forwarded row and pivot                        0.919
slot tags and waiting buffer                   0.029
accumulators                                   0.500
link buffer entries                            0.490
golden copy, pattern count, golden values      0.000
=============================================  ======  ==================

The workload puts one unknown on every even beat, so dependence plane k is
open from the beat that brings unknown k to the close, and the planes open on
average half of the time. A basis row is clocked about once a batch for its
pivot and on the few inserts whose pivot column it holds.

12 Revision B
=============

Revision B ends a LOG read with an error when the run has not yet written
every entry of the word's interval, where the base and parity revisions
return the contents of the log macro. It is made on both revisions, which
gives four configurations: base, parity, base B and parity B. The outcome at
the ports is given in the interface specification (Hollyhock-XMISR interface
specification, section 7).

12.1 Function
-------------

Log word w holds the entry of slice w[1:0] for interval w[7:2] + 1 (section
3.8). LOG_COUNT counts an interval from the edge at which the log writer
takes the last of its four entries, one edge before the macro writes that
entry (interface specification, section 7), so a read issued from then on
samples the macro after that write. LOG_COUNT is cleared by a core reset and
by an accepted START, and it is 64 at LOG_FULL. The count that decides a LOG
read is the count in the cycle after the read is issued to the log macro,
which holds exactly the entries that the macro has written before it reads
the word. If w[7:2] >= that count, the transfer ends with PSLVERR and
PRDATA 0. Otherwise it ends OKAY with the word,
as in the base. The core answers two cycles later, when the read data
returns to run control.

The outcomes for a few words and counts are listed below.

=====  ======  ===========  ===========  ===========  ============
Word   w[7:2]  LOG_COUNT 0  LOG_COUNT 1  LOG_COUNT 5  LOG_COUNT 64
=====  ======  ===========  ===========  ===========  ============
0      0       PSLVERR      OKAY         OKAY         OKAY
3      0       PSLVERR      OKAY         OKAY         OKAY
4      1       PSLVERR      PSLVERR      OKAY         OKAY
19     4       PSLVERR      PSLVERR      OKAY         OKAY
20     5       PSLVERR      PSLVERR      PSLVERR      OKAY
255    63      PSLVERR      PSLVERR      PSLVERR      OKAY
=====  ======  ===========  ===========  ===========  ============

At a count n of 1 to 63, word 4n-1 is the last word that reads OKAY and word
4n the first that ends with PSLVERR. A word whose own entry is written while
another slice's entry of the same interval is not also ends with PSLVERR. A
read that meets pending log writes is issued after them, so the count that
decides includes them. An entry taken in the cycle after the issue or later
is written after the read, and the read does not count it, so a read never
ends OKAY with the word's contents from before that entry.

12.2 Logic
----------

The change is made in the log writer. Bits 7:2 of the word that the log
reads, held in the writer's own read_word register from the core-side
request on, are compared with the 7-bit interval count, and
the result is held in a flop (``read_uncounted``) that loads in the cycle
after the issue, when ``read_in_macro`` is high. The flop has the writer's
reset. Its output, and-ed with the read-valid flop, goes to run control beside
the read data, where it is and-ed with ``log_waiting`` and or-ed into the
response error, which the handshake
already carries back with the response (section 6.2). The APB side returns
PRDATA 0 with every response that carries an error, as it does for a refused
START, so it is not changed.

Taking the count in the cycle of the answer, as a first version of this
change did, would count an entry that the macro writes in the two cycles after
the read without reading it. Such a read ended OKAY with the word's previous
contents, which this revision exists to prevent, so the count is held from
the read instead.

12.3 Metal-only change
----------------------

Revision B is made in metal alone on the routed database of each revision,
by a scripted stage that adds, moves and removes no cell (section 8.5 gives
the spares). The script finds the registers that the change reads by name,
lists the change as spare functions and gives each function the nearest
unused spare of its kind. The spares taken in run 23 are listed below,
66 in all. They are the same in both revisions.

=====================================  =====  ======================================
Function                               Kind   Count
=====================================  =====  ======================================
word index against each slice's count  XOR2   20, one per bit and slice above bit 0
                                       MUX2   24, the ripple of the four compares
count reached, pairs of slices         NOR2   6
any slice's count reached              NAND2  1
``read_uncounted`` and its load        flop   1, with one MUX2 for its enable
answer of the read that run control    MUX2   1, and-ing ``read_valid`` with
waits for                                     ``log_waiting`` against a tie
or into the response error             AOI21  1, and one INV for the polarity
loads past the fanout limit            BUF    10, one for each counter or word
                                              flop that would drive over eight
=====================================  =====  ======================================

The compare takes w[7:2] from ``read_word`` and each slice's 7-bit count,
ripples from bit 0 with an XOR2 and a MUX2 a bit, and reaches the count when
the count's bit 6 is set or the ripple says it is not below. The held flop
joins the nearest ungated clock leaf with a free fanout, 151 um from the
leaf's buffer, and takes its reset and scan enable from copies of those
trees with a free fanout, 86 um and 98 um away. It is spliced into a chain
of 1,897 flops in the base (1,896 in the parity revision), which makes it
1,898 (1,897), so the chains stay within one flop. The compare stands in
the log writer's islands, 50 um apart, and the or into the response error
stands at run control, about 350 um away.

The change uses Metal1, Via1, Metal2, Via2 and Metal3, five masks, and holds
Cont, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1 and TopVia2 with the
chip's TopMetal2. The router loads every regular wire as its own, may move
one to make way for a new wire, and joins a new branch to the nearest wire
of its net, on Metal4 or Metal5 where the net runs there, so the change of
release 1.4 used nine masks (run 23). The new wires are therefore routed in
a session of their own, in which every wire with a shape on a held mask is
special wiring that the router keeps as it is. A net that keeps its wires
and gains pins gets a branch from the centre of one of its vias on Metal2 or
Metal3, the one nearest to its new pins, and the branch is drawn on Metal2
and Metal3 alone. The new wires are then spliced into the patched DEF, from
which the final database, netlist and GDS are written (run 30). The spares
and the map are those of run 23. In parity B the held flop goes into
another of the shortest chains (chain 4 after ``planes[259]``, 317.6 um
away), because the scan wire at run 23's splice point runs on Metal4 and
Metal5 and a net that loses a pin must lie within the masks. The nets are
treated as listed below.

===========================================  ===========  ===========
Nets in run 30                               Base B       Parity B
===========================================  ===========  ===========
routed whole, new or taken up (taken up)     97 (38)      97 (38)
kept, with a branch from one of their vias   23           24
kept, within the masks, gaining pins         16           15
moved on Metal2 and Metal3 to make way       109          113
===========================================  ===========  ===========

Nets that lose a pin (the spares' ties, the old input of the response error
flop, the scan wire at the splice and a full source whose load moved behind a
buffer) lie within Metal1 to Metal3 and are routed again whole. The branches
are up to 380 um long, because a source that runs on Metal4 or Metal5 above
the spares can only be joined where it comes down to Metal3 (``written[25]``
and ``written[26]`` reach run control's islands from the log writer).

Metal1 cannot be held. Every new connection to a cell pin needs a Via1, and
sign-off's frozen check counts the via's Metal1 enclosure as a change of
Metal1 (165 changes in base B), even where it lies within the pin. The
spares' outputs are open in the base layers, so any change that takes a spare
changes Metal1 and Via1. A later metal-only change can expect to keep Via3
and above in the same way. Three things limit it: the spares within the
200 um reach of its registers, the vias onto Metal3 of the nets that it
reads, which set how long the branches run, and the room on Metal2 and
Metal3 around the log writer and run control, where the router moved 109
nets to make way.

13 Deep-store derivative
========================

The deep-store derivative is the block with a deeper matrix store. Each slice
stores 32 closed batches in four macros, where the base stores 24 in three,
so that a slice can fall further behind the link before ``chan_ready`` falls.
The derivative also contains the checked LOG reads of revision B (section 12)
in its own RTL. The ports, the link protocol, the register map, K = 18, the
three snapshot buffers and two drains of a slice, the eliminator, the clocks,
the modes and every other rule are those of the base revision. What is seen at
the ports and registers is given in the interface specification
(Hollyhock-XMISR interface specification, section 8).

13.1 Parameters and naming
--------------------------

The top level is ``hollyhock_xmisr_deep``. The values that differ from
section 2 are listed below.

=====================  ========  ==========  =============================================
Name                   Base      Derivative  Meaning
=====================  ========  ==========  =============================================
``SLOTS``              24        32          batch slots per slice
``MACROS``             3         4           store macros per slice
store macros           12        16          RM_IHPSG13_1P_256x32_c2_bm_bist, four slices
macros in all          13        17          store macros and the interval log macro
slot counts            0 to 24   0 to 32     free and closed slots of a slice
=====================  ========  ==========  =============================================

Revision B is part of the derivative's RTL. Its logic is that of section 12.2,
synthesized with the rest of the design rather than made in metal from spare
cells (section 12.3).

The 32 slots of a slice take 1,024 words, which two of the kit's 512x32 macros
would also hold. The 256x32 macro is kept for two reasons. The 512x32 macro
takes 6.3 to 6.7 ns from its clock to its read data at the slow corner (its
Liberty tables), against 5.1 to 5.4 ns for the 256x32 macro (section 5.7). Its
read alone is longer than the 6.45 ns period, and at 7.14 ns it would leave
less than 0.5 ns for the wire to the capture flops and their setup, where the
256x32 macro leaves about 1.0 ns (section 8.4). Two macros would also give the
three store agents of a slice only two phases (section 13.2), so one of them
could wait for a whole batch.

13.2 Store
----------

Row i of slot s has the linear index l = 32s + i and is word floor(l/4) of
macro l mod 4. Because 32 is a multiple of 4, row i of every slot is in macro
i mod 4 at word 8s + floor(i/4). The macro is bits 1:0 of the row, and every
slot takes eight words of each macro. Slot 31 ends on word 255 of macro 3, and
slot 0 follows in rotation at word 0 of macro 0.

The agents follow the rules of section 5.4 with four macros, including the
choice of drain engine and the start priority. An agent that starts slot s
with row 0 at cycle t0 uses macro (t - t0) mod 4 at cycle t. Every slot starts
on macro 0, so the phase of the agent is (-t0) mod 4 whatever the slot, and
agents that wait to start in one cycle always ask for the same phase. Only the
first of them in the priority starts (the eliminator, then engine 0, then
engine 1), and the others ask again in the next cycle. The two other agents
hold at most two of the four phases, and three consecutive cycles give three
different phases, so an agent waits at most two cycles to start. The cycles of
section 13.5 follow from this priority.

No two agents use one macro in the same cycle. Each agent
moves on one macro a cycle, so two agents that start on different phases stay
on different macros for all 32 rows, and the start rule never gives an agent
a phase that another agent holds or takes in the same cycle. The eliminator
starts a batch only after its drain has written row 0 and then reads one row a
cycle, as the drain writes them, so it never reads a row before it is written.
The cycle model checks these rules in every cycle of its self-test at 32
slots, together with the wait of at most two cycles and the start order of
agents that ask for one phase.

The eliminator that goes on to the next slot 32 cycles after its start keeps
its phase, as in the base. A drain that takes a new buffer 32 cycles after its
last start also keeps its phase, which it does not in the base, where 32 is
2 mod 3 and the phase depends on the slot. In the derivative the two drains
can therefore each write one batch every 32 cycles without a wait, and a slice
can close one batch every 16 cycles until its slots are full. The base cannot
sustain that rate (section 13.5).

13.3 chan_ready
---------------

The rule of section 5.1 holds with 32 slots. The next state of ``chan_ready``
is high only if a run is active and accepting beats, every input buffer holds
at most one beat after this cycle's transfers, and every slice still has a
free slot after this cycle's closes and frees. ``chan_ready`` is therefore low
from the cycle after a close takes the 32nd slot of any slice until a slot of
that slice is freed. A close that waits for a slot takes it in the cycle after
the slot is freed, which is then the only cycle in which ``chan_ready`` can be
high. The free and closed slot counts of a slice each run from 0 to 32 and
take six bits, where the base uses five.

13.4 Registers
--------------

The register map, every field and every access outcome are those of the base
(Hollyhock-XMISR interface specification, section 4). LOG reads follow
revision B (section 12.1). A LOG read ends with PSLVERR and PRDATA 0 if
LOG_COUNT, in the cycle after the read is issued to the log macro, does not
count the word's interval, and ends OKAY with the word otherwise.

STATUS PERR reads 0 in the derivative, as in the base revision. The
derivative also has a parity revision, made as the base's by a scripted
change of its routed layout. Section 9 applies to it over its 16 store
macros, and each macro's write parity tree is built balanced so that the
change stays within the 400 cells that may be added or moved. PERR in that
revision behaves as section 9 gives.

13.5 Throughput
---------------

The cases of section 4.3 at K = 18 and the burst bound of section 4.4 were run
with 24 and 32 slots a slice by ``python3 model/run_models.py --slots 24 32``,
with every burst placement swept at both depths. The rates and bounds are
given below.

====================================================  ========  ========
Case or figure at K = 18                              24 slots  32 slots
====================================================  ========  ========
512 beats, one unknown on even beats                  100       100
520 beats, two unknowns on every fourth beat          100       100
520 beats, one unknown on even beats                  100       100
512 beats, a pair after every 15 single unknowns      100       100
512 beats, staggered bursts of excess 24 at beat 480  100       100
512 beats, one pair 33 beats before the end           100       100
512 beats, a pair on the last beat                    100       100
512 beats, four closes within 33 beats                100       100
512 beats, four closes within 32 beats                99.81     99.81
staggered bursts of excess 25 at beat 480             99.81     99.81
burst bound (unknowns)                                24        24
worst placement, first beat                           480       480
burst bound of bursts that start a pattern            37        37
====================================================  ========  ========

The added slots change none of these figures. No case holds more than four
batches in a slice's store, and the burst bound is set by the snapshot
buffers, as section 4.4 explains. The pattern-end close of the worst burst
finds all three buffers busy however many slots are free.

The added slots are used only when a slice closes batches faster than its
eliminator frees them, which needs short patterns. Three streams of short
patterns are given below. Every pattern closes one batch at its end. In every slice, each
even beat of a pattern (counted from 0 at the pattern's first beat) carries
one unknown, and the odd beats carry none. No batch then reaches K, and every
beat holds the update stage for one cycle, so the timing does not depend on
the channels of the unknowns. PATTERNS is the number of patterns of the
stream. Cycles are counted from the cycle in which the first beat is
transferred, with ``chan_valid`` high throughout, so beat n is transferred in
cycle n until the first cycle with ``chan_ready`` low. For each depth the
table gives that cycle, the number of cycles in which ``chan_ready`` is low
while beats remain, and the peak number of slots in use in a slice.

======  ========  =====  ===========================  ==============  ==============  ======  ======
Stream  Patterns  Beats  Pattern lengths (beats)      First low,      First low,      Peak,   Peak,
                                                      24 slots        32 slots        24      32
======  ========  =====  ===========================  ==============  ==============  ======  ======
A       48        771    1, 1, 17 (45 times), 4       770 (3 cycles)  none            24      24
B       62        950    1, 1, 16 (59 times), 4       69 (272 in      949 (16         24      32
                                                      27 runs)        cycles)
C       6         66     11 (6 times)                 58 (2 cycles)   none            4       5
======  ========  =====  ===========================  ==============  ==============  ======  ======

Two drains write at most one batch each every 32 cycles, and the eliminator
frees one slot every 32 cycles, so over a long stream a slice gains at most
one slot every 32 cycles. Stream A fills the 24 slots of the base. The close
at the end of its 47th pattern takes the 24th slot in cycle 769, and
``chan_ready`` is low in cycles 770 to 772, until the eliminator frees a slot.
The derivative takes the same stream without a stall, with at most 24 slots
in use, and transfers its last beat in cycle 770.

Stream B fills the 32 slots of the derivative. The first close that leaves
all 32 slots in use is made in cycle 948, and ``chan_ready`` is low in cycles
949 to 964. The base cannot keep up with 16-beat patterns, because its drains
restart on another phase (section 13.2). It loses one cycle every 65 cycles
from cycle 69 on, its 24 slots are full from cycle 703, and it takes the
stream at 77.74 beats per 100 clocks, against 98.34 for the derivative.

Stream C stalls the base far below the slot limit. A close every 11 cycles
keeps both drains busy, and in the base a drain waits for its phase, so a
close waits for a free buffer and ``chan_ready`` is low in cycles 58 and 59
with four slots in use. The derivative takes it without a stall. The cycles in
which the link buffers of the derivative fill can thus differ from those of
the base for the same stream, and a testbench takes the expected cycles from
the cycle model with 32 slots.

13.6 Resets
-----------

The resets, their effects and their minimum lengths are those of the base
(Hollyhock-XMISR interface specification, section 5). A core reset returns
the store to its empty state, as does an accepted START. All 32 slots of every
slice are free, no batch is closed, the drains, the eliminator and the
snapshot buffers are idle, and the next close takes slot 0. The store's
counts and agents have the core's synchronized reset, so the minimum lengths
do not change. The macros keep their contents, which are never read before a
drain of the run has written them.

13.7 Outline
------------

The derivative's outline is derived as the base's (section 8.1), by the
flow's outline step on the derivative's synthesized netlist, with the 17
macros of its own plan. The scan enable tree is counted level by level, one
buffer for every eight loads of the level below. The derivation for the
derivative's netlist is given below.

=============================================  ======================
Term                                           Value
=============================================  ======================
cell area as synthesized                       1,252,125 um2
scan flops over plain flops (15,453)           +224,303 um2
buffers of synthesis (5,660)                   -48,397 um2
tie cells at eight pins, 2,105 for 10          +15,205 um2
scan enable tree (2,209 buffers)               +32,064 um2
cell area at placement start (A_cells)         1,475,300 um2
free area, A_cells / 0.52                      2,837,114 um2
17 macros with 10 um halos, and keep-out       1,072,456 um2
core area                                      3,911,240 um2
core margins (x, y)                            10.08 um, 11.34 um
die, 4:3                                       2308.84 x 1731.63 um
die area                                       3.998 mm2
=============================================  ======================

The die is 3.998 mm2 against the chip's budget of 4.15 mm2 for the
derivative, and 7.8% larger than the base's 3.708 mm2. The four added
macros with their halos take 242,000 um2 of it and the added logic 23,000
um2 at placement start. The placed derivative starts at 51.82% of the free
area with its own cells, as the floorplan check measures it (run 27), and
the check reports the spares beside that figure.

13.8 Regions and channels
-------------------------

The sixteen store macros form four rows of four at the northwest, 40 um
apart within a row, with the base's orientations and order: slice 0's row
MX with its pins up, slice 1's row R0 across the first channel, slice 2's
row MX back to back with slice 1's, and slice 3's row R0 across the second
channel. The store block is 1786.6 x 863.4 um, and each channel is
183.6 um between the macro edges, as in the base.

A row of four ends 1796.6 um from the west edge of the die. A log macro
flush east under the keep-out, as in the base, would leave a spine of only
65 um between its halo and the store block's, and the drains of slices 2
and 3 cross the spine to reach the second channel. The log macro therefore
stands in the south band, flush east, MX with its pins up towards the log
writer, and 200 um (``LOG_BAND_GAP``) below the halo of slice 0's row. The
band then opens into the spine over its whole east end, 492 um wide from
the store block's halo to the core edge, and the nets between the front
ends, the spine and the channels pass there and through the column gaps.
With the log at the top of the band (run 26), that passage was a neck of
55 um between halos, and it held the tightest global route tile, 124%. With
the gap the tightest tile is 119%, in a column gap of slice 0's row, and the
repairs needed 1,584 fewer cells (run 27). The south band is 833 um high
under the halo of slice 0's row, and the APB register file and the result
flops keep the southwest corner.

Each channel holds the store interfaces and eliminators of the two slices
whose macros face it. Its wiring runs along it: each macro's read capture
to its slice's row select and eliminator, the drain write data and
addresses to the pin flops of every macro, and the clock and enables. At
the channel's height Metal3 and Metal5 give 437 horizontal tracks each,
874 in all. The nets that cross a cut along a channel are counted by ``make
channel-load`` from the span of their pins, with one pin at least in the
channel or its two rows. On the layout of run 27 the counts are those
below, with the base's channels of run 22 beside them.

=============================  ==========  ==========  ==========  ==========
Cut (x from the west edge)     450 um      900 um      1350 um     1790 um
=============================  ==========  ==========  ==========  ==========
derivative, first channel      260         317         222         260
derivative, second channel     244         304         274         231
base, first channel            273         342         172         \-
base, second channel           283         318         204         \-
=============================  ==========  ==========  ==========  ==========

The base's third cut is at 1335 um, inside its shorter store block. The
busiest cut carries 317 nets, 36% of the tracks, of which 39 enter from
outside the channel. The base's busiest carries 342 (39%), so the base's
channel height is kept. Nets that detour are not counted, and Metal1 and
the vertical layers are left out of the track figure.

13.9 Power and clocking
-----------------------

The grid is the base's (section 8.3): TopMetal1 straps of 4 um at a pitch
of 151.2 um a net, which are the supply pins, and Metal5 stripes over the
Metal4 supply pins of all 17 macros. The chip's TopMetal2 feed is again
assumed every 200 um, which crosses each net's straps at 144 feed points
outside the keep-out on the derivative's die. The block's share of the
static drop is 1.5% a rail.

The SRAM read path has 7.14 ns at the required clock, and the read capture
flops beside each macro's pins keep about 1.4 ns over an access of 5.4 ns
before any lead. The macros are still clocked ahead of the registers by
the base's tap (``MACRO_CLOCK_LEAD`` of 0.3 ns), because the lead also
serves the macros' input hold of up to 1.0 ns at the slow corner, and the
input flops stand beside the pins in the derivative as in the base. The
built leads are 0.23 to 0.47 ns at the slow corner (run 27). Clock gates
are moved to the middle of their registers before the tree, as in the
base.

On the workload at 140 MHz the derivative takes 93.6 mW and its parity
revision 93.9 mW against 105 mW (run 28), 1.7 mW more than the base's logic
at the same clock in release 1.2. The difference is in the store: the 16
macros draw only when accessed and take 25.4 mW, and the pin and capture
flops of four more macros and the longer drain wiring take 2.4 mW. The
static drop of the routed layout is 0.12% (VDD) and 0.10% (VSS) at the
sign-off run's 144 feed points. The least hold slack is +0.034 ns at the
fast corner, at a macro data input, and no path at the slow corner has less
than +0.197 ns.

13.10 Spare cells
-----------------

The derivative holds islands of the base's kind (section 8.5), placed by
the same rules: a 200 um grid over the core, a 50 um grid over the middle
80% of the register file, run control and log writer, a 150 um grid over
the middle 80% of each slice's read capture flops, and an island beside
each register that is still out of reach. The last pass places islands
until every register is within 180 um of one (``SPARE_PLACE_REACH``),
which leaves 20 um of the 200 um reach at the corners of the grid, where
the base's farthest register stood at 198.7 um. The wider rows spread the
read capture flops, so their grid holds fewer islands than the base's and
the last pass adds more. The result of run 27 is given below.

==========================================  ========================
Term                                        Value
==========================================  ========================
islands on the 200 um grid                  68
register file, run control, log writer      9, 15, 6
store read path                             24
registers beyond 180 um                     56
islands                                     178
spare cells with their ties                 3,204
spare cell area                             44,245 um2
share of the cell area at placement start   3.0%
farthest register from an island            180.8 um
==========================================  ========================

Detailed placement may move a register a little beyond the placing reach,
and the floorplan check holds every register to the 200 um of section 8.5.
