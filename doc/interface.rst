..
   ===========================================================================
   interface.rst          Hollyhock-XMISR ports, registers and rules
   ===========================================================================

========================================
Hollyhock-XMISR interface specification
========================================

1 Ports
=======

All ports are listed below. Inputs on the channel link and the result outputs
belong to the ``core_clk`` domain, APB ports to the ``apb_pclk`` domain.

======================  =====  =====  =====  ===================================
Port                    Dir    Width  Edge   Function
======================  =====  =====  =====  ===================================
core_clk                in     1      west   core clock, 140 MHz (155 MHz grade), from a clock pad
core_rst_n              in     1      west   core reset, active low, asynchronous
chan_valid              in     1      south  a beat is offered
chan_ready              out    1      south  the block takes a beat; a flop
chan_data               in     128    south  response bits, slice s on 32s+31:32s
chan_xflag              in     128    south  unknown flags, as chan_data
chan_pattern_end        in     1      south  the beat is the last of a pattern
apb_pclk                in     1      west   APB clock, 50 MHz
apb_presetn             in     1      west   APB reset, active low, asynchronous
apb_psel                in     1      west   APB3 select
apb_penable             in     1      west   APB3 enable
apb_pwrite              in     1      west   APB3 write
apb_paddr               in     12     west   APB3 byte address
apb_pwdata              in     32     west   APB3 write data
apb_prdata              out    32     west   APB3 read data
apb_pready              out    1      west   APB3 ready
apb_pslverr             out    1      west   APB3 error
result_pass             out    1      west   the run passed
result_fail             out    1      west   the run failed
result_done             out    1      west   the run has ended
scan_mode               in     1      west   test mode; 0 in func
scan_en                 in     1      west   scan shift enable; 0 in func
scan_in                 in     8      west   scan chain inputs
scan_out                out    8      west   scan chain outputs
======================  =====  =====  =====  ===================================

2 Channel link
==============

A beat is transferred on a rising edge of ``core_clk`` where ``chan_valid`` and
``chan_ready`` are both high. ``chan_data``, ``chan_xflag`` and
``chan_pattern_end`` are sampled on that edge. The sender may change or drop
``chan_valid`` at any time, and ``chan_ready`` does not depend on
``chan_valid``.

``chan_ready`` is low:

- while ``core_rst_n`` is low and until the first run starts;
- outside a run, from the cycle after the beat that ends the run's last pattern
  is accepted until the next run starts;
- while any slice's input buffer cannot take another beat;
- from the cycle after a close takes the last free store slot of any slice,
  until a slot of that slice is freed.

In all other cycles ``chan_ready`` is high.

A slice's eliminator frees a slot every 32 cycles for as long as batches wait
in its store, and a close that waits for a slot takes it in the cycle after the
slot is freed, which is then the only cycle in which ``chan_ready`` can be high.

A run starts at the edge T at which the core takes START (section 6.1).
``result_done``, ``result_pass`` and ``result_fail`` are low from T, and
``chan_ready`` can rise at edge T+1.

3 Result outputs
================

``result_done``, ``result_pass`` and ``result_fail`` are flops in the core
domain. All three are low after ``core_rst_n`` and fall at the edge T at which
a run starts (section 2). When the run ends, ``result_done`` rises together
with exactly one of ``result_pass`` and ``result_fail``, and all three hold
until the next run starts or the core is reset. ``result_pass`` is high if
every slice's accumulator equals its GOLDEN register as copied at START, and
no slice set its X-overflow flag during the run.
If the run logged an interval, ``result_done`` rises at least two core cycles
after LOG_COUNT has counted the last one.

In a run of a single beat, ``result_done`` rises at ``core_clk`` edge B + 41 + h,
where B is the edge that transfers the beat and h is the largest number of
cycles for which the beat holds a slice (block specification, section 3.3).

4 APB register map
==================

The register file is an APB3 slave. Addresses are byte addresses, and only
word-aligned accesses are decoded (bits 1:0 of ``apb_paddr`` are ignored). Local
registers are in the APB domain. A CTRL write and a read of STATUS, ACCn or
LOG go to the core through the handshake and hold ``apb_pready`` low until the
core has answered (section 6.1). Every other access, a CTRL read included,
completes with no wait state, and so does a core-side access that ends with
PSLVERR because CORE_RESET is 1 (section 5.2). The exception is an access set
up at the second ``apb_pclk`` rising edge after ``apb_presetn`` rises, which
takes one wait state. Section 5.2 also gives the case in which the reset
synchronizer takes one more cycle.
``apb_pslverr`` and ``apb_prdata`` are 0 in every cycle in which
``apb_pready`` is 0.

