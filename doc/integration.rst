Kohala-TSG integration notes
============================

Kohala-TSG is handed to chip integration as the routed top ``kohala_tsg``
with its four placements of the routed partition ``tsg_source``, eight
512x64 SRAMs in all. These notes give what the block needs from the chip
and what comes with it. Ports and registers are defined in the interface
note (Kohala-TSG interface), and the floorplan, clocking and budgets in the
specification (Kohala-TSG specification).

The block's outline is 1,849.92 um by 2,555.28 um, 4,727,064 um²
(*layout*), and the partition's 898.72 um by 1,145.56 um. Both levels meet
their outline goals. The partitions stand in two columns around a
horizontal arm of top logic, and each faces all its signal pins to the
arm.

Release 2.1 is the current hand-off. It is a new base-layer set of both
levels with one change of function, the drain after a STOP in the last
cycle of playback (section "Release 2.1" below), and keeps release 2.0's
floorplans, pins, grids and fill. Figures marked ``release_2.1`` come from
its release run, ``make signoff`` in a fresh clone of 2999276, which gave
SIGNOFF PASS at both levels and was followed by ``--release`` runs that
passed at both levels (``runs/release_2.1.rst``). Figures marked
``release_2.0`` come from release 2.0's release run
(``runs/release_2.0.rst``).

Release 1.2 (commit 161fc59) added the software trigger TRIG_SOFT to
release 1.1's top as a functional ECO and handed off the ECO's top. From
release 1.3 the trigger is part of the RTL, and both levels are built from
it. Release 1.3 also lowers the power with clock gates and a narrower
pipeline cut in the partition, and keeps release 1.1's outlines and pins.
Release 1.4 lays both levels out again from release 1.3's netlists with
clusters of spare cells for a later metal-only fix (section "Spare cells"
below), and clocks the top's output registers later so that flat timing
keeps hold at the ``dac_*`` outputs. Release 1.5 is a metal-only fix of
release 1.4's top that counts one start trigger per reference cycle of
request (section "Release 1.5" below). Figures marked ``release_1.5`` come
from the fixed top's sign-off run recorded in ``runs/release_1.5.rst``.
Figures marked ``release_1.4`` come from the sign-off runs of release 1.4
recorded in ``runs/release_1.4.rst``, and figures marked ``release_1.3``
from those of release 1.3 in ``runs/release_1.3.rst``. Figures marked
``release_1.1`` come from that release's run, ``make signoff`` in a fresh
clone of commit d34fc55 (run record "Release 1.1"). Release 1.2's run,
``make signoff`` in a fresh clone of commit 1deaa2f (run record "Release
1.2"), gave the same figures for the ECO's top to the stated digits.
Figures marked *layout* depend on the top's floorplan. Release 1.0 is
commit 629fb20.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/LEVEL/``, and ``make signoff`` builds them as well.
Nothing there is committed. From routed databases the step takes about
25 s.

================================= ======================================= ==================================================
View                              File                                    Written by
================================= ======================================= ==================================================
layout                            ``LEVEL.gds``                           the finishing stage, with the cells, SRAMs and
                                                                          partitions merged in, and the fill (section
                                                                          "Release 2.0")
LEF abstract                      ``LEVEL.lef``                           the partition's abstract stage, and for the top
                                                                          ``flow/handoff_lef.tcl``
timing views                      ``LEVEL_{slow,typ,fast}.lib``           the partition's abstract stage, and for the top
                                                                          ``flow/handoff_corner.tcl``
netlist with scan and spares      ``LEVEL.v``                             the finishing stage
netlist with supply pins          ``LEVEL_power.v``                       the finishing stage
parasitics                        ``LEVEL_{slow,typ,fast}.spef``          ``flow/handoff_corner.tcl``
constraints                       ``LEVEL_{func,shift}_CORNER.sdc``       ``flow/handoff_sdc.tcl``
================================= ======================================= ==================================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). Each corner's views are written in a layout session that
has only that corner's libraries loaded, because with several corners in one
session a timing view takes the slow corner's clock-to-output at the fast
corner too, which hides hold misses. The timing views are timed from the
function mode's hand-off SDC without its ``set_driving_cell`` lines, since
the driving cell would otherwise be counted into every arc. They include the
5% derates of that SDC, as the partition's views do, so a chip flow that
derates these cells again counts the derate twice.

The PDK gives one set of extraction rules for the layout tool
(``IHP_rcx_patterns.rules``, a single model). Each corner's SPEF is
therefore the same extraction, and names its corner in the file name and in
a comment under its header.

The top's LEF closes Metal1 to TopMetal1 over the whole die, the layers of
its own signal routing. TopMetal2 shows only the supply straps, which are
the ``VDD`` and ``VSS`` pins, and the GDS holds fill between them (section
"Release 2.0").

