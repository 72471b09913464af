..
   ===========================================================================
   integration.rst        notes for chip integration
   ===========================================================================

===================================
Hollyhock-XMISR integration notes
===================================

1 Revisions
===========

Hollyhock-XMISR is delivered as one flat hard block in four configurations.
The parity revision is made by an ECO on the routed base revision and keeps
its ports, outline, pins, supply grid and clock tree, so the two can be
swapped in the chip without a change of floorplan or budgets. From release
1.4 each of the two also has a revision B, made in metal alone from spare
cells in the base layers (section 9), so base and base B share every base
mask, as do parity and parity B.

From release 1.3 the block is signed off with core_clk at 6.45 ns
(155 MHz) at the slow corner, a speed grade of the 140 MHz part that the
requirements ask for, and from release 1.4 all four configurations are. The
outline, pins, pin order, supply grid and port budgets in ns are those of
release 1.2, so the grade is a drop-in for it. At 7.14 ns the base of
release 1.4 has 0.98 ns of setup slack (run 24).

Each revision is built by the make targets below.

==========  =========================  ===================  ==========================
Revision    Layout                     Final layout in      Views in
==========  =========================  ===================  ==========================
base        ``make layout``            ``build/flow/``      ``build/views/base/``
parity      ``make parity-layout``     ``build/parity/``    ``build/views/parity/``
base B      ``make revb-layout``       ``build/revb/``      ``build/views/base_b/``
parity B    ``make parity-b-layout``   ``build/parity_b/``  ``build/views/parity_b/``
==========  =========================  ===================  ==========================

``make views`` then builds the views of every revision whose final layout
exists. ``VIEWS_REVISIONS`` names the revisions instead, and a named revision
without a final layout stops the target. ``VIEWS_DIR`` and
``VIEWS_SOURCE_base`` or ``VIEWS_SOURCE_parity`` move the output and source
folders. A view is rebuilt only when the content of its inputs changes, and
the views are never committed.

The SHA-256 digests of the four final DEFs and GDS files are committed in
``runs/layout_digests.txt``, and ``make layout-digests`` compares a rebuild
with them. The GDS writer stamps the library and each cell with the time of
writing, so the GDS is compared with those dates zeroed.

2 Views
=======

2.1 Files
---------

Every configuration has the views below, named after the top cell
``hollyhock_xmisr``, and those of the deep-store derivative after
``hollyhock_xmisr_deep`` (section 10).

=====================  ======================================  ==============================
View                   File                                    Content
=====================  ======================================  ==============================
GDS                    ``hollyhock_xmisr.gds``                 final GDS, SRAM macros merged
abstract               ``hollyhock_xmisr.lef``                 pins, supply straps,
                                                               obstructions
timing models          ``hollyhock_xmisr_CORNER.lib``          one cell, func mode, one file
                                                               a corner
netlist                ``hollyhock_xmisr.v``                   without supply pins
netlist with supplies  ``hollyhock_xmisr_pg.v``                VDD and VSS on every cell
parasitics             ``hollyhock_xmisr_nom.spef``,           nominal, maximum and minimum
                       ``_max.spef``, ``_min.spef``            RC
constraints            ``hollyhock_xmisr_func.sdc``,           each mode as read on the
                       ``_shift.sdc``, ``_capture.sdc``        layout, self-contained
pin order              ``hollyhock_xmisr_pins.txt``            edge, order, layer, position
clock insertion        ``hollyhock_xmisr_CORNER_clocks.txt``   section 5.1
=====================  ======================================  ==============================

Fill and decap cells have no function and are left out of both netlists.

2.2 Corners
-----------

The timing models and clock figures use the corners below. Each model is
written in a session of its own, with only that corner's Liberty files and
parasitics loaded, because with several corners loaded the fast model takes
the slow corner's clock-to-output.

==================  ================================  ================  ============
Corner              Cells                             SRAM              Parasitics
==================  ================================  ================  ============
slow_1p08V_125C     sg13g2_stdcell_slow_1p08V_125C    slow_1p08V_125C   max RC
typ_1p20V_25C       sg13g2_stdcell_typ_1p20V_25C      typ_1p20V_25C     nominal RC
fast_1p32V_m40C     sg13g2_stdcell_fast_1p32V_m40C    fast_1p32V_m55C   min RC
==================  ================================  ================  ============

