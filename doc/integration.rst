Kohala-TSG integration notes
============================

Kohala-TSG is handed to chip integration as the routed top ``kohala_tsg``
with its four placements of the routed partition ``tsg_source``. These notes
list what the block needs from the chip and what comes with it. Ports and
registers are in the interface note, and the floorplan, clocks and budgets in
the specification.

Hand-off views
--------------

``make`` builds every view from the repository and the installed tools. The
views are written under ``build/`` and are never committed.

============================== ===================================================
View                           Where ``make`` writes it
============================== ===================================================
partition netlist              ``build/tsg_source/final/tsg_source.v``
partition layout               ``build/tsg_source/final/tsg_source.def`` and ``.gds``
partition abstract             ``build/tsg_source/abstract/tsg_source.lef``
partition timing views         ``build/tsg_source/abstract/tsg_source_{slow,typ,fast}.lib``
top netlist                    ``build/kohala_tsg/final/kohala_tsg.v``
top layout                     ``build/kohala_tsg/final/kohala_tsg.def`` and ``.gds``
parasitics                     ``build/signoff/<level>/parasitics/<corner>.spef``
constraints, function          ``constraints/<level>_func.sdc``
constraints, scan shift        ``constraints/<level>_shift.sdc``
============================== ===================================================

The routed views of both levels come from the back-end stages. Until a level
has passed sign-off its views are marked as not signed off in the README.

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
of any level that holds a 1024x64 instance. The trigger-to-first-sample
latency stays at L = 11 cycles against the frozen limit of 14. The
testbench's ``latency`` run measures it on each of the four sources; the
figure of the run that made it is in the README.

After ``rst_main_n`` the chip memories hold nothing defined, so software
must reload a source's packet before arming it.