Constraints
~~~~~~~~~~~

Our constraints take the port budgets against the mean clock arrival at the
registers through the sign-off helper, which the chip team does not have.
The hand-off SDC is plain SDC with every loop and variable written out, and
each port delay carries the arrival as a number. The numbers are the early
and late arrival of each clock over its registers, measured on the routed
trees with the SDC's own drivers, so there is one file for each mode and
corner. As with a reference pin, an input's ``-max`` and an output's
``-min`` delay take the late arrival, and the other two the early one. The
arrivals of both levels stand in the header of each file.

We compared every port's worst slack under the hand-off SDC with the
constraints as the sign-off helper reads them, at the slow and fast corners
in both modes (build at commit 74a1c96):

============ ========================= ==============================
Level        Inputs                    Outputs
============ ========================= ==============================
kohala_tsg   within 3 ps               8 to 212 ps tighter (slow),
                                       8 to 93 ps tighter (fast)
tsg_source   within 1 ps               42 ps tighter (slow),
                                       19 to 35 ps tighter (fast)
============ ========================= ==============================

A number can't carry the reconvergence credit that a reference pin shares
with the launch path, so the output budgets are tighter by that credit and
never looser.

Checks on the views
~~~~~~~~~~~~~~~~~~~

``make handoff-checks`` runs every check below and prints one line for
each. Each check has a ``-bad`` target that must fail on a changed view.

=========================== ========================================================= ====================================
Target                      What it holds                                             Bad input
=========================== ========================================================= ====================================
``check-lef-pins``          every pin of the top's LEF on the edge that the top's     ``dac_valid`` moved to the west edge
                            settings plan for it (``kohala_tsg_WEST_PINS`` and the    and ``VSS`` put on TopMetal1
                            rest), ``cap_in`` and ``cap_out`` on TopMetal1, the       (``tests/cases/misplace_lef_pins.py``)
                            others on Metal2 to Metal5, supply pins on TopMetal2
                            alone, and one pin for each port of the routed top
``check-liberty``           the top's slow timing view, placed in a wrapper, against  the late clock-to-output arc of
                            the routed top with its slow SPEF: the worst setup and    ``dac_valid`` 50 ps slower
                            hold slack at every input and the worst late and early    (``tests/cases/shift_liberty_arc.py``)
                            output slack at every output, under the function mode's
                            slow hand-off SDC, within 20 ps
``check-1024-views``        no cell name of the withdrawn 1024x64 macro in the        a LEF and a Liberty that name it,
                            netlists, LEF, timing views and GDS of both levels        and the partition's GDS with its
                                                                                      SRAM renamed to it
=========================== ========================================================= ====================================

The timing view's tables are linear between their index points, and the
view gives each driver the pin's lumped capacitance in place of the routed
net, so it can't match the layout exactly. At the SDC's drivers
(``sg13g2_buf_4``) and loads (20 fF) the two differed by at most 9.1 ps over
the 1,315 port checks (``release_1.1``), so we hold them to 20 ps. A view of the wrong corner
is far outside that: the typical view against the slow layout differed at
1,310 checks, by up to 1.86 ns, and a slow view written without parasitics
by up to 2.54 ns. Reset paths that end at a multiplexer input, which case
analysis cuts off in function mode, are bounded by ``set_max_delay`` and
have no arc in a timing view. The check counts them apart (3 on the top).

``check-lef-pins-partition`` holds the partition's LEF in the same way: every
signal pin on its south edge in Metal4 and the supply pins on TopMetal1
alone. The views have not yet been read into a chip-level flow.

Supplies
--------

The block has one supply, ``VDD`` at 1.2 V, and its ground ``VSS``. The
SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are tied to them inside each
partition.

================ ========== ==============================================================
Level            Pin layer  Grid
================ ========== ==============================================================
``kohala_tsg``   TopMetal2  horizontal TopMetal2 straps, 6 um wide every 60 um, across the
                            whole die, over TopMetal1 straps 2.2 um wide every 60 um and
                            Metal1 rails in the top's rows
``tsg_source``   TopMetal1  vertical TopMetal1 straps, 4 um wide every 90 um, over Metal1
                            rails and Metal5 straps that reach the SRAMs' Metal4 pins
================ ========== ==============================================================

The top's TopMetal2 straps cross every partition's TopMetal1 supply pins and
connect there. The chip grid must join the TopMetal2 straps, which reach the
die edge on both sides. TopMetal2 carries no signal, and TopMetal1 over the
block carries its straps and the capture bus, so the chip should route no
signal across the block.