The SRAM has no view at -40 C, so its -55 C view stands in at the fast
corner.

2.3 How the views are made
--------------------------

Every view but the GDS, which is a copy, is written by the router from the
final database. Every step ran in the router, so none needed OpenROAD on
the DEF.

The abstract has a pin for every port, with the antenna data of the
router's abstract, and VDD and VSS as their TopMetal1 straps. Metal1 to
Metal4 are blocked over the whole block, the fuse keep-out included.
Metal5 is blocked where the block draws on it. TopMetal1 carries nothing
but the straps, so it has no obstruction, and TopMetal2 is left to the
chip.

The parasitics are extracted once with the platform's rules
(``IHP_rcx_patterns.rules``), which are nominal, after the via resistances
of the technology LEF are set. The maximum and minimum files are the
nominal file with its capacitance unit set to 1.12 pF and 0.88 pF, and
resistance kept, as the sign-off extraction does.

The worst slack that OpenSTA reads from each configuration's netlist,
parasitics and constraints views (``make views-figures``, run 32) is listed
below against sign-off's (runs 24 and 30). Setup is read with the
slow cells and the maximum parasitics, hold with the fast cells and the
minimum parasitics. The views give 11 ps less setup slack than sign-off and
the same hold slack within 1 ps.

==============  ==================  ==================  ==================
Configuration   Setup, func         Hold, func          Hold, shift
                (views, sign-off)   (views, sign-off)   (views, sign-off)
==============  ==================  ==================  ==================
base            +0.278, +0.289 ns   +0.057, +0.056 ns   +0.011, +0.012 ns
parity          +0.274, +0.285 ns   +0.072, +0.071 ns   +0.012, +0.012 ns
base B          +0.276, +0.287 ns   +0.057, +0.056 ns   +0.011, +0.012 ns
parity B        +0.273, +0.284 ns   +0.072, +0.071 ns   +0.012, +0.012 ns
==============  ==================  ==================  ==================

The constraints of each mode are read on the layout with all three corners
and their parasitics loaded, and written back. The port delays therefore
refer to the register nearest the mean clock arrival at every corner, and
the files source none of the project's scripts. The driving cells name
no library, so that the file serves at every corner.

The timing models are written from the func constraints without their
driving cells, because the model would otherwise count the clock port's
driving cell into every arc. Inputs that the func mode holds by case
analysis (``scan_mode``, ``scan_en``, ``scan_in``) and the unused
``apb_paddr[1:0]`` have no arc. The model leaves out the bound on
``scan_out``, which nothing reads in func. Its clock tree paths carry no
on-chip variation derate.

2.4 Checks
----------

``make views`` fails when a view is missing or empty, or when one of the
checks below fails.

=====================  =========================================================
View                   Check
=====================  =========================================================
GDS                    equal to the final GDS
abstract               read back, size of the die, every port a pin of the same
                       direction and use, VDD and VSS with every TopMetal1
                       strap, Metal1 to Metal4 blocked over the die, Metal5
                       obstructions present, none on TopMetal1 and TopMetal2
netlists               every port declared with its direction, supply ports in
                       the second, one instance for every cell with a signal pin
pin order              every signal port once, in sequence, link pins on the
                       south edge on Metal2, the rest on the west edge on Metal3
parasitics             one net for every wired net, capacitance units 1, 1.12
                       and 0.88 pF, no other difference between the files
constraints            no sourced file or arrival procedure, the mode's clocks
                       and periods, clocks propagated, slack at the typical
                       corner equal to that of the source constraints within
                       1 ps
timing models          read back, every port a pin, clock tree paths and
                       minimum period on the clocks, clock-to-output on every
                       output, setup and hold on every timed input, values
                       below the period
corners                every late clock-to-output, clock tree path and
                       minimum period falls from slow to typical to fast
=====================  =========================================================

3 Block boundary
================

