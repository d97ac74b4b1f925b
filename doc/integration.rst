Kohala-TSG integration notes
============================

Kohala-TSG is handed to chip integration as the routed top ``kohala_tsg``
with its four placements of the routed partition ``tsg_source``, eight
512x64 SRAMs in all. These notes give what the block needs from the chip
and what comes with it. Ports and registers are defined in the interface
note (Kohala-TSG interface), and the floorplan, clocking and budgets in the
specification (Kohala-TSG specification).

The block's outline is 1,849.92 um by 2,555.28 um, 4,727,064 um²
(*layout*), and the partition's 898.72 um by 1,145.56 um. Both levels pass
sign-off with their outline goals. The partitions stand in two columns
around a horizontal arm of top logic, and each faces all its signal pins to
the arm.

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
request and raises the ID's metal revision (section "Metal fix of release
1.5" below), and it is the top handed off from release 1.5 on. Figures
marked ``release_1.5`` come from the fixed top's sign-off run recorded in
``runs/release_1.5.rst``. Figures marked ``release_1.4`` come
from the sign-off runs of release 1.4 recorded in ``runs/release_1.4.rst``,
and figures marked ``release_1.3`` from those of release 1.3 in
``runs/release_1.3.rst``. Figures marked ``release_1.1`` come
from that
release's run, ``make signoff`` in a fresh clone of commit d34fc55 (run
record "Release 1.1"). Release 1.2's run, ``make signoff`` in a fresh clone
of commit 1deaa2f (run record "Release 1.2"), gave the same figures for the
ECO's top to the stated digits. Figures marked *layout* depend on the top's
floorplan. Release 1.0 is commit 629fb20.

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
                                                                          partitions merged in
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
the ``VDD`` and ``VSS`` pins.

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

============== ===== ==================== ==================== =========================
Level          Share VDD                  VSS                  Run
============== ===== ==================== ==================== =========================
``tsg_source`` 2.0%  0.054% (0.64 mV)     0.058% (0.70 mV)     ``release_1.4``
``kohala_tsg`` 1.0%  0.127% (1.52 mV)     0.159% (1.91 mV)     ``release_1.5``, *layout*; the same in ``release_1.4``
============== ===== ==================== ==================== =========================

The two drops add, so a partition cell sees at most 0.18% on ``VDD`` and
0.22% on ``VSS`` below the top's pins (*layout*). The chip's own drop up to
those pins is outside this budget.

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
clk_main   1.855 ns 1.181 ns 0.803 ns ``release_1.5``, *layout*
clk_apb    0.746 ns 0.470 ns 0.312 ns ``release_1.5``, *layout*
clk_cap    0.783 ns 0.515 ns 0.361 ns ``release_1.5``, *layout*
========== ======== ======== ======== =====================================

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
Releases 1.3 and 1.4 write the hand-off views of the top from the top's
own final database (``build/kohala_tsg/final``), and release 1.5 from the
metal fix's (``build/kohala_tsg-eco2/final``).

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
the two apart by the ID's low byte.

Metal fix of release 1.5
------------------------

The ID register reads 0x4B540002 from release 1.5 on. Its bits 7:0 are the
metal revision of the base layers: 1 for the layers as made (releases 1.4
and earlier, 0x4B540001) and 2 for release 1.5.

The fix is made in 37 of the top's spare cells at the arm's west end and
changes no cell, pin, port, outline or clock tree cell of release 1.4's
top; the eight taken spare flops join the ``clk_main`` tree as new sinks.
The partitions are release 1.4's, with their views. Compared with a record
by layer of release 1.4's signed-off GDS (``eco/release_1.4_layers.csv``),
the fixed top's GDS changes these masks alone, and every other layer of
both levels is equal (``make eco2-masks``, ``release_1.5``).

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

TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, so the capture
bus and the supply grid are release 1.4's. The taken spares keep their
names. ``build/kohala_tsg-eco2/final/taken_spares.txt`` lists each with
its function, and the specification's section "Metal fix of release 1.5"
gives the mapping.

================================== ================================================
Function                           Taken spares (clusters)
================================== ================================================
phase registers, two per source    ``sdfrbpq_1`` of c14, c15, c01, c02, c17, c16,
                                   c04, c03
trigger and phase logic            per source a NOR2, two NAND2 and two inverters
                                   in the same clusters
south scan enable leaf             two NOR2 as inverters, c04 and c01
phase registers' reset pins held   a NOR2 on its ties, c17, and the tie-high net
                                   ``net4493``
ID bits 1:0                        three NOR2 (c14, c13, c00), two NAND2 (c13,
                                   c00) and an inverter (c13)
================================== ================================================

No cluster gave more than one cell of a kind, and only kinds that every
cluster holds twice were taken, so every cluster still holds one of each
kind and the distance of 139.08 um from any logic site of the top to its
nearest cluster holds for every kind (``top-final-check``). A later metal
fix can take the remaining spares by the same rules.

Resets
------

``rst_main_n``, ``rst_apb_n`` and ``rst_cap_n`` are active low and assert
asynchronously. Each must be held low for at least 80 ns and is released inside
the block through a two-stage synchronizer of its own clock. The clocks
should run while a reset is asserted, because each half of the APB bridge
sees the other domain's reset only through a synchronizer.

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

========================== ============== ============== ============== ===================================
Worst slack                ``tsg_source`` ``kohala_tsg`` ``kohala_tsg`` Run
                                          1.5            1.4