Static IR drop is split as 2.0% inside a partition and 1.0% at the top, 3%
in all for the block. Each level was analysed with ideal supplies at its own
pins, with the power of the workload below at 1.20 V.

============== ===== ==================== ==================== ===========================
Level          Share VDD                  VSS                  Run
============== ===== ==================== ==================== ===========================
``tsg_source`` 2.0%  0.050% (0.60 mV)     0.064% (0.77 mV)     ``release_2.1``
``kohala_tsg`` 1.0%  0.161% (1.93 mV)     0.174% (2.08 mV)     ``release_2.1``, *layout*
============== ===== ==================== ==================== ===========================

Release 2.0 gave 0.068% in the partition and 0.162% at the top on
``VSS``. The two drops add, so a partition cell sees at most 0.21% on
``VDD`` and 0.24% on ``VSS`` below the top's pins (*layout*). The chip's
own drop up to those pins is outside this budget.

Clocks
------

========== ========== ================ ========================================================
Clock      Frequency  Period in shift  Serves
========== ========== ================ ========================================================
clk_main   115.2 MHz  40 ns            sources, combiner, trigger and output registers, the
                                       bridge's main half
clk_apb    50 MHz     40 ns            APB slave, top APB registers, the bridge's APB half
clk_cap    153.6 MHz  40 ns            the two capture bus stages
========== ========== ================ ========================================================

``clk_main`` is three times the analyzer's 38.4 MHz reference. The three
clocks are asynchronous to each other, and the block has no clock of its
own. The constraints carry a setup uncertainty of 0.26 ns and a hold
uncertainty of 0.05 ns on every clock.

The ``clk_main`` tree starts at the west pin, runs along the arm to the
centre, where all four partition clock pins stand, and branches there to
them and to the top's registers. Each partition's clock pin is driven so that the mean arrival at
its registers lies within 0.1 ns of the mean at the top's own registers.
The chip sees the block's mean arrival at its port registers as the clock
latency at each port:

========== ======== ======== ======== =====================================
Clock      Slow     Typical  Fast     Run
========== ======== ======== ======== =====================================
clk_main   1.761 ns 1.115 ns 0.751 ns ``release_2.1``, *layout*
clk_apb    0.739 ns 0.466 ns 0.309 ns ``release_2.1``, *layout*
clk_cap    0.793 ns 0.524 ns 0.369 ns ``release_2.1``, *layout*
========== ======== ======== ======== =====================================

Release 2.0 gave 1.832 ns, 0.787 ns and 0.756 ns at the slow corner.

The project's clock-tree check times both routed levels linked, with the
partition's parasitics on all four instances, and holds ``clk_main`` to
0.5 ns of skew and 2.5 ns of insertion delay at the slow corner, and
``clk_apb`` and ``clk_cap`` to 0.3 ns of skew. ``make clock-tree-check``
in the release run, with both levels' sign-off layouts and parasitics,
gave:

========== ====== =========== ================ ========
Clock      Corner Registers   Insertion (ns)   Skew
                              min, mean, max
========== ====== =========== ================ ========
clk_main   slow   12,202 and  1.666, 1.900,    0.378 ns
                  8 SRAMs     2.044
clk_main   fast               0.705, 0.835,    0.194 ns
                              0.899
clk_apb    slow   126         0.710, 0.739,    0.056 ns
                              0.766
clk_apb    fast               0.291, 0.308,    0.032 ns
                              0.323
clk_cap    slow   386         0.770, 0.791,    0.041 ns
                              0.811
clk_cap    fast               0.344, 0.369,    0.045 ns
                              0.388
========== ====== =========== ================ ========

Release 2.0's release run gave 0.406 ns of ``clk_main`` skew at the slow
corner and 0.192 ns at the fast one. The top's worst clock slew is
80.49 ps at the typical corner against sign-off's 150 ps, at an output
register of ``dac_data`` (``release_2.1``).

Software trigger
----------------

TRIG_SOFT at 0xC01C is a write-only ``clk_main`` register
behind the bridge. A write with bit n set starts source n as a pulse on
``trig_start[n]`` would in the cycle in which the bridge's main half
performs the write, and a read returns 0. With the bridge idle, the
trigger input register takes the write at the third ``clk_main`` edge after
the ``clk_apb`` edge that ends the write's setup cycle in simulation, and at
the third or fourth in hardware, where the request tag's synchronizer can
take one cycle more. ``dac_frame`` follows 11 edges later. A write that
names several sources starts them at one edge, which a tester without a
timing block can use to align sources exactly. The interface note gives the
cases in which a soft trigger meets a ``trig_start`` pulse, a busy source or
a reset.