The die is 2223.64 x 1667.73 um. Its outline, pins, pin shapes, layers and
directions are those of release 1.2, and the pin order along each edge is
that of release 1.0. Releases 1.0 and 1.1 had a die of 2288.12 x 1716.09 um,
with the same west pins and the south pins spread over the wider edge
(``chan_data[0]`` at x = 231.84 um, ``chan_ready`` at 1145.76 um, against
223.68 and 1113.60 um now). The pins' antenna figures and the Metal5
obstructions of the abstract follow the routing of each layout. The chip's
fuse bank takes the 260 x 260 um square at the northeast corner, where the
block draws nothing on Metal1 to Metal4. The block routes signals on Metal1
to Metal5, and TopMetal2 is left to the chip, and the block has no shape on
it.

The GDS holds no metal, poly or active fill. The block's DRC was run with
the kit's deck, and the sign-off run notes that density was not checked.
Metal fill and the density rules over the block are left to the chip's fill
step. The SRAM macros are checked as the kit delivers them, not inside.

The channel link (``chan_*``) and ``chan_ready`` are on the south edge on
Metal2, slice s's bits centred under the s-th quarter of the edge. The
clocks, resets, APB, result and scan ports are on the west edge on Metal3.
The pin order view lists every signal pin with its edge, its place in the
order along that edge (from the west end of the south edge and the south
end of the west edge), its layer and its centre.

4 Power
=======

The supply pins are the TopMetal1 straps of VDD and VSS, 4 um wide at a
pitch of 151.2 um a net. The block's static drop was computed with the chip
feeding it where TopMetal2 straps, 200 um apart a net, cross these straps.
A coarser feed raises the drop. Keep the TopMetal2 pitch at 200 um or finer
over the block, or budget the difference, since the drops of the levels add.
The block takes 1.5 % of the 3 % a rail, and its flow fails a placement
above that share. The chip's grid from the pads or bumps to the feed points
may therefore drop at most 1.5 % a rail.

The power of each configuration on the bench's workload at 155 MHz at the
typical corner is listed below, against a budget of 105 mW. Base and parity
are from run 24 and the revisions B from run 30, on the layouts that are
delivered. In the base the 13 macros take 27.8 mW and the clock tree 23.2 mW
(power table of run 25). The figures come from an activity without cell
delays, so glitch power is left out. No figure was taken at 140 MHz on these
layouts.

==============  ==========
Configuration   Power
==============  ==========
base            100.8 mW
parity          101.1 mW
base B          100.7 mW
parity B        101.0 mW
==============  ==========

5 Clocks
========

5.1 Insertion delay
-------------------

The insertion delays below are for balancing the chip's clock tree. They
were measured by ``make views`` on the delivered base layout (run 32), at
each corner with its own parasitics, from the clock port with a zero input
transition and without derates. Clock gates are not counted as sinks. Each
configuration's clock insertion views (``hollyhock_xmisr_CORNER_clocks.txt``
in its views folder) hold its own figures.

======================  =========  ===============  ===============  ===============
Sinks                   Count      slow (ns)        typical (ns)     fast (ns)
======================  =========  ===============  ===============  ===============
core_clk registers      14,980     1.583 to 1.841   1.060 to 1.205   0.732 to 0.836
core_clk SRAM clocks    13         1.181 to 1.483   0.793 to 0.987   0.567 to 0.699
apb_pclk registers      200        1.005 to 1.098   0.636 to 0.698   0.435 to 0.473
======================  =========  ===============  ===============  ===============

Base B has the same figures with one more register (14,981). The parity
revision and parity B have 14,972 and 14,973 core_clk registers, which
arrive at most 0.009 ns later (1.850 ns at the slow corner), and the same
SRAM and APB figures within 0.005 ns. Releases 1.4 to 1.6 of these notes
gave the figures of the release 1.3 layout, from which the core_clk
registers arrive 0.09 to 0.12 ns and the SRAM clocks 0.11 to 0.20 ns
earlier at the slow corner, so a chip tree balanced to those figures must
be balanced again.

The SRAMs are clocked ahead of the registers that capture their read data,
by design. The timing models give the same paths as minimum and maximum
clock tree paths against the input transition.

5.2 Timing budgets
------------------