=========  ==========  ======  ==========  ======================================
Offset     Name        Access  Side        Content
=========  ==========  ======  ==========  ======================================
0x000      CTRL        W       core        bit 0 START
0x004      PATTERNS    RW      local       bits 15:0 patterns in a run
0x008      APBSTAT     R       local       bit 0 CORE_RESET
0x010      GOLDEN0     RW      local       golden signature of slice 0
0x014      GOLDEN1     RW      local       golden signature of slice 1
0x018      GOLDEN2     RW      local       golden signature of slice 2
0x01C      GOLDEN3     RW      local       golden signature of slice 3
0x020      STATUS      R       core        run status, below
0x030      ACC0        R       core        accumulator of slice 0
0x034      ACC1        R       core        accumulator of slice 1
0x038      ACC2        R       core        accumulator of slice 2
0x03C      ACC3        R       core        accumulator of slice 3
0x400      LOG         R       core        256 words, log word w at 0x400+4w
=========  ==========  ======  ==========  ======================================

The fields of STATUS are:

=======  ============  =========================================================
Bits     Name          Meaning
=======  ============  =========================================================
0        BUSY          a run is active
1        DONE          result_done
2        PASS          result_pass
3        FAIL          result_fail
7:4      XOVF          X-overflow flag of slices 3 to 0, bit 4 for slice 0.
                       Cleared by a core reset and by an accepted START. Set
                       during the run in a cycle that is free, and always
                       before result_done rises
11:8     PERR          parity error flags of slices 3 to 0; read 0 in the base revision
12       LOG_FULL      LOG_COUNT is 64
22:16    LOG_COUNT     intervals counted in this run, 0 to 64 (section 7)
31:23    (zero)
=======  ============  =========================================================

Bits of a register that the table does not name read 0. PATTERNS and the GOLDEN
registers have no reset. Their values are undefined until written.

4.1 Access outcomes
-------------------

=========================================  ===========================================
Access                                     Outcome
=========================================  ===========================================
write CTRL, START = 1, run not active      OKAY; a run starts, with PATTERNS and
(BUSY as a STATUS read taken at the same   GOLDEN0 to GOLDEN3 copied by the core
edge returns it)
write CTRL, START = 1, run active (BUSY    PSLVERR; no effect
as a STATUS read taken at the same edge
returns it)
write CTRL, START = 1, PATTERNS = 0        PSLVERR; no run starts
write CTRL, START = 0                      OKAY; no effect
write PATTERNS or GOLDENn                  OKAY at any time; takes effect at the
                                           next START, never in a run in progress
read STATUS, ACCn or LOG                   OKAY with the value at the time the core
                                           answers, except a LOG read in revision B
any core-side access that sees CORE_RESET  PSLVERR, PRDATA 0
= 1 (section 5.2)
core reset while a core-side access waits  PSLVERR, PRDATA 0; a START so ended may
                                           have started a run, which the reset ended
write to APBSTAT, STATUS, ACCn or LOG      PSLVERR; no effect
read CTRL                                  OKAY, 0, with no wait state. PSLVERR,
                                           PRDATA 0 while CORE_RESET = 1
any other offset                           PSLVERR, PRDATA 0
=========================================  ===========================================

The core takes a CTRL write at edge T (section 6.1). It refuses a START as
made during a run exactly when BUSY, as a STATUS read taken at T returns it,
is 1. With E the edge at which ``result_done`` rises, a START taken at
T <= E is refused and one taken at T >= E+1 starts a run, unless PATTERNS
is 0.

In the base and parity revisions a LOG read ends as the table gives, and a word
that the current run has not written returns undefined data with OKAY. In
revision B a LOG read ends with PSLVERR and PRDATA 0 unless LOG_COUNT counts
the word's interval when the log macro reads the word (section 7). With n the
value of LOG_COUNT at that time, the LOG reads of revision B end as listed
below.

=============================================  ======================================
LOG read in revision B                         Outcome
=============================================  ======================================
any word after a core reset, until a run has   PSLVERR, PRDATA 0
counted an interval
any word after an accepted START, until the    PSLVERR, PRDATA 0, whatever the
run has counted an interval                    previous run logged
word 4n-1, the last word of the last counted   OKAY with the word as written
interval (n = 1 to 64)
word 4n, the first word of the first           PSLVERR, PRDATA 0
uncounted interval (n = 0 to 63)
a written word of an interval that lacks       PSLVERR, PRDATA 0
another slice's entry
any word at LOG_FULL (n = 64)                  OKAY with the word as written
any word after the run has ended               as at the run's end, until the next
                                               accepted START or core reset
