Release 1.0
===========

Release 1.0 was built by ``make signoff`` in a fresh clone of commit fa7dba0
with an empty home folder, on 2026-12-22. The run took 1,379 s (23 min) and
built both levels from the RTL to GDS, the hand-off views of both levels,
the whole sign-off of each level and the project's own checks. Its DEF and
GDS files of both levels are equal bit for bit to those of the main build
at 2b606fb, whose top sign-off ran with ``--record``.

**The design is not signed off.** ``tsg_source`` gives SIGNOFF PASS. The
top gives SIGNOFF OPEN: every check passes but one goal, the die area of
5,228,647 um² against the outline goal of 4,800,000 um², which stands in
``signoff/pending``. ``make signoff`` exits with 2 because the project's
floorplan check of the top fails on its utilization, also pending.

Verdicts
--------

::

   SIGNOFF PASS tsg_source: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN kohala_tsg (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

``signoff run --release`` was run on ``tsg_source``, where nothing is
pending, in the same clone (see below). It was not run on the top, whose
die area is pending.

Figures
-------

Setup is the worst slack at the slow corner and hold the worst at the fast
corner, in the function mode unless named.

==================================== ===================== =====================
Figure                               ``tsg_source``        ``kohala_tsg``
==================================== ===================== =====================
setup, func, slow / fast             +1.280 / +2.841 ns    +0.759 / +2.193 ns
hold, func, slow / fast              +0.342 / +0.066 ns    +0.329 / +0.107 ns
setup / hold, shift                  +14.673 / +0.066 ns   +3.597 / +0.107 ns
TNS, every mode and corner           0                     0
slew, capacitance, fanout            0 over                0 over
router violations, antenna faults    0, 0                  0, 0
DRC (kit's main rules)               0                     0
LVS                                  clean                 clean
static IR drop, VDD / VSS            0.044% / 0.058%       0.187% / 0.169%
IR-drop share                        2%                    1%
cells in synthesis                   20,593                10,366
cell area placed                     385,110 um²           220,820 um²
die area                             1,028,160 um²         5,228,647 um²
die area goal                        1,030,000 um², met    4,800,000 um², open
power (workload, typical)            23.76 mW              119.19 mW with the
                                                           partitions
port skew, clk_main, slow            --                    0.110 ns
samples per 1,000 cycles             6,000                 6,000
trigger to first sample              11 cycles             11 cycles
==================================== ===================== =====================

Project checks
--------------

====================== ====================================================================
Check                  Result
====================== ====================================================================
1024x64, netlists      PASS on 12 netlists; the bad netlist fails
hand-off views         36 files under ``build/handoff/``; LEF pins PASS (669 pins: west
                       137, east 146, south 192, north 192, supply 2); slow Liberty PASS
                       (1,315 port checks, largest difference 10.0 ps, tolerance 20 ps);
                       no 1024x64 name in 10 views and 4 netlists; each bad input fails
scan shift             PASS at both levels; the cut chain fails
four-state reset       PASS on RTL and netlists of both levels; the bad RTL fails
flat timing            func setup +0.710 ns (slow), hold +0.046 ns (fast); shift setup
                       +2.953 ns, hold +0.046 ns
clock trees            every clock within its limits; clk_main insertion 1.874 to
                       2.302 ns at the slow corner, port registers within 0.197 ns
floorplan, partition   PASS
floorplan, top         FAIL, listed: utilization 24.7%, spine 12.1%, arm 32.2%, no top
                       logic over 948.54 um of the spine north and 952.80 um south
floorplan bad inputs   the square die and the cleared spine both fail
ECO round on a copy    a hold bar of 0.15 ns added 603 cells, routed 1,242 nets again with
                       0 violations and left hold at +0.180 ns; the unreachable setup bar
                       stopped it
====================== ====================================================================

The top's DRC with every rule of the kit's deck ran once, apart from the
whole run, on the same layout (commit 2b606fb, ``make drc-extra-kohala_tsg``):
PASS, 3 of 3 items, in 688 s. Density was not checked in any run, and the
partitions are black boxes in the top's DRC, checked in their own run.

Closure by class
----------------

The release layout differs from the last whole run (``kohala_tsg_backend_2``
at 8eb7a79) only at the top, where the capture pins keep 150 um clear of the
spine (design review T3). The partition is the same bit for bit.

==================================== ===================== =====================
Top                                  8eb7a79               release
==================================== ===================== =====================
setup, slow                          +0.719 ns             +0.759 ns
hold, fast                           +0.118 ns             +0.107 ns
slew, capacitance, fanout over       0                     0
global-route overflow                68 tracks             28 tracks
router violations                    0                     0
DRC, antenna                         0, 0                  0, 0
IR drop, VDD                         0.273%                0.187%
capture nets at the arm's edges in   61, 51                28, 19
the spine
wire length                          2,078,600 um          2,005,800 um
floorplan check                      fails (utilization)   fails (utilization)
die area goal                        not in the limits     open
==================================== ===================== =====================

At placement the top reads -2.30 ns: the placement's slew repair strung the
``rst_cap`` reset to the first capture stage through 45 buffers. The
routing stage's timing repair mended it, and the sign-off recovery slack of
that path is +1.136 ns. The buffers stay in the netlist.

Release sign-off of the partition
---------------------------------

``signoff run signoff/tsg_source.toml --release`` in the same clone took
411 s and gave the same verdict and figures::

   SIGNOFF PASS tsg_source: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC notes that the release bars leave out the kit's extra rules for a
design of over 10,000 cells.

Not done
--------

* The top's die area and utilization (three floorplan attempts,
  ``runs/kohala_tsg_floorplan_a1.rst`` to ``a3``).
* ``signoff run --release`` on the top.
* No chip-level flow has read the hand-off views.