The port budgets below are those of the sign-off limits, counted from the
mean clock arrival at the block's registers. They are the same in ns as in
release 1.2, so at 6.45 ns the block keeps 0.69 ns less of each core_clk
period inside.

==========================  ===========  ============  ======================  ========================
Ports                       Clock        Delay         Left in the block       Load or driver
==========================  ===========  ============  ======================  ========================
chan_*  (inputs)            core_clk     3.6 ns in     2.85 ns (3.54 at 140)   sg13g2_buf_4
chan_ready                  core_clk     3.9 ns out    2.55 ns (3.24 at 140)   20 fF
result_pass, _fail, _done   core_clk     2.5 ns out    3.95 ns (4.64 at 140)   10 fF
apb_*                       apb_clk      8 ns in,      12 and 11 ns            sg13g2_buf_4, 10 fF
                                         9 ns out
every port in shift         scan_clk     10 ns         30 ns                   as above
==========================  ===========  ============  ======================  ========================

core_clk and apb_pclk are asynchronous.

The slow timing model of the base gives the pin timing below, at the
smallest input transition and load of each table (``make views-figures``,
run 32). Input arcs are setup times, and output arcs the delay from
core_clk or apb_pclk. The models of the parity revision and both revisions B
are within 0.011 ns of these.

=====================  ===========  =======================
Pin                    Arc          Base, slow
=====================  ===========  =======================
chan_valid             setup        0.335 ns
chan_pattern_end       setup        0.231 ns
chan_data              setup        -1.058 to -0.711 ns
chan_xflag             setup        -1.034 to -0.646 ns
chan_ready             clock to Q   2.596 ns
result_pass, _fail,    clock to Q   2.581 to 2.593 ns
_done
apb_paddr              setup        3.322 to 3.786 ns
apb_psel               setup        2.725 ns
apb_pwrite             setup        2.956 ns
apb_penable            setup        0.607 ns
apb_pwdata             setup        -0.372 to 0.053 ns
apb_pready             clock to Q   1.865 ns
apb_pslverr            clock to Q   1.635 ns
apb_prdata             clock to Q   1.495 to 1.793 ns
core_clk               min period   6.173 ns
=====================  ===========  =======================

The model's minimum period of core_clk has no on-chip variation, and
sign-off's setup slack at 6.45 ns is 0.289 ns with it (run 24).

6 Resets
========

Both resets are asynchronous inputs, active low, and each is released inside
the block through a synchronizer in its own domain. They must be held for
the minimum lengths below. The effect of each reset is given in the
Hollyhock-XMISR interface specification, section 5.

=================  =============================
Reset              Minimum assertion
=================  =============================
core_rst_n         3 apb_pclk cycles (60 ns)
apb_presetn        3 apb_pclk cycles (60 ns)
=================  =============================

7 Test
======

7.1 Modes
---------

The block has three modes, set by two pins as listed below. In test the
test clock mux puts the APB domain on ``core_clk``, so that one clock
(``scan_clk``, 40 ns) drives every flop.

==========  ===========  =========  ==============================  =================
Mode        scan_mode    scan_en    Clocks                          Resets
==========  ===========  =========  ==============================  =================
func        0            0          core_clk, apb_pclk              as section 6
shift       1            1          scan_clk on core_clk            held high
capture     1            0          scan_clk on core_clk            held high
==========  ===========  =========  ==============================  =================

In capture every flop takes its functional input, and the paths between the
two domains are timed in full, setup and hold, on ``scan_clk``. The tester
holds ``core_rst_n`` and ``apb_presetn`` inactive through shift and capture,
because in ``scan_mode`` the domain resets follow the pins and would clear
the scanned data. ``apb_pclk`` is not used in test. The capture constraints
view holds these rules.

7.2 Scan chains
---------------

Every flop is a scan flop, in eight chains from ``scan_in[i]`` to
``scan_out[i]``, stitched by location. Each chain starts in the core domain
and passes into the APB domain at most once, through a lockup latch
(``sg13g2_dllrq_1``, open while ``core_clk`` is low). No chain ends on the
first stage of a synchronizer.

The chains of the base revision are listed below.