=============================================  ======================================

4.2 Requests that meet on one resource
--------------------------------------

The outcome of requests that meet on one register, macro or agent is listed
below. Where the order is free, the table says so.

==============================================  ==================================
Case                                            Outcome
==============================================  ==================================
START while a run is active                     refused with PSLVERR, as above
PATTERNS or GOLDEN written during a run         the run uses the values copied at
                                                its START
LOG read while interval log writes are pending  the read is issued once no entry
                                                waits (section 7). It returns the
                                                word as written if the log takes
                                                the word's entry before the read
                                                is issued, else as before (order
                                                free)
LOG read of a word not written in this run      undefined data, OKAY
ACC read during a run                           the accumulator value at some cycle
                                                during the access (order free)
store agents (eliminator, drain engines 0       only the first of them in that
and 1) asking for one phase in one cycle        order starts, and the others ask
                                                again in the next cycle (block
                                                specification, section 5.4). The
                                                cycles with ``chan_ready`` low
                                                follow from this order
snapshot buffer offered while both drain        engine 0 takes it
engines are free
drains and eliminator on one macro              cannot happen, because at most one
                                                agent starts on a phase in a cycle
four slices logging in one cycle                entries are written one a cycle,
                                                slice 0 first; result_done waits
                                                for the last
==============================================  ==================================

These rows hold for the base and parity revisions. In revision B the LOG rows
read as below, and the other rows are unchanged.

==============================================  ==================================
Case in revision B                              Outcome
==============================================  ==================================
LOG read while interval log writes are pending  the read waits for the writes and
                                                the count that decides includes
                                                them, so every word of an interval
                                                that they complete ends OKAY with
                                                the word as written
LOG read of a word whose interval does not      PSLVERR, PRDATA 0
count
LOG read met by the entry that completes the    OKAY with the word as written if
word's interval (section 7)                     the entry is taken before the read
                                                goes to the macro, else PSLVERR,
                                                PRDATA 0 (order free); never the
                                                word as it was before
==============================================  ==================================

5 Resets
========

5.1 Effect of each reset alone
------------------------------

=================  ==============================================================
Reset              Effect
=================  ==============================================================
core_rst_n         Every core flop with a reset returns to it. A run in progress
                   ends without result; chan_ready and result_* go low.
                   Accumulators and X-overflow flags clear, every slot is free.
                   The log macro's contents are kept but LOG_COUNT is 0. In the
                   APB domain, CORE_RESET goes to 1, a waiting core-side access
                   ends with PSLVERR, and new core-side accesses end with PSLVERR
                   until CORE_RESET is 0 again. APB registers keep their values.
apb_presetn        APB control flops return to their reset. apb_pready,
                   apb_pslverr and apb_prdata are 0. PATTERNS and GOLDEN keep
                   their values. The core is not disturbed: a run in progress
                   continues. A START that was waiting may or may not start a
                   run (order free); either way the core is left consistent and
                   a later START is refused while that run is active.
=================  ==============================================================

CORE_RESET is 1 from no later than three ``apb_pclk`` cycles after
``core_rst_n`` falls until at most five ``apb_pclk`` cycles after it rises.
An access set up in any of the first three ``apb_pclk`` cycles after
``core_rst_n`` rises still sees CORE_RESET as 1, so APBSTAT reads 1 and a
core-side access ends with PSLVERR.
In ``scan_mode`` the synchronized resets follow the reset pins.

5.2 Minimum lengths
-------------------

=================  =============================  ===============================
Reset              Minimum assertion              Reason
=================  =============================  ===============================
core_rst_n         3 apb_pclk cycles (60 ns)      the APB side's flag and every
                                                  core pipeline and handshake
                                                  stage must clear
apb_presetn        3 apb_pclk cycles (60 ns)      the core must see the request
                                                  fall before a new one
=================  =============================  ===============================

An access may start in the first ``apb_pclk`` cycle after ``apb_presetn`` rises,
so that its setup edge is the second ``apb_pclk`` rising edge after the rise.
The register file leaves reset only after that edge and takes such an access
up in its access phase. A local access set up there therefore takes one wait
state, and a core-side access is taken by the core as if it had been set up
at the fourth rising edge (section 6.1). Where ``apb_presetn`` rises close to
an ``apb_pclk`` edge, the reset synchronizer can take one more cycle in
silicon. A local access set up at the second edge then takes two wait states
and one set up at the third edge takes one, and a core-side access set up at
the second to fourth edge is taken as if it had been set up at the fifth.

