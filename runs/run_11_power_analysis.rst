..
   ===========================================================================
   run_11_power_analysis.rst  workload power of release 1.0.1 by unit
   ===========================================================================

==============================================
Run 11: where the workload power of 1.0.1 goes
==============================================

Release 1.0.1 (commit 73c7003) signs off at 134.63 mW on the workload run at
the typical corner. This run reads the sign-off power check's instance table
of the release build of run 10 (a fresh clone of 73c7003, built by ``make
signoff --release``) and groups it by unit and by kind::

   python3 scripts/power_by_unit.py \
     --instances build/signoff/hollyhock_xmisr/power/instances.tsv \
     --activity build/signoff/hollyhock_xmisr/activity/activity.tcl \
     --netlist build/flow/6_final.v \
     --liberty $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
     --macro-liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib

The script walks the clock network from the clock ports through buffers and
gates to the register clock pins. A tree cell goes to the unit whose
registers it alone clocks, or to the clock root if it clocks several. A flop's
internal power is split into a clock part, its clock pin toggle rate times
the internal energy of a toggle (21.6 fJ for sg13g2_sdfrbpq_1, the median over
the 1,048 flops whose other pins never toggle in the workload), and a data part
that holds the rest of the flop's power. Other cells go to the unit of the
registers that they feed. The table adds up to the check's total.

1 Power by unit and kind
========================

The power by unit and kind in mW is listed below.

=======================  ==========  ===============  =========  =============  ======  ======
Unit                     Clock tree  Flop clock pins  Flop data  Combinational  Macros  Total
=======================  ==========  ===============  =========  =============  ======  ======
u_misr (4 slices)        8.05        14.43            1.42       3.02           0.00    26.92
u_xalloc (4 slices)      2.34        6.15             1.27       1.10           0.00    10.86
u_snapshot (4 slices)    8.32        13.95            3.23       1.16           0.00    26.66
u_store (4 slices)       3.28        7.71             0.93       1.36           24.95   38.23
u_elim (4 slices)        4.88        9.38             0.20       1.10           0.00    15.55
u_accum (4 slices)       0.55        1.20             0.44       0.20           0.00    2.39
u_link_rx                1.13        3.31             0.69       1.20           0.00    6.33
u_log                    0.13        0.69             0.01       0.00           0.04    0.87
u_run_ctrl               0.31        0.91             0.01       0.04           0.00    1.26
u_apb_regs               0.04        0.07             0.00       0.00           0.00    0.11
u_cdc                    0.04        0.20             0.00       0.02           0.00    0.27
synchronizers            0.00        0.04             0.00       0.00           0.00    0.04
clock root               5.13        0.00             0.00       0.00           0.00    5.13
total                    34.19       58.05            8.20       9.19           25.00   134.63
=======================  ==========  ===============  =========  =============  ======  ======

Clock tree and flop clock pins take 92.2 mW, 69% of the total, while the
flops' data takes 8.2 mW. A flop that is clocked on every cycle costs 6.0 uW
at its clock pin, and its share of the unit's leaf tree about 3.5 uW more.

2 Flops and clock gates
=======================

The flops of each unit, and the mean fraction of core clock cycles in which
they are clocked, are listed below.

=======================  ======  =======
Unit                     Flops   Clocked
=======================  ======  =======
u_misr (4 slices)        2,432   0.981
u_xalloc (4 slices)      1,020   1.000
u_snapshot (4 slices)    7,296   0.316
u_store (4 slices)       1,336   1.000
u_elim (4 slices)        1,708   0.928
u_accum (4 slices)       264     0.758
u_link_rx                549     1.000
u_log                    114     1.000
u_run_ctrl               150     1.000
u_apb_regs               178     0.068
u_cdc                    49      0.816
synchronizers            12      0.571
=======================  ======  =======

The 29 clock gates of release 1.0.1 and the fraction of cycles in which each
is open are listed below. The four slices give the same figures to 0.002.

=================================================  =========  =====
Gate (each slice)                                  Registers  Open
=================================================  =========  =====
MISR planes, all K+1 (``u_plane_gate``)            608        0.981
snapshot buffer 0                                  608        0.885
snapshot buffer 1                                  608        0.063
snapshot buffer 2                                  608        0.000
basis and forwarded row (``u_basis_gate``)         379        0.919
accumulator                                        32         0.500
pattern count and golden values (APB, 5 gates)     16, 32     0.000
=================================================  =========  =====

3 Causes of the large shares
============================

1. Snapshot buffers (26.7 mW). A draining buffer shifts all K+1 planes every
   cycle to present one row. A batch closes every 36 cycles in the workload
   and drains for 32, so buffer 0 is clocked 88.5% of the time, all 608 flops
   of it, and its shifting data toggles half of them.
2. MISR planes (26.9 mW). One gate clocks all 19 planes on every accepted beat,
   though a dependence plane holds zero until its unknown arrives and the
   workload brings unknown k at beat 2k of the batch.
3. Store (38.2 mW). The 12 macros take 24.95 mW. Each macro is enabled only in
   a cycle in which an agent reads or writes it (A_MEN high 61% of the time,
   which is the access rate of two drains and the eliminator), so the macro
   enables have nothing to give. The 334 flops a slice of macro pins, read
   capture, tags and agents are clocked on every cycle.
4. Eliminator (15.6 mW). The basis gate opens for every row in stage 2 (0.919),
   and clocks all 18 rows, though an insert changes only its pivot row and the
   rows that hold the pivot column.
5. Unknown allocation (10.9 mW) and link receiver (6.3 mW). Their registers
   load on head pops and on every cycle of chan_ready, which in the workload
   is almost every cycle. The link's two buffer entries each load every cycle
   that chan_ready is high, though each takes a beat only every other cycle.

4 Candidates and their estimates
================================

Each estimate takes 9.5 uW for a flop clocked on every cycle, its clock pin
and its share of the leaf tree, from the table above, and the workload's rates:
a close every 36 cycles, one unknown every second beat, and 18 inserts a batch.

==========================================  ================================================  ========  ========
Candidate                                   Change                                            Estimate  Taken
==========================================  ================================================  ========  ========
snapshot buffers                            load only at a close, rows read through a 32:1    -24 mW    yes
                                            select a plane
MISR dependence planes                      a gate a plane, open while the plane may hold     -10 mW    yes
                                            a one or take an unknown
basis rows                                  a gate a row, open for its own insert or one on   -10 mW    yes
                                            its column
link buffer entries                         a gate an entry, open when it is the write entry  -2.4 mW   yes
slot tags and waiting buffer                a gate, open at a close                           -2.4 mW   yes
golden copy                                 a gate, open at run start                         -1.2 mW   yes
macro pins and read capture                 gates by macro access                             -2.5 mW   no
allocation beat registers                   gates by head pop                                 0         no
macro enables                               enables only on access cycles                     0         no
==========================================  ================================================  ========  ========

The six changes taken add up to about 50 mW, for an estimate near 85 mW. The
macro pins and read capture are left as they are, because the parity
revision's write parity and read check are built on those flops by the ECO,
and gating them would change the frozen structure that the ECO script finds.
The allocation's beat registers load on every cycle of the workload, and the
macro enables are already high only in access cycles. All six changes go into
one RTL revision, whose layouts are runs 12 and 13.

Checked: the check's total against the table's sum, and the group totals of
the sign-off report (clock 34.193, sequential 66.250, combinational 9.194,
macro 24.995 mW). Not checked: glitch power, which the check leaves out
because its activity comes from a run without cell delays.