=======  ========  ===========  ==========  ===================  ================
Chain    Flops     Core flops   APB flops   Lockup latch         Last flop
=======  ========  ===========  ==========  ===================  ================
0        1,898     1,717        181         after flop 1,717     APB domain
1        1,898     1,879        19          after flop 1,879     APB domain
2, 3     1,898     1,898        0           none                 core domain
4 to 7   1,897     1,897        0           none                 core domain
=======  ========  ===========  ==========  ===================  ================

The order of every chain is written by the layout flow as
``scan_chains.txt`` beside the final layout. The parity revision removes
the 12 spare parity write flops from their chains, splices its four flags
into the four shortest chains and hands six flops between chains by their
scan inputs (Hollyhock-XMISR block specification, section 9.4). Its chains
are listed below, and its own chain file gives their order.

=======  ========  ===========  ==========  ===================  ================
Chain    Flops     Core flops   APB flops   Lockup latch         Last flop
=======  ========  ===========  ==========  ===================  ================
0        1,897     1,716        181         after flop 1,716     APB domain
1        1,897     1,878        19          after flop 1,878     APB domain
2, 3     1,897     1,897        0           none                 core domain
4 to 7   1,896     1,896        0           none                 core domain
=======  ========  ===========  ==========  ===================  ================

Revision B splices the one spare flop that it uses into chain 4 of the base
(then 1,898 flops) and chain 5 of the parity revision (then 1,897), after a
core-domain flop, and writes its own chain file. The other 141 spare flops
of each configuration are outside the chains, with their clocks tied low.

The BIST ports of the 13 SRAM macros are tied off inside the block
(A_BIST_EN = 0), and A_DLY is tied to 1. The memories are tested only through
the function.

8 Parity revision
=================

The parity revision has the same ports, pins, timing budgets and modes as
the base. It differs in the STATUS bits that report parity errors and in
the result rules that those flags feed. The outcomes that differ are listed
in the Hollyhock-XMISR interface specification, section 6, and the function
is specified in the Hollyhock-XMISR block specification, section 9. Chip
software and the safety manager's checks that read STATUS or the result
outputs must follow those rules when the parity revision is placed. The
core cycles at which a flag sets, at which a STATUS read shows it and at
which the result follows are given in interface specification section 6.1.

9 Revision B and spare cells
============================

9.1 Ports
---------

Revision B has the ports, pins, pin order, outline, supply grid, clock tree
and timing budgets of the revision it is made on. It differs in one outcome
at the APB port, listed below. The rule is given in
the Hollyhock-XMISR interface specification, section 7, and the block
specification, section 12.

=====================================  =========================  ===========================
Port                                   Base and parity            Revision B
=====================================  =========================  ===========================
apb_pslverr, LOG read of a word whose  0                          1
interval is not yet counted
apb_prdata, the same read              the macro word, undefined  0
                                       if never written
every other port and access            unchanged                  unchanged
=====================================  =========================  ===========================

Revision B changes Metal1, Via1, Metal2, Via2 and Metal3 of the revision it
is made on and holds every other mask, so a mask set of base B or parity B
takes Cont, Via3, Metal4, Via4, Metal5 and the top masks of its revision
unchanged (section 9.3, run 30). Release 1.4's revision B changed Metal1 to
Metal5 and Via1 to Via4.

Software that reads the interval log in revision B must take PSLVERR on a
LOG read as "interval not yet counted" and not as a bus fault. The chip's
integration takes every view of a configuration from its own folder:
``build/views/base/``, ``parity/``, ``base_b/`` or ``parity_b/``. Against
its revision, a revision B's LEF has the same size, the same 367 pins with
their shapes and antenna figures, and the same obstructions on every layer
(3,418 Metal5 rectangles in base B, 3,380 in parity B, run 31). Only the
order of the pins differs, with the supply pins first, because the final
database is read from the spliced DEF.

9.2 Spare map
-------------

The base layers hold 142 islands of spare cells (block specification,
section 8.5). ``flow/eco_revb.tcl`` writes the map of the spares that a
change takes to ``reports/eco_revb_map.txt`` in the revision's build
folder. Revision B takes 66 spares near the log writer and run control,
listed by kind below for run 23. The islands away from them are whole, and
the parity ECO takes none.