A core-side access ends with PSLVERR if an APBSTAT read set up at the same
edge would return CORE_RESET as 1. It then completes with no wait state,
unless it is set up in the first ``apb_pclk`` cycles after ``apb_presetn``
rises, as above.

After ``core_rst_n`` rises, ``chan_ready`` stays low until START.

6 Parity revision
=================

The parity revision has the same ports, addresses and timing as the base. It
writes even parity into bit K+1 of every matrix-store word and checks it on
every row that the eliminator reads (Hollyhock-XMISR block specification,
section 9). The outcomes below are those that differ from the base. Everything
else in this document holds for both revisions.

==========================================  ====================================  =========================================
Item                                        Base revision                         Parity revision
==========================================  ====================================  =========================================
STATUS bits 11:8 (PERR)                     read 0                                parity error flag of slices 3 to 0,
                                                                                  bit 8 for slice 0
``result_pass`` and STATUS PASS at run end  every accumulator equals its golden   as the base, and no PERR flag is set
                                            value and no XOVF flag is set
``result_fail`` and STATUS FAIL at run end  otherwise                             otherwise, so a set PERR flag always
                                                                                  gives FAIL
core reset                                  as section 5.1                        as section 5.1, and every PERR flag
                                                                                  clears
START accepted                              as section 4.1                        as section 4.1, and every PERR flag
                                                                                  clears
apb_presetn, writes to STATUS               as sections 4.1 and 5.1               as the base; no effect on PERR
==========================================  ====================================  =========================================

A PERR flag stays set until a core reset or the next START that starts a
run. A START that is refused leaves the flags as they are. A run that starts
with a flag set clears it at START and reports only its own reads. An APB
reset leaves the flags as they are, but a START that was waiting may still
start a run (section 5.1, order free) and then clears them. A flag reads 0 in
the first access after any reset of the core. A single flipped bit in bits 0
to K+1 of a store word is detected, two in one word are not. Flags of
different slices are independent: each is set only by its own slice's reads,
and any number of them can set in the same cycle.

6.1 Timing of the flags
-----------------------

Times in this section count rising edges of ``core_clk``. Edge R is the edge
at which a store macro samples the eliminator's read of a word (enable high,
write low). The events that follow a read of a word with odd parity are
listed below.

=====================================  ========================================
Event                                  Core edge
=====================================  ========================================
store macro samples the read           R
PERR flag of the slice is set          R+2, so the flag is 1 from the core
                                       cycle that starts at edge R+2
core takes a STATUS read               T, as defined below
the read returns the flag as 1         when T >= R+3
``result_done``, ``result_fail``,      E, at least L+5, as defined below
STATUS DONE and FAIL rise
=====================================  ========================================

The core takes a core-side access at edge T, the third ``core_clk`` rising
edge after the ``apb_pclk`` rising edge that follows the access's setup edge.
The setup edge is the ``apb_pclk`` edge at which PSEL is 1 and PENABLE is 0.
This holds when CORE_RESET is 0 and no other core-side access waits. A
core-side access set up at the second or third ``apb_pclk`` rising edge after
``apb_presetn`` rises is taken as if it had been set up at the fourth, and
section 5.2 gives the case in which the reset synchronizer takes one more
cycle. In silicon T can be one core cycle later, since each synchronizer may
take an extra cycle to resolve. A STATUS read returns STATUS as it stands in
the core cycle before edge T, so the first STATUS read that shows a flag is
the first one taken at T >= R+3. A read taken at T = R+2 returns the flag as 0.

At run end, ``result_done`` and ``result_fail`` rise at the same edge E, and
STATUS shows DONE and FAIL from the cycle that starts at E. L is the edge at
which the run's last row is read, in whichever slice reads it last. E is L+5
when no interval-log entry waits at run end.

A slice whose last batch closes an interval hands its entry to the log four
edges after that batch's last read. The log takes the waiting entries one a
cycle, slice 0 first, and writes each to the log macro one cycle after it
takes it, or drops it once the log holds 64 intervals. With G the edge at
which the last entry has been taken, E is the later of L+5 and G+2 if that
entry is written, which is one edge after the log macro samples the write,
or of L+5 and G+1 if it is dropped.
When all four slices close an interval with their last rows read at L, the
entries are taken by edge G = L+8, so E is L+10 with the log written and L+9
once it is full.