Release 1.2 brought the software trigger as a functional ECO that changed
no port, pin, outline, placement or clock tree of release 1.1's top.
Releases 1.3, 1.4 and 2.0 write the hand-off views of the top from the
top's own final database (``build/kohala_tsg/final``), and release 1.5
wrote them from the metal fix's.

Start requests
~~~~~~~~~~~~~~

From release 1.5 a start request counts once for each 38.4 MHz reference
cycle that it lasts. The analyzer's timing block may rely on this rule:

* A request to source n is ``trig_start[n]``, ORed with a TRIG_SOFT write
  to bit n, as the trigger input register samples it. A trigger is the
  cycle in which that register's request rises, and every third
  ``clk_main`` cycle after it while the request stays 1.
* A request held for one reference cycle (three ``clk_main`` cycles) is
  one trigger, and starts a READY source with ``dac_frame`` 11 edges after
  the edge that samples its rise. TRIG_IGNORED stays unchanged.
* A request of k reference cycles is k triggers. Requests in adjacent
  reference cycles are therefore two triggers, and the second, which finds
  the source PLAYING, counts once in TRIG_IGNORED, as a missed start
  should.
* A request needs one low ``clk_main`` cycle to end. A request that rises
  in ARMING and is held into READY counts once for each reference cycle
  before READY and starts the source up to two cycles after READY.

Releases 1.4 and earlier count every ``clk_main`` cycle of a request, so a
three-cycle request adds two counts to TRIG_IGNORED there. Software tells
the two apart by ID bits 7:0 (section "Release 2.1").

Release 2.1
-----------

Release 2.1 is base-layer set 2 of both levels. It changes the function in
one case: a STOP whose request reaches a source in the PLAYING cycle
without chips left ends the packet with the usual six drain cycles
(interface note, section "Source registers"). Every other port behaves as
in release 2.0. The pins, outlines, power grids, capture bus tracks, spare
grids and fill are release 2.0's, laid out again from the new netlists,
and no spare of either level is in use. The floorplan check finds no cell
that drives nothing, unused spares aside, in the placed and the final
databases of both levels.

ID
~~

ID reads 0x4B540204, and the interface note, section "Top registers",
gives its fields. Software tells the trigger rule of release 1.5 and later
(section "Start requests") by bits 7:0 of at least 2. It should not
compare the whole word, since bits 15:8 count base-layer sets and change
with the next one.

Release 2.0
-----------

Release 2.0 is a new base-layer set of both levels. Every port behaves as
in release 1.5, the phase registers now take the main reset (section
"Resets") and the ID reads 0x4B540103. The pins, outlines, power grids,
capture bus tracks and spare grids are release 1.4's, and no spare of
either level is in use. The top's eight phase registers stand beside
``trig_q`` at the arm's west end, on ``clk_main`` leaves of their own. The
floorplan check finds no cell that drives nothing, unused spares aside, in
the placed databases of both levels and in the top's final one.

Fill in the GDS
~~~~~~~~~~~~~~~

The GDS of both levels carries fill, in the level's own top cell on the
kit's filler datatype of each layer (``1/22`` for Activ, ``8/22`` to
``67/22`` for Metal1 to Metal5, ``134/22`` for TopMetal2). The databases,
LEF abstracts, netlists, timing views and SPEF carry none. Every filler
keeps the spacing below from the drawn shapes of its layer in the cells,
the SRAMs and the partitions, and stays inside the level's outline by the
inset below:

=========== ========================= ===================== ====== =========== ===========
Layer       Fillers (um)              Spacing to drawn (um) Inset  Partition   Top
                                                            (um)   (um²)       (um²)
=========== ========================= ===================== ====== =========== ===========
Activ       3.4 x 3.4 at 1.6, then    0.42 Activ, 1.1       1.39   18,097      50,487
            2 x 2 at 1.2              GatPoly and Cont,
                                      1 NWell
Metal1      3.5 x 3.5 at 1.5, then    0.6                   0.82   102,229     161,892
            bars
Metal2      5 x 5 at 0.6, then bars   0.42                  0.42   181,531     253,265
Metal3      5 x 5 at 0.6, then bars   0.42                  0.42   170,643     164,412
Metal4      4 x 4 at 2, then bars     0.6                   0.6    194,217     154,251
Metal5      4 x 4 at 2, then bars     0.6                   0.6    329,607     111,385
TopMetal2   5 x 10 at 3.05            3.0                   3.0    none        961,800
=========== ========================= ===================== ====== =========== ===========

Bars are 1 or 2 um wide and 1 to 5 um long along the layer's routing
direction, 0.6 um apart. The areas are from the fill logs of each level's
final GDS of release 2.1.

* Activ fill stands only where no cell or macro stands: in the margins,
  the channels and gaps between rows and macros, and the macro halos.
