Release 1.2
===========

Release 1.2 was built by ``make signoff`` in a fresh clone of commit
1deaa2f with an empty home folder, on 2026-12-23, in a folder beside the
specification's lock. The run took 3,440 s (57 min). It built both
levels of release 1.1 from the RTL to GDS, the ECO's patched copy, its
synthesis and the ECO stage on the top's final database, the hand-off views
from the ECO's top, the whole sign-off of ``tsg_source``, ``kohala_tsg`` and
``kohala_tsg-eco1``, and the project's own checks. ``make signoff`` exited
with 0.

All three give SIGNOFF PASS, and every project check passes. The sign-off
figures of the ECO level match ``runs/signoff.csv``, which its run with
``--record`` wrote at 1deaa2f, and those of both levels match the rows of
release 1.1.

The commits after 1deaa2f change documents and run records only. Release
1.1 is commit ddadd83 (release run of d34fc55, ``runs/release_1.1.rst``).
A fresh checkout of main carries no tags, so the records name commits.

Verdicts
--------

::

   SIGNOFF PASS tsg_source: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kohala_tsg: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS kohala_tsg-eco1: 33 passed; not applicable: rebuilt

The clone stood beside the lock, so ``lock`` was compared in all three. The
DEF and GDS files of all three and the ECO's netlist are equal bit for bit
to those of the main build.

Release sign-off
----------------

``signoff run --release`` ran on all three configurations in the same
clone, side by side, after the ``make signoff`` run. Nothing was pending::

   SIGNOFF PASS tsg_source: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kohala_tsg: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS kohala_tsg-eco1: 33 passed; not applicable: rebuilt

They took 686 s, 936 s and 1,926 s side by side. The ECO level's run
includes its planted fault, whose bench alone takes about 12 minutes.
``lock`` passed in all three. The DRC notes that the release bars leave out
the kit's extra rules for a design of over 10,000 cells.

Figures
-------

Setup is the worst slack at the slow corner and hold the worst at the fast
corner, in the function mode unless named.

==================================== =================== =================== ===================
Figure                               ``tsg_source``      ``kohala_tsg``      ``kohala_tsg-eco1``
==================================== =================== =================== ===================
setup, func, slow / fast             +1.165 / +2.777 ns  +0.956 / +2.253 ns  +0.956 / +2.253 ns
hold, func, slow / fast              +0.373 / +0.114 ns  +0.369 / +0.098 ns  +0.369 / +0.098 ns
setup / hold, shift                  +14.546 / +0.114 ns +4.418 / +0.098 ns  +4.412 / +0.098 ns
TNS, every mode and corner           0                   0                   0
router violations, antenna faults    0, 0                0, 0                0, 0
DRC (kit's main rules), LVS          0, clean            0, clean            0, clean
static IR drop, VSS                  0.063%              0.157%              0.157%
cells in synthesis                   20,593              10,366              10,591
cells placed, without fill           23,601              12,271              12,282
cell area placed                     387,764 um²         219,571 um²         219,678 um²
die area                             1,029,538 um²       4,727,064 um²       4,727,064 um²
power (workload, typical)            23.61 mW            117.89 mW           117.89 mW
clock skew, slow                     0.210 ns            0.105 ns            0.105 ns
port skew, clk_main, slow            0.161 ns            0.038 ns            0.038 ns
samples per 1,000 cycles             6,000               6,000               6,000
trigger to first sample              11 cycles           11 cycles           11 cycles
TRIG_SOFT edge A to frame            --                  --                  14 edges
==================================== =================== =================== ===================

The ECO level's own figures against its targets: 16 cells added (30 at
most), 6 removed (15), 0 moved (0), 0 resized (0) and 46 nets rerouted
(160). Its frozen check found no change to ports, pins, pin order, outline,
placement or clock tree beyond the 6 removed cells that its configuration
names, and its planted fault failed the bench as it must.

Project checks
--------------

====================== ====================================================================
Check                  Result
====================== ====================================================================
1024x64, netlists      PASS on 16 netlists, the ECO's among them; the bad netlist fails
hand-off views         written from the ECO's top; LEF pins PASS at the top and in the
                       partition, slow Liberty PASS against the ECO's routed top, no
                       1024x64 name in the views; each bad input fails
scan shift             PASS at both levels and on the ECO's netlist (chains 16 to 19 of
                       626, 624, 126 and 386 flops); the cut chain fails
four-state reset       PASS on RTL and netlists of both levels and of the ECO's copy; the
                       bad RTL fails
flat timing            on the ECO's top: func setup +0.909 ns (slow), hold +0.004 ns (fast);
                       shift setup +4.337 ns, hold +0.004 ns
clock trees            on the ECO's top: every clock within its limits; clk_main
                       insertion 1.613 to 1.983 ns at the slow corner, skew 0.370 ns
floorplan              PASS on the partition, release 1.1's top and the ECO's final top
                       (arm 54.1% at the final stage); each bad input fails
====================== ====================================================================

The top's DRC with every rule of the kit's deck passed on the ECO's layout
in 542 s (``make drc-extra-kohala_tsg-eco1``, layout of 2e376e0, equal to
the release build's). It was not run in the release clone. Density was not
checked in any run.

CI
--

``.ci/run`` in a clean clone of 1deaa2f with an empty home passed 16 steps,
0 failed, in 1,476 s, its first minutes beside the ECO level's release run.
An earlier run at f3af35c, beside a whole sign-off run, took 1,731 s. The
ECO level's bench, coverage and mutants run in CI, which brings it to about
25 minutes.