=========  ======  =========================================================
Kind       Taken   Function
=========  ======  =========================================================
MUX2       26      ripple compare of the word's interval with each slice's
                   count, the held flop's load select, the answer select
XOR2       20      bit compare of the word with each count
NOR2       6       count reached, and the two pairs of slices
NAND2      1       any slice's count reached
AOI21      1       or of the error into the response error
INV        1       polarity of the response error
flop       1       ``read_uncounted``, the decision held to the answer
BUF        10      new loads of counter and word flops past the fanout limit
=========  ======  =========================================================

9.3 The next metal-only change
------------------------------

A later change is made the same way, as a scripted stage on the routed
database of the configuration that it changes:

1. Write the RTL change as a patch in ``eco/`` and the bench change as a
   second patch, and synthesize the patched copy as the reference.
2. List the change as functions of the spare kinds in a copy of
   ``eco_revb.tcl``, with the registers that it reads and writes by name.
   The script takes the nearest unused spares, so the map of the earlier
   change is respected, and fails when a kind runs out.
3. Give any new flop a clock leaf with a free fanout, reset and scan enable
   copies with a free fanout, and a splice into a shortest chain. Name the
   flop under ``except`` of the [frozen] table, since it adds a clock sink.
4. Route the new wires with every wire on a held mask held as special
   wiring (``eco_revb_route.tcl``), splice them into the patched DEF
   (``def_splice.py``) and write the final database from it
   (``eco_revb_final.tcl``), with the masks of ``METAL_LAYERS`` in
   ``revb.mk``. Let sign-off's frozen check hold the other masks, with
   base_layers, pins, pin order, outline and clock tree kept and no cell
   added.
5. Prove the final netlist equal to the patched RTL and run the patched
   bench on it, then the whole sign-off.

Revision B changes five masks, listed below with those that it holds, in
the order of the mask set (run 30). A later change made the same way can
expect to change the same five. It needs a Via1 on every cell pin that it
connects, and the spares' outputs are open in the base, so Metal1 and Via1
change with any spare taken. Its branches join the nets that it reads where
they come down to Metal3, which is up to 380 um from the spares in
revision B, and they need room on Metal2 and Metal3 near the spares.

=========================  ==========================================  ==========================
Configuration              Changed                                     Held
=========================  ==========================================  ==========================
base B, parity B (1.6)     Metal1, Via1, Metal2, Via2, Metal3          Cont, Via3, Metal4, Via4,
                                                                       Metal5, TopVia1, TopMetal1,
                                                                       TopVia2, TopMetal2
base B, parity B (1.4)     Metal1 to Metal5, Via1 to Via4              Cont, TopVia1, TopMetal1,
                                                                       TopVia2, TopMetal2
=========================  ==========================================  ==========================

A change whose cone does not fit the spares near it, or misses timing from
them, goes back to the spare plan and a new base layout. Cells are never
added in a metal-only change.


10 Deep-store derivative
========================

The deep-store derivative, ``hollyhock_xmisr_deep``, is a block of its own
with four store macros a slice and 32 batch slots (block specification,
section 13). Its RTL contains revision B's checked LOG reads, and its
parity revision is made by the base's kind of ECO on its routed layout. It
is signed off at the required 7.14 ns, not at the 6.45 ns grade of the
released block. Its top cell and every view carry its own name, so it can
stand in one library beside ``hollyhock_xmisr``.

10.1 Configurations and views
-----------------------------

The two configurations are built by the make targets below.

===============  ===============================  =======================  ===============================
Configuration    Layout                           Final layout in          Views in
===============  ===============================  =======================  ===============================
derivative       ``make deep-layout``             ``build/deep/``          ``build/views/deep/``
with parity      ``make deep-parity-layout``      ``build/deep_parity/``   ``build/views/deep_parity/``
===============  ===============================  =======================  ===============================

``make views`` builds their views with those of the released
configurations, in the files of section 2.1 named after
``hollyhock_xmisr_deep``, with the constraints at 7.14 ns. The two LEF
files are identical but for the Metal5 obstructions, so each LEF goes with
its own GDS.

10.2 Boundary, pins and power
-----------------------------

