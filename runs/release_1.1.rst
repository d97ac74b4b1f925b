Release 1.1
===========

Release 1.1 was built by ``make signoff`` in a fresh clone of commit
d34fc55 with an empty home folder, on 2026-12-23. The run took 1,997 s (33 min)
and built both levels from the RTL to GDS, the hand-off views of both
levels, the whole sign-off of each level and the project's own checks. Its
DEF and GDS files of both levels are equal bit for bit to those of the main
build, whose sign-off runs wrote ``runs/signoff.csv`` with ``--record`` at
ea7c64b (partition) and 7ff057f (top). The layout is that of ea7c64b at
both levels, and the RTL that of the freeze (f74e6eb).

Both levels give SIGNOFF PASS with their outline goals, and every project
check passes. ``make signoff`` exited with 0. The clone stood outside the
folder that holds the specification's lock, so its runs marked ``lock`` not
applicable. The release runs below, in a clone beside the lock, compared it.

The commits after d34fc55 change documents and the run table, and drop an
unused report hook from the global-route stage, which no stage on the way to
the GDS reads. Release 1.0 is commit 629fb20 (design content equal to
fa7dba0, ``runs/release_1.0.rst``). A fresh checkout of main carries no
tags, so the records name commits.

Verdicts
--------

::

   SIGNOFF PASS tsg_source: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS kohala_tsg: 30 passed; not applicable: lock, frozen, rebuilt, faults

Release sign-off
----------------

``signoff run --release`` ran on both levels in the same clone, moved
beside the specification's lock, with the build of the ``make signoff``
run. Nothing was pending, and both passed with the same figures::

   SIGNOFF PASS tsg_source: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kohala_tsg: 31 passed; not applicable: frozen, rebuilt, faults

They took 451 s and 576 s. ``lock`` passed in both. Their DRC notes that
the release bars leave out the kit's extra rules for a design of over
10,000 cells, which ``make drc-extra-kohala_tsg`` runs for the top (below).

Figures
-------

Setup is the worst slack at the slow corner and hold the worst at the fast
corner, in the function mode unless named.

==================================== ===================== =====================
Figure                               ``tsg_source``        ``kohala_tsg``
==================================== ===================== =====================
setup, func, slow / fast             +1.165 / +2.777 ns    +0.956 / +2.253 ns
hold, func, slow / fast              +0.373 / +0.114 ns    +0.369 / +0.098 ns
setup / hold, shift                  +14.546 / +0.114 ns   +4.418 / +0.098 ns
TNS, every mode and corner           0                     0
slew, capacitance, fanout            0 over                0 over
router violations, antenna faults    0, 0                  0, 0
DRC (kit's main rules)               0                     0
LVS                                  clean                 clean
static IR drop, VDD / VSS            0.042% / 0.063%       0.124% / 0.157%
IR-drop share                        2%                    1%
cells in synthesis                   20,593                10,366
cells placed, without fill           23,601                12,271
cell area placed                     387,764 um²           219,571 um²
die area                             1,029,538 um²         4,727,064 um²
die area goal                        1,030,000 um², met    4,800,000 um², met
utilization                          55.5% of rows placed  52.2% of the arm placed
power (workload, typical)            23.61 mW              117.89 mW with the
                                                           partitions
clock skew, slow                     0.210 ns              0.105 ns
port skew, clk_main, slow            0.161 ns              0.035 ns
samples per 1,000 cycles             6,000                 6,000
trigger to first sample              11 cycles             11 cycles
==================================== ===================== =====================

Sign-off counts 89,870 logic cells over both levels: 10,182 at the top and
19,922 in each partition.

Project checks
--------------

====================== ====================================================================
Check                  Result
====================== ====================================================================
1024x64, netlists      PASS on 12 netlists; the bad netlist fails
hand-off views         32 view files under ``build/handoff/``; LEF pins PASS at the top (669 pins:
                       west 137, east 146, south 192, north 192, supply 2) and in the
                       partition (239 signal pins on the south edge, supply on TopMetal1);
                       slow Liberty PASS (1,315 port checks, largest difference 9.1 ps,
                       tolerance 20 ps); no 1024x64 name in the views; each bad input fails
scan shift             PASS at both levels; the cut chain fails
four-state reset       PASS on RTL and netlists of both levels; the bad RTL fails
flat timing            func setup +0.909 ns (slow), hold +0.004 ns (fast); shift setup
                       +4.343 ns, hold +0.004 ns
clock trees            every clock within its limits; clk_main insertion 1.613 to
                       1.983 ns at the slow corner, skew 0.370 ns, port registers within
                       0.165 ns of the mean
floorplan, partition   PASS: 55.5% of rows, 241 pins on their edge, 212 free TopMetal1
                       tracks, 4 chains
floorplan, top         PASS: arm 52.2%, column gap 13.12 um, outline 1.381:1, 669 pins
floorplan bad inputs   the square die, the widened column gap and the partition with a
                       turned bank and swapped sample bits all fail
ECO round on a copy    a hold bar of 0.15 ns added 748 cells, routed 2,057 nets again with
                       0 violations and left hold at +0.172 ns; the unreachable setup bar
                       stopped it
====================== ====================================================================

The top's DRC with every rule of the kit's deck ran once, apart from the
whole run, on the same layout (commit d34fc55, ``make
drc-extra-kohala_tsg``): PASS, 3 of 3 items, in 755 s. Density was not
checked in any run, and the partitions are black boxes in the top's DRC,
checked in their own run.

Closure by class
----------------

The run record ``runs/kohala_tsg_floorplan_a4.rst`` gives each step of the
new floorplan. Against release 1.0:

==================================== ===================== =====================
Top                                  release 1.0           release 1.1
==================================== ===================== =====================
die                                  1,890 x 2,766.48 um   1,849.92 x 2,555.28 um
die area                             5,228,647 um² (open)  4,727,064 um² (met)
utilization, placed                  24.7% (spine and arm) 52.2% (arm)
setup, slow                          +0.759 ns             +0.956 ns
hold, fast                           +0.107 ns             +0.098 ns
global-route overflow at routing     28 tracks             none
router violations, DRC, antenna      0, 0, 0               0, 0, 0
IR drop, VSS                         0.169%                0.157%
wire length                          2,005,800 um          1,671,910 um
power with the partitions            119.19 mW             117.89 mW
``rst_cap`` reset                    45 repair buffers     planned tree, 2 levels
floorplan check                      fails (utilization)   passes
==================================== ===================== =====================

==================================== ===================== =====================
Partition                            release 1.0           release 1.1
==================================== ===================== =====================
outline                              850 x 1,209.60 um     898.72 x 1,145.56 um
die area                             1,028,160 um²         1,029,538 um²
setup, slow                          +1.280 ns             +1.165 ns
hold, fast                           +0.066 ns             +0.114 ns
IR drop, VSS                         0.058%                0.063%
power                                23.76 mW              23.61 mW
==================================== ===================== =====================

Not done
--------

* Fill and the metal density rules, at either level (design review U1).
* No chip-level flow has read the hand-off views.