========================== ============== ============== ============== ===================================
setup, slow corner         +1.192 ns      +1.126 ns      +1.126 ns      ``release_1.5``, ``release_1.4``
hold, fast corner          +0.107 ns      +0.077 ns      +0.082 ns      ``release_1.5``, ``release_1.4``
flat setup, slow corner                   +1.077 ns      +1.077 ns      ``release_1.5``, ``release_1.4``
flat hold, fast corner                    +0.071 ns      +0.071 ns      ``release_1.5``, ``release_1.4``
========================== ============== ============== ============== ===================================

The partition's figures are release 1.4's, which release 1.5 keeps. The
metal fix leaves the top's worst setup where it was and takes 0.005 ns of
its worst hold, and flat timing is unchanged.

The top is timed by the partition's timing views in sign-off. The flat run
links both final netlists with the partition's parasitics on all four
instances and covers the paths that cross the partition's pins. Its worst
hold is at the ``dac_*`` outputs, in both modes.

The two runs count the ``dac_*`` output budgets from different clock
references. Both take the register whose ``clk_main`` arrival is nearest
the mean arrival of the clock's port registers. In the top's sign-off the
partitions are timing views, so the mean is over the top's own registers,
0.802 ns at the fast corner. In the flat run it is over every ``clk_main``
register of both levels, of which the partitions hold about 12,000 of
12,194, and it lies near the partitions' registers, about 0.90 ns at the
fast corner. Release 1.3 clocked the output registers at about 0.81 ns,
before that mean, and left the outputs 0.001 ns of flat hold. From release
1.4 three buffers stand ahead of the output registers on each of their 26
leaf nets, so they are clocked at about 0.93 ns at the fast corner, just
after the flat mean. The top's own sign-off reads its worst output hold,
0.158 ns, at ``apb_prdata``, so every ``dac_*`` output has more against the
top's reference, and flat timing reads 0.071 ns at ``dac_data`` against the
flat one. A timing run of the routed top alone with sign-off's slow
parasitics leaves the ``dac_*`` outputs 2.907 ns of setup within their
3.9 ns budget, and the top's port skew is
0.304 ns at the slow corner against the 0.5 ns limit, the output registers
being the latest port registers.

A chip-level flow that uses the hand-off SDC or timing views sees the top's
reference, because the hand-off SDC writes each corner's clock arrival as
numbers and the output budgets from them. A flow that times the block
flat, or with its own clock latency, should take the ``dac_*`` outputs'
timing from the flat figures above, counted from the mean of all
``clk_main`` registers of both levels.

Scan and test controls
----------------------

Every register is a scan flop, and every clock gate takes ``scan_en`` as
its test enable. ``scan_mode`` is held at 1 in test and selects the raw
reset pins in place of the synchronized resets. ``scan_en`` is 1 while
shifting. In functional mode both are 0.

======= ============ ============ =========================================
Chains  Clock        Flops        Where
======= ============ ============ =========================================
0-15    clk_main     683 or 684   partitions, source n on chains 4n to 4n+3
16, 17  clk_main     623 and 635  top, 627 in chain 17 before release 1.5
18      clk_apb      126          top
19      clk_cap      386          top, mostly the capture bus registers
======= ============ ============ =========================================

In ``shift`` every clock runs at 25 MHz and the reset pins are held high.
Chain n then passes ``scan_in[n]`` to ``scan_out[n]`` after as many clock
edges as it has flops. The project's scan check shifts a pattern through
every chain of both routed levels, and passed in ``release_1.5`` on the
fixed top. Release 1.5's eight phase registers follow ``trig_q[0]`` in
chain 17, and the unused spare flops stand outside every chain. The SRAMs' BIST ports are tied off in their wrappers, so the
memories are tested through the APB port.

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

Release 1.2 drew 28.56 mW a partition and 143.07 mW for the block over the
same window (23.61 mW and 117.89 mW over the whole run). The activity comes
from a simulation without cell delays, so glitch power is left out.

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
metal fix takes 37 of the top's (section "Metal fix of release 1.5"). A fix that takes a spare keeps its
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

* Neither level carries fill, and sign-off's DRC does not check metal
  density. The kit's density rules need fill at the chip level. It must
  keep off the TopMetal1 tracks of the capture bus over the partitions,
  which the block's LEF shows open, and the top's TopMetal2 straps.
* The top's whole sign-off runs the kit's main DRC rules. The extra rules
  passed once apart, on the same layout. The SRAMs are black boxes in DRC
  and LVS, as the kit delivers them.
* The IR drop of each level assumes ideal supplies at its pins, and the
  top's run takes the partitions' power from their own run.
* No mode times a scan capture cycle (``scan_mode`` at 1, ``scan_en`` at 0),
  the scan check covers shift alone, and no test patterns are delivered.
* Flat timing holds hold by 0.071 ns at the ``dac_*`` outputs at the fast
  corner (``release_1.4``), 0.021 ns over the 0.05 ns asked of release
  1.4, and this figure moves with the mean of some 12,000 registers.
* Two of 30 mutants survive at the top and one of 30 in the partition
  (release 1.3, and the same in release 1.4). The testbench notes, section "Mutants that no port
  shows", give the reason for the earlier ones; the partition's new
  control survivor is a gate enable's reset term held at 1, which leaves
  the gate open.
* No chip-level flow has read the hand-off views yet.
