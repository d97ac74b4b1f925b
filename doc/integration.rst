Kohala-TSG integration notes
============================

Kohala-TSG is handed to chip integration as the routed top ``kohala_tsg``
with its four placements of the routed partition ``tsg_source``. These notes
list what the block needs from the chip and what comes with it. Ports and
registers are in the interface note, and the floorplan, clocks and budgets in
the specification.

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
netlist with scan                 ``LEVEL.v``                             the finishing stage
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
(``sg13g2_buf_4``) and loads (20 fF) the two differed by at most 9 ps over
the 1,315 port checks (build at commit 74a1c96), so we hold them to 20 ps. A view of the wrong corner
is far outside that: the typical view against the slow layout differed at
1,310 checks, by up to 1.86 ns, and a slow view written without parasitics
by up to 2.54 ns. Reset paths that end at a multiplexer input, which case
analysis cuts off in function mode, are bounded by ``set_max_delay`` and
have no arc in a timing view. The check counts them apart (3 on the top).

The views have not yet been read into a chip-level flow, and ``make
signoff`` has not been run since they were added to it.

Clocks and resets
-----------------

* ``clk_main`` (115.2 MHz) is three times the analyzer's 38.4 MHz reference.
  ``clk_apb`` (50 MHz) and ``clk_cap`` (153.6 MHz) are asynchronous to it
  and to each other. The block has no clock of its own.
* Each reset is active low, asserts asynchronously, must be held for at
  least 80 ns and is released inside the block by a synchronizer of its own
  clock. The resets can be applied in any order.
* In test, ``scan_mode`` is held at 1, and the resets then reach the flops
  straight from their pins.

Timing at the ports
-------------------

The port budgets are counted from the mean clock arrival at the port
registers, which sit next to their pins.

============== ======== ===================== =====================
Ports          Edge     Clock                 Budget
============== ======== ===================== =====================
trig_start     west     clk_main              input 3.5 ns
apb\_*         west     clk_apb               input and output 10 ns
dac\_*         east     clk_main              output 3.9 ns
cap_in         south    clk_cap               input 3.3 ns
cap_out        north    clk_cap               output 3.3 ns
scan\_*        west     40 ns in scan shift   10 ns
============== ======== ===================== =====================

Power
-----

The block's supplies are ``VDD`` and ``VSS``. The top brings them in on
horizontal TopMetal2 straps, which the chip grid must cross and join. The
static IR drop is shared as 2.0% inside a partition and 1.0% at the top, so
the chip grid must deliver the block's pins within its own share of the
chip's budget. TopMetal2 carries no signals.

Memory change
-------------

Each source keeps its 32,768 chips in two ``RM_IHPSG13_1P_512x64_c2_bm_bist``
macros selected by word address bit 9, in place of the withdrawn 1024x64
macro. The chip memory's map at the APB port is unchanged. The kit set-up
step of the flow copies only the 512x64 views, and a check fails any netlist
of any level that holds a 1024x64 instance. Another looks for the macro's
cell name in the hand-off netlists, LEF, timing views and GDS of both
levels. The trigger-to-first-sample
latency stays at L = 11 cycles against the frozen limit of 14. The
testbench's ``latency`` run measures it on each of the four sources; the
figure of the run that made it is in the README.

After ``rst_main_n`` the chip memories hold nothing defined, so software
must reload a source's packet before arming it.