* The partition fills Activ and Metal1 to Metal5 inside its outline. Its
  metal fill stays at least 0.42 um inside the outline, so a top wire that
  is legal at the outline keeps the fill spacing.
* The top fills Activ and Metal1 to Metal5 outside the partitions, in the
  arm, the column gap and the margins, and keeps the filler space to the
  partitions' own fill, which its GDS merges in first. It fills TopMetal2
  between its supply straps over the whole die, the partitions included,
  since they draw no TopMetal2.
* TopMetal1 carries no fill at either level. Over the partitions it holds
  the capture bus and the partitions' straps, and the die reaches 28.61%
  TopMetal1 without fill against the kit's 25%.

The kit's density rules over the whole die, before and after fill:

=========== ============= ============ ============
Layer       Kit's range   No fill      Filled
=========== ============= ============ ============
Activ       35% to 55%    33.15%       35.75%
GatPoly     15% or more   21.05%       21.05%
Metal1      35% to 60%    29.27%       41.34%
Metal2      35% to 60%    16.42%       37.14%
Metal3      35% to 60%    20.79%       38.71%
Metal4      35% to 60%    17.75%       37.45%
Metal5      35% to 60%    9.19%        39.44%
TopMetal1   25% to 70%    28.61%       28.61%
TopMetal2   25% to 70%    20.03%       40.37%
=========== ============= ============ ============

The filled die misses no rule of the kit's density deck, windows included
(``make density-kohala_tsg``). Without fill at either level it missed
Activ, Metal1 to Metal5 and TopMetal2, and 20 to 24 windows on each of
Metal2 to Metal5 (``make density-die-unfilled``). Both runs are on
release 2.1's GDS.

Chip-level fill
~~~~~~~~~~~~~~~

* The block meets the kit's density rules with its own fill, so chip fill
  on every layer must stay outside the top's outline.
* The top's fill keeps at least 0.42 um inside the outline on every metal,
  1.39 um on Activ and 3.0 um on TopMetal2, so chip fill or wires that are
  legal at the outline keep the kit's fill spacing to it.
* The LEF abstract closes Metal1 to TopMetal1 over the whole die but shows
  TopMetal2 open between the supply straps, where the GDS holds fill. A
  chip flow that places fill or routes from the LEF must therefore take
  the whole outline as a keep-out on TopMetal2 as well.
* TopMetal1 over the partitions carries the capture bus and no fill. The
  bus's timing, and the fill estimate in section "Ports and budgets",
  assume that none is added there.

Release 1.5
-----------

Release 1.5 (commit d788377, tag v1.5) was a metal-only fix of release
1.4's top in 37 of its spare cells at the arm's west end, with ID
0x4B540002. It changed no cell, pin, port, outline or clock tree cell of
release 1.4's top, and the partitions and their views were release 1.4's.
Compared with a record by layer of release 1.4's signed-off GDS, the fixed
top's GDS changed these masks alone (``release_1.5``):

======== ============ ============ ============
Mask     GDS layer    Shapes 1.4   Shapes 1.5
======== ============ ============ ============
Metal1   8/0          8,519,656    8,519,692
Via1     19/0         3,168,137    3,168,173
Metal2   10/0         4,322,891    4,323,075
Via2     29/0         1,652,716    1,652,816
Metal3   30/0         1,896,349    1,896,753
Via3     49/0         800,155      800,248
Metal4   50/0         305,020      305,341
Via4     66/0         294,400      294,496
Metal5   67/0         99,617       99,777
======== ============ ============ ============

TopVia1, TopMetal1, TopVia2 and TopMetal2 were unchanged. The fix's
stage, its list of taken spares and its make rules stay at that commit,
which still builds and signs off release 1.4's two levels and the fix.

Resets
------

``rst_main_n``, ``rst_apb_n`` and ``rst_cap_n`` are active low and assert
asynchronously. Each must be held low for at least 80 ns and is released inside
the block through a two-stage synchronizer of its own clock. While one
domain's reset is asserted, the other domain's clock must run, because each
half of the APB bridge sees the other domain's reset only through a
synchronizer. A domain's own clock may stop in its reset, and ``clk_apb``
may stop while no transfer is open.

From release 2.0 the trigger's phase registers take the main reset like
the trigger input register, so the trigger logic is known from
``rst_main_n`` alone, before any ``clk_main`` edge. Release 1.5's phase
registers had no reset and cleared only at the first ``clk_main`` edge of
a main reset.

The resets can be asserted and released in any order. The testbench
releases the main reset 0 to 50 ns after the APB reset, and resets each
domain alone during traffic. What a reset of one domain does is stated in
the interface note, section "Clocks and resets". For the chip the points
that matter are:

* After ``rst_main_n`` the chip memories hold nothing defined. Software
  must load each source's packet again before it arms the source.
* Bridged APB accesses end with PSLVERR until BRIDGE_STATUS[0] reads 0, at
  most 4 ``clk_apb`` cycles after ``rst_main_n`` rises.
* ``apb_pready`` is 0 while ``rst_apb_n`` is asserted, and playback goes on.
* ``cap_out`` is 0 from ``rst_cap_n`` until two ``clk_cap`` cycles after its
  release.

A start-up sequence is therefore: run the clocks, assert all three resets,
release them, wait for BRIDGE_STATUS[0] to read 0, load the chip memories
and configuration, arm the sources, set OUT_EN and drive the triggers.

Ports and budgets
-----------------

Port budgets are counted from the mean clock arrival at the port registers,
which sit next to their pins. An input may arrive up to its budget after
that edge, and an output leaves the chip its budget before the next edge.
Every budget has a minimum of 0 ns. The pin layers below are those of the
final DEF of ``release_1.1`` (*layout*).

=============== ======== ============== ========== ================================
Ports           Edge     Layer          Clock      Budget in ``func``
=============== ======== ============== ========== ================================
trig_start      west     Metal3, Metal5 clk_main   input 3.5 ns
apb\_*          west     Metal3, Metal5 clk_apb    input and output 10 ns
clk\_*, rst\_*  west     Metal3, Metal5            resets bounded to 8.68 ns
scan\_*         west     Metal3, Metal5 each chain a quarter of the chain's period
dac\_*          east     Metal3, Metal5 clk_main   output 3.9 ns
cap_in          south    TopMetal1      clk_cap    input 3.3 ns
cap_out         north    TopMetal1      clk_cap    output 3.3 ns
=============== ======== ============== ========== ================================

The west and east pins lie within the arm. ``cap_in`` and ``cap_out`` have
96 pins over each partition on their edge, spread over the TopMetal1 tracks
that its straps and the top's own straps leave free (*layout*). The scan
ports take 2.17 ns on the ``clk_main`` chains, 5.0 ns on the ``clk_apb``
chain and 1.63 ns on the ``clk_cap`` chain in ``func``, and 10 ns in
``shift``. In ``shift`` the other ports keep their functional budgets in
nanoseconds.

Sign-off drives every input with ``sg13g2_buf_4`` and loads every output
with 20 fF, at a fan-out limit of 8. Crossings between ``clk_apb`` and
``clk_main`` are bounded to 8.68 ns with no hold check, as the bridge holds
its data while a toggle tag is in flight. ``clk_cap`` shares no path with the
other clocks. The partition's own port budgets are in the specification,
section "Budgets".

============================== ============== ============== ============== ==============
Worst slack                    ``tsg_source`` ``kohala_tsg`` ``tsg_source`` ``kohala_tsg``
                               2.1            2.1            2.0            2.0
============================== ============== ============== ============== ==============
setup, slow corner             +1.192 ns      +1.389 ns      +1.270 ns      +0.990 ns
hold, fast corner              +0.108 ns      +0.078 ns      +0.108 ns      +0.068 ns
flat setup, slow corner                       +1.085 ns                     +0.946 ns
flat hold, fast corner                        +0.067 ns                     +0.055 ns
============================== ============== ============== ============== ==============

The figures of release 2.1 are ``release_2.1``, and release 2.0's are
``release_2.0``. The partition's worst setup in release 2.1 is from an
SRAM's read data to its capture register. The top's worst setup is in the
noise generator, from ``u_noise.level_q[3]`` to a generator's noise
register, and its worst hold from the final sum into
``dac_data[118]``'s output register, in both modes. The flat figures time
both levels with their sign-off layouts and parasitics (``make
flat-timing`` in the release run).

The top is timed by the partition's timing views in sign-off. The flat run
links both final netlists with the partition's parasitics on all four
instances and covers the paths that cross the partition's pins. Its worst
hold is at the ``dac_*`` output registers, in both modes.

The two runs count the ``dac_*`` output budgets from different clock
references. Both take the register whose ``clk_main`` arrival is nearest
the mean arrival of the clock's port registers. In the top's sign-off the
partitions are timing views, so the mean is over the top's own registers,
0.751 ns at the fast corner in ``release_2.1``. In the flat run it is over
every ``clk_main`` register of both levels, of which the partitions hold
about 12,000 of 12,202, and it lies near the partitions' registers, 0.835
ns at the fast corner with both levels' sign-off parasitics. Three buffers
stand ahead of the output registers on each of their leaf nets, so they
are clocked at up to 0.868 ns at the fast corner, just after the flat mean.
The top's own sign-off reads its worst output hold, 0.161 ns, at
``apb_prdata[14]``, so every ``dac_*`` output has more against the top's
reference, and flat timing reads 0.067 ns at ``dac_data`` against the flat
one. The top's port skew is 0.284 ns at the slow corner against the 0.5 ns
limit, the output registers being the latest port registers
(``release_2.1``).