Since E is at least L+5 and L >= R for every row of the run, every flag is
set at least three core cycles before E, and a run with a flag set ends with
``result_fail``.

7 Revision B
============

Revision B changes the outcome of a LOG read of a word whose interval the
current run has not yet completed. It is made on both the base and the parity
revision, so the block exists in four configurations: base, parity, base B and
parity B. Revision B has the same ports, addresses and timing as the revision
it is made on. The items that change are listed below.

=====================================  ==========================  ==========================
Item                                   Base and parity revisions   Revision B
=====================================  ==========================  ==========================
apb_pslverr at the end of a LOG read   0                           1 if the word's interval
that the core answers                                              does not count, 0 if it
                                                                   does
apb_prdata at the end of a LOG read    the word, undefined if the  0 if the word's interval
that the core answers                  run has not written it      does not count, the word
                                                                   if it does
any other access, port or register     sections 1 to 6             unchanged
=====================================  ==========================  ==========================

Log word w (offset 0x400 + 4w, w = 0 to 255) holds the entry of slice w[1:0]
for the interval with index m = w[7:2]. The block specification numbers this
interval m + 1 (Hollyhock-XMISR block specification, section 3.8). LOG_COUNT
counts an interval from the edge at which the log takes the last of its four
entries, one edge before the log macro writes that entry. It is 0 after a
core reset and after an accepted START. A LOG read ends with PSLVERR
and PRDATA 0 if m >= LOG_COUNT in the core cycle after the read is issued to
the log macro, and OKAY with the word otherwise. In that cycle LOG_COUNT
holds exactly the entries that the macro has written before it reads the
word, so the error and the data agree.

The log issues a LOG read taken at edge T (section 6.1) to the macro in the
first cycle, counting from the one that starts at T, in which no entry waits.
An entry waits from the edge at which its slice hands it over (section 6.1)
until the edge at which the log takes it. A read that meets waiting entries
is therefore issued after them (section 4.2).
The core answers two cycles after the decision, when the log macro's read
data returns to run control. The APB side ends the transfer once the
acknowledge has crossed back, as for every core-side access, and returns
PRDATA 0 with every error. An entry taken after the read is issued is written
after the read, and the read does not count it.

Nothing else changes. CTRL, STATUS, ACCn and the local registers behave as
in section 4.1, and so do refused writes and every core-side access made
while CORE_RESET = 1 or ended by a core reset. The handshake still carries
one core-side access at a time, in the order of the requests.

8 Deep-store derivative
=======================

The deep-store derivative, ``hollyhock_xmisr_deep``, stores 32 closed batches
a slice in four store macros, where the base stores 24 in three, and contains
the checked LOG reads of revision B (Hollyhock-XMISR block specification,
section 13). The differences that can be seen at its ports and registers are
listed below.

=====================================  ==============================  ==============================
Item                                   Base revision                   Derivative
=====================================  ==============================  ==============================
top-level module                       ``hollyhock_xmisr``             ``hollyhock_xmisr_deep``
closed batches that a slice holds      24                              32
before ``chan_ready`` falls
``chan_ready`` after the close that    low from the next cycle until   low from the next cycle until
takes the last free slot               the slice frees a slot (24th    the slice frees a slot (32nd
                                       slot)                           slot)
cycles in which a slice's input        follow the base's store         follow the derivative's store,
buffer is full                                                         so a stream can stall the base
                                                                       and not the derivative (block
                                                                       specification, section 13.5)
apb_pslverr and apb_prdata at the end  as section 4.1                  as revision B (section 7)
of a LOG read
=====================================  ==============================  ==============================

Everything else is as in the base revision. The ports, their edges and their
timing are those of section 1, the link protocol and the other rules of
``chan_ready`` those of section 2, and the result outputs those of section 3.
The register map and every other access outcome are those of section 4, and
the resets and their minimum lengths are those of section 5.

The store agents of a slice follow the start order and the choice of drain
engine of section 4.2, as in the base. Every slot of the derivative starts on
store macro 0, so agents that wait to start in the same cycle always ask for
the same phase. Only the first of them in that order starts, and the order
therefore decides the cycles in which ``chan_ready`` is low. The agents never
meet on a store macro.

STATUS PERR reads 0 in the derivative. Its parity revision is made as the
base's, by a scripted change of the derivative's routed layout over its 16
store macros, and in that revision PERR and the run result follow section 6.