The die is 2308.84 x 1731.63 um (3.998 mm2), derived at 52% starting
utilization for the derivative's netlist (block specification, section
13.7), and the fuse bank keep-out is the same 260 x 260 um square at the
northeast corner. The pin sides, layers, pitches and pin order are the
base's (section 3). The west pins stand exactly where the base's do, from
``result_done`` at y = 31.08 um to ``scan_out[7]`` at 295.68 um. The south
pins follow the wider quarters of the edge, as listed below.

=====================================================  ==================  ==================
South pins                                             Derivative x (um)   Base x (um)
=====================================================  ==================  ==================
slice 0 link (``chan_data``, ``chan_xflag`` 31:0)      234.72 to 355.68    223.68 to 344.64
slice 1 link                                           806.88 to 927.84    774.72 to 895.68
``chan_valid``, ``chan_pattern_end``, ``chan_ready``   1152.48 to 1156.32  1109.76 to 1113.60
slice 2 link                                           1379.04 to 1500.00  1325.28 to 1446.24
slice 3 link                                           1951.20 to 2072.16  1876.32 to 1997.28
=====================================================  ==================  ==================

The supply pins are the base's TopMetal1 straps, 4 um wide at 151.2 um a
net, and the block's share of the static drop is again 1.5% a rail with
the chip's TopMetal2 feed every 200 um, 144 feed points a net over this
die. The spare map of the derivative is ``runs/spare_islands_deep.svg``
(178 islands, no spare taken), and its layout picture
``runs/layout_deep.png``.

10.3 Clocks and timing models
-----------------------------

The insertion delays below were measured by ``make views`` on the routed
derivative of run 27, as in section 5.1. The derivative's tree is 0.1 to
0.3 ns later than the base's, so the chip's tree is balanced for it on its
own.

======================  =========  ===============  ===============  ===============
Sinks                   Count      slow (ns)        typical (ns)     fast (ns)
======================  =========  ===============  ===============  ===============
core_clk registers      15,253     1.835 to 2.104   1.176 to 1.359   0.801 to 0.932
core_clk SRAM clocks    17         1.503 to 1.751   0.987 to 1.151   0.682 to 0.805
apb_pclk registers      200        0.938 to 1.049   0.592 to 0.664   0.402 to 0.444
======================  =========  ===============  ===============  ===============

The parity revision's registers arrive within 0.01 ns of these. The port
budgets are those of section 5.2 at 7.14 ns, with the link inputs keeping
3.54 ns in the block, ``chan_ready`` 3.24 ns and the results 4.64 ns. The
slow timing model of the derivative gives the pin timing below, at the
smallest input transition and load of each table.

=====================  ===========  =======================
Pin                    Arc          Derivative, slow
=====================  ===========  =======================
chan_valid             setup        0.266 ns
chan_pattern_end       setup        0.239 ns
chan_data, chan_xflag  setup        -1.285 to -0.838 ns
chan_ready             clock to Q   2.786 ns
result_pass, _fail,    clock to Q   2.782 to 2.827 ns
_done
apb_paddr              setup        3.257 to 3.671 ns
apb_psel               setup        2.719 ns
apb_pwrite             setup        2.937 ns
apb_penable            setup        1.045 ns
apb_pwdata             setup        -0.269 to 0.180 ns
apb_pready             clock to Q   1.663 ns
apb_prdata             clock to Q   1.474 to 1.703 ns
core_clk               min period   6.734 ns (6.763 ns with parity)
=====================  ===========  =======================

10.4 Differences from the base
------------------------------

The derivative differs from the released block in the points below, and
in no port, register or pin order.

- Four store macros a slice and 17 macros in all, with 32 batch slots, so
  ``chan_ready`` falls only when a slice's 32nd slot fills. Streams of
  short patterns that stall the base run without a stall (block
  specification, section 13.5).
- Revision B's LOG read rule in its base layers.
- A die 85 um wider and 64 um taller, the log macro in the south band at
  the east edge instead of under the keep-out, and south pins moved with
  the wider quarters.
- Signed off at 7.14 ns, with its own insertion delays and timing models.
- A parity revision of 394 added cells, whose write parity trees are
  balanced to hold the macro pins without delay cells.