A chip-level flow that uses the hand-off SDC or timing views sees the top's
reference, because the hand-off SDC writes each corner's clock arrival as
numbers and the output budgets from them. A flow that times the block
flat, or with its own clock latency, should take the ``dac_*`` outputs'
timing from the flat figures above, counted from the mean of all
``clk_main`` registers of both levels.

Timing with the fill
~~~~~~~~~~~~~~~~~~~~

The signed figures above come from databases without fill. ``make
fill-timing`` extracts each level again with the fill shapes of its GDS as
a grounded net, adds the difference per net to sign-off's parasitics (scaled
1.12 at slow and 0.88 at fast, as sign-off scales them), and times each
level and the flat design at the slow and fast corners in both modes. Its
run in the release run added 19,784 fF to 23,026 of the partition's 23,590
nets (9.65% of their wire capacitance) and 16,175 fF to 13,551 of the
top's 13,723 nets (6.01%), at nominal. The largest additions, up to about
110 fF on a net, are on capture bus wires of the top (``cap_out[165]``
among them). The fill is counted as grounded, which overstates the
capacitance of floating fill. Fill of one level beside or over wires of the
other (the top's fill at the partitions' outlines, its TopMetal2 fill over
the partitions' wires) is not counted. These figures are an estimate:

================ =============== ========= ========= =========
Scope            Check, corner   Signed    With fill Change
================ =============== ========= ========= =========
``tsg_source``   setup, slow     +1.191 ns +1.173 ns -0.018 ns
``tsg_source``   hold, fast      +0.109 ns +0.108 ns -0.001 ns
``kohala_tsg``   setup, slow     +1.358 ns +1.199 ns -0.159 ns
``kohala_tsg``   hold, fast      +0.078 ns +0.088 ns +0.010 ns
flat             setup, slow     +1.085 ns +1.026 ns -0.059 ns
flat             hold, fast      +0.067 ns +0.076 ns +0.009 ns
flat             ``dac_*`` hold, +0.067 ns +0.078 ns +0.011 ns
                 fast
================ =============== ========= ========= =========

The rows are the ``func`` mode, and every bar is met in ``shift`` too,
where the flat setup loses 0.229 ns. The fill slows the data paths more
than the clock trees, so it lowers setup slack, raises hold slack at the
top and flat, and leaves the partition's hold within 0.001 ns. The
"signed" column is the estimate's own timing with sign-off's parasitics;
it reads up to 166 ps under sign-off's figure for the partition's
port-limited shift setup and 31 ps under for the top's setup, and no bar
is near those (``release_2.1``).

Scan and test controls
----------------------

Every register is a scan flop, and every clock gate takes ``scan_en`` as
its test enable. ``scan_mode`` is held at 1 in test and selects the raw
reset pins in place of the synchronized resets. ``scan_en`` is 1 while
shifting. In functional mode both are 0.

======= ============ ============ ================================================
Chains  Clock        Flops        Where
======= ============ ============ ================================================
0-15    clk_main     683 or 684   partitions, source n on chains 4n to 4n+3
16, 17  clk_main     628 and 630  top; 623 and 635 in release 1.5, 623 and 627
                                  before it
18      clk_apb      126          top
19      clk_cap      386          top, mostly the capture bus registers
======= ============ ============ ================================================

In ``shift`` every clock runs at 25 MHz and the reset pins are held high.
Chain n then passes ``scan_in[n]`` to ``scan_out[n]`` after as many clock
edges as it has flops. The chain lengths of release 2.1 are those of the
stitching logs of both levels. The eight phase
registers are stitched with the top's other ``clk_main`` flops into chains
16 and 17, and the unused spare flops stand outside every chain.
The project's scan check shifts a pattern through every chain of both
routed levels. It passed in ``release_1.5`` on the fixed top, and ``make
signoff`` runs it on release 2.1's chains. The SRAMs' BIST ports are tied
off in their wrappers, so the memories are tested through the APB port.

Capture bus
-----------

The analyzer's capture bus passes through the block on ``clk_cap``.
``cap_in[191:0]`` enters on the south edge and ``cap_out[191:0]`` leaves on
the north edge, both on TopMetal1. Each bit has two register stages. The
first is placed along the arm's south edge, straight above its ``cap_in``
pin, and the second along the arm's north edge, straight below its
``cap_out`` pin. ``cap_out`` therefore equals ``cap_in`` two ``clk_cap``
cycles late. The wires cross the partitions vertically on TopMetal1, and
no other layer may pass the partitions there. Each ``cap_in`` pin has an
``sg13g2_buf_4`` in the south margin under it, and each ``cap_out`` wire is
driven by an ``sg13g2_buf_8`` beside its second register. ``rst_cap_n`` clears both
stages, and from the eighth cycle after its release ``cap_out`` follows
``cap_in`` again.

Power
-----

The figure is sign-off's, at the typical corner (1.20 V, 25 C) with
extracted parasitics, over the stream window of the testbench's
sustained-workload run (``+test=workload``, noise level 9, the four
sources triggered at cycles 4, 150, 300 and 450): from 18,974 ns to
46,907 ns, 3,218 ``clk_main`` cycles in which the sources play for most of
the time. From release 1.3 this window is the basis of the power figure
and its targets. The whole run, 47.8 us with about 19 us of set-up before
the first output, is given beside it. Every partition is counted with the
activity of ``u_src0``, and the SRAMs' share rests on the kit's typical
Liberty.

=========================================== =============== =============== ==============================
Part                                        Window          Whole run       Run
=========================================== =============== =============== ==============================
one ``tsg_source``                          23.44 mW        19.75 mW        ``release_1.3``
four partitions                             93.75 mW        79.00 mW        ``release_1.3``
top logic                                   28.38 mW        23.07 mW        ``release_1.3``, *layout*
block                                       122.13 mW       102.08 mW       ``release_1.3``, *layout*
=========================================== =============== =============== ==============================

Release 2.1's sign-off gives 23.37 mW for one partition and 122.41 mW
for the block over the window (``release_2.1``), where release 2.0 gave
23.06 mW and 121.39 mW. Release 1.2 drew 28.56 mW a partition and 143.07
mW for the block over the same window (23.61 mW and 117.89 mW over the
whole run). The activity comes from a simulation without cell delays, so
glitch power is left out.

Spare cells
-----------

Both levels carry clusters of spare cells for a fix in the metal and via
layers alone: 40 clusters in each partition and 26 in the top's arm, each
with two scan flops, 11 gates and the 4 tie cells that hold every input
low. They stand on a grid of at most 150 um over every row where logic
stands, so that no such site is more than 160 um from the farthest cell of
a cluster. The specification's Spare cells section gives the cluster, the
pitch and the rule for a spare in use. The hand-off netlists, DEF and GDS
carry the spares, named ``spare_<cluster>_<cell>_<n>``. The outputs of the
unused ones are unconnected, and the unused spare flops are held in reset
with their clock pins tied low, outside every scan chain. Release 1.5's
metal fix took 37 of the top's. Releases 2.0 and 2.1 place the clusters
again, and no spare of either level is in use. A fix that takes a spare keeps its
name, so a chip flow that compares a later release's base layers matches it
by name, cell and place.

.. include:: spare_clusters.rst

Chip memory
-----------

The memory change from one 1024x64 macro to two 512x64 banks per source,
its read path, its area and the latency measured on each source are
described in the memory-change note (Kohala-TSG memory change). No netlist
of either level contains a 1024x64 instance, and no hand-off netlist, LEF,
timing view or GDS of either level names the macro (``check-1024-views``).

Open items
----------

* Only the GDS of both levels carries fill. The parasitics of the hand-off
  views and of sign-off are extracted without it, so the timing with fill
  is the estimate in section "Ports and budgets".
* The top's whole sign-off runs the kit's main DRC rules and density. The
  extra rules ran once apart on each level's filled GDS
  (``make drc-extra-LEVEL``) with no marker (``runs/release_2.1.rst``).
  The SRAMs are black boxes in DRC and LVS, as the kit delivers them.
* The IR drop of each level assumes ideal supplies at its pins, and the
  top's run takes the partitions' power from their own run.
* No mode times a scan capture cycle (``scan_mode`` at 1, ``scan_en`` at 0),
  the scan check covers shift alone, and no test patterns are delivered.
* Flat hold at the ``dac_*`` output registers is 0.067 ns at the fast
  corner in release 2.1, 0.017 ns over the 0.05 ns asked, where release
  2.0 had 0.055 ns. This figure moves with the mean of some 12,000
  registers. The fill adds about 0.01 ns to it in the estimate.
* One of 30 mutants survives in the partition and one of its 20 control
  mutants, and two of 30 and one of 20 at the top (``release_2.1``). The
  testbench notes, section "Mutants that no port shows", give the reason
  for the partition's. The partition's control survivor is a gate enable's
  reset term held at 1, which leaves the gate open. The top's three were
  not studied further.
* No chip-level flow has read the hand-off views yet.
