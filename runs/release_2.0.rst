Release 2.0 sign-off
====================

Release 2.0 is the next base-layer set: release 1.5's metal fix in the
RTL, with the phase registers on the main reset and ID 0x4B540103, both
levels laid out again from release 1.4's floorplans with the scan
stitching that leaves no cell without a load, and the GDS of both levels
filled to the kit's density rules. The figures below are from the sign-off
runs of both levels on the main build with ``--record``, which renewed
``runs/signoff.csv``, from the project's checks on the same build, and
from the release run in a fresh clone (section "Release run").

RTL and testbench
-----------------

``eco/rtl.patch`` and ``eco/tb.patch`` went into ``rtl/`` and
``tb/tb.sv`` at d5a1973, whose message gives the reason: release 1.5's
patched bench fails 7 of its 12 runs on release 1.4's RTL. dc236bc adds the
phase registers' reset and the ID. The testbench's diff against release
1.5's patched testbench is the ID constant (0x4B540002 to 0x4B540103) and
these added checks alone, written from the specification by someone other
than the RTL's author (``git diff d5a1973 -- tb/tb.sv``: the constant's line changed and 177
lines added):

* ``check_id_fields``: bits 31:16 are 0x4B54, bits 15:8 are 1, bits 7:0
  are 3 and at least 2, each a check of its own, in ``regmap`` after
  reset and in ``reset_main`` during the main reset.
* ``reset_in_request``: a main reset one, two or three edges into a request
  to two READY sources, one request held across the reset and one falling
  in it, with ``clk_main`` running and, for two and three edges, with
  ``clk_main`` held low from before the reset to after its release. The
  outputs must clear, the held request must start its source as one
  rising from the first edge taken after the reset, and the one that fell
  must count nowhere.

On release 1.5's RTL (phase registers without reset, ID 0x4B540002) the
bench fails ``regmap`` (4 failures) and ``reset_main`` (6), all on the ID;
the reset cases pass there too, because ``trig_q`` is 0 through the reset
and the phase clears at the first edge after it (design review R44). The
four-state reset check is the test that tells the two apart. With
``clk_main`` held still through the main reset it requires the eight phase
registers known. It passes on release 2.0's RTL, synthesis and routed
netlist (``xprop-kohala_tsg``), and on release 1.5's patched RTL, built at
d788377, it fails::

   XPROP FAIL in reset, before any clock edge at 2000: trigger phase registers xxxxxxxx
   XPROP FAIL in the main reset, with no clk_main edge at 102000: trigger phase registers xxxxxxxx

``xprop-phase-bad`` repeats that failure on a copy of the RTL with the
phase registers' reset taken out (``tests/cases/xprop_phase_no_reset.patch``).

Layout
------

Both levels were laid out again from the new netlists with release 1.4's
floorplans, pins, grids and spare grids. The stitching log gives::

   [INFO FLW-0193] scan: _35027_ (sg13g2_buf_1) drives nothing and is removed
   [INFO FLW-0193] scan: _35028_ (sg13g2_buf_1) drives nothing and is removed
   [INFO FLW-0193] scan: _35029_ (sg13g2_buf_1) drives nothing and is removed
   [INFO FLW-0193] scan: _35030_ (sg13g2_buf_1) drives nothing and is removed
   [INFO FLW-0193] scan: rebuffer16 (sg13g2_inv_2) drives nothing and is removed

in the partition, and ``_18368_`` to ``_18371_`` (``sg13g2_buf_1``) and
the tie ``_18366_`` (``sg13g2_tielo``) at the top. The inverter
``rebuffer16`` is the first placement's buffering of the tie net, which fed
only the four buffers. Release 1.4 rebuilt at db1582b in a clone through
global placement gives a stitched partition netlist of 22,484 cells;
release 2.0's has 22,479, and the two lists of instance names and cells
differ by these five alone. The routed netlists differ further, since
placement, the trees and repair ran again (23,836 instances in release
1.4's routed partition, 23,888 in release 2.0's).

The floorplan check finds no cell that drives nothing on the placed and
the final database of either level (FLW-0192), and ``floorplan-idle-bad``
(a tie and an unloaded buffer added to the placed partition) fails on::

   [WARNING FLW-0090] check_floorplan: idle_buffer (sg13g2_buf_1) drives nothing

The phase registers stand at x = 104 to 168 um beside ``trig_q`` and share
its ``clk_main`` leaves 9 to 12. The chains are 683 or 684 flops in the
partition, and 628, 630, 126 and 386 at the top (chains 16 to 19).

Fill and density
----------------

The fill script writes each level's filled GDS from its unfilled one in
about 80 s. Two attempts were run, on the same layouts:

* The first filled each polygon of a layer's region with its own raster.
  Sign-off's DRC of the partition alone, which runs the kit's extra rules
  on a non-release run, then found fillers of two polygons facing each
  other across a gap under 0.42 um: 37, 28, 5 and 3 markers of M2Fil.b to
  M5Fil.b. The main rules do not check filler against filler.
* The second drops the later filler of each such pair (109, 43, 7 and 3 in
  the partition, 155, 13, 9 and 4 at the top, Metal2 to Metal5), and the
  kit's extra-rule DRC of the partition then passed with no marker.

Density with the kit's own rules (``run_drc.py --density_only``), over
the whole die (4,727,064 um²):

========= ============ =========== =========== ============
Layer     Limits       Release 1.5 Release 2.0 Release 2.0
                       unfilled    unfilled    filled
========= ============ =========== =========== ============
Activ     35% to 55%   33.09%      33.14%      35.74%
GatPoly   15% or more  21.07%      21.05%      21.05%
Metal1    35% to 60%   29.19%      29.22%      41.48%
Metal2    35% to 60%   16.38%      16.40%      37.10%
Metal3    35% to 60%   20.70%      20.77%      38.79%
Metal4    35% to 60%   17.72%      17.74%      37.49%
Metal5    35% to 60%   9.13%       9.19%       39.60%
TopMetal1 25% to 70%   28.58%      28.59%      28.59%
TopMetal2 25% to 70%   20.03%      20.03%      40.37%
========= ============ =========== =========== ============

The release 1.5 column is the kit's density run on release 1.5's top GDS
(``build/kohala_tsg-eco2/final/kohala_tsg.gds`` of the main build before
this release), which gave the plan's figures exactly, with 24, 20, 24 and
24 windows of 800 um under 25% on Metal2 to Metal5. Release 2.0's unfilled
die (``make density-die-unfilled``, 559 s) misses AFil.g, M1.j to M5.j,
TM2.c and 24, 20, 24 and 24 windows. Filled (``make density-kohala_tsg``,
316 s) it misses nothing, and sign-off's density check of the top passed.
The partition alone goes from Activ 34.12% to 35.87%, and its Metal1 to
Metal5 from 8.29% to 30.46% before fill to 35.90% to 40.63% after.

Activ: 18,097 um² of fill in each partition and 50,487 um² at the top,
122,875 um² in all, against about 88,000 um² needed; the die ends 0.74
points (about 35,000 um²) over 35%. No further remedy was needed.

DRC
---

Sign-off's DRC of both levels passed on the filled GDS (the partition's
run includes the kit's extra rules, the top's the main rules and density).
The extra rules then ran once apart on each level's filled GDS
(``make drc-extra-LEVEL``, through ``signoff run ... --only drc``):

============== ============================== ======
Level          Result                         Time
============== ============================== ======
``tsg_source`` PASS, 3 of 3 items, no marker  613 s
``kohala_tsg`` PASS, 3 of 3 items, no marker  767 s
============== ============================== ======

The 8,192 ``metal1_pin_Offgrid`` markers inside the SRAM cells are the
kit's SRAM layout's and are left out as inside a black box; an early run of
the top counted them while the partition's own run had not yet passed on
its filled GDS.

Fill timing estimate
--------------------

``make fill-timing`` in the release run (sign-off's parasitics of both
levels, the fill of the release GDS) added 20,206 fF to 23,061 of the
partition's 23,549 nets (10.05% of its wire capacitance, 1,508 fF on clock
nets) and 15,628 fF to 13,584 of the top's 13,826 nets (5.60%, 840 fF on
clock nets), at nominal, scaled by 1.12 at slow and 0.88 at fast. These
are estimates, not signed figures:

====================== ======= ========= ========= =======
Check (ns)             Mode    Signed    With fill Bar
====================== ======= ========= ========= =======
partition setup, slow  func    +1.269    +1.255    0
partition hold, fast   func    +0.108    +0.114    0
top setup, slow        func    +0.990    +0.761    0
top hold, fast         func    +0.068    +0.088    0
flat setup, slow       func    +0.946    +0.716    0
flat setup, slow       shift   +4.598    +4.477    0
flat hold, fast        both    +0.055    +0.072    0
flat ``dac_*`` hold    both    +0.055    +0.075    0.05
====================== ======= ========= ========= =======

Every bar is met at both corners in both modes. The top's setup loss is on
the capture bus into ``u_cap_stage1``. The partition's "signed" column is
the estimate's own timing with sign-off's parasitics, which reads the port
budgets 22 to 83 ps lower than sign-off on its fast and shift setup
figures (2.776 ns against 2.798 ns fast); no bar is near them.
``fill-timing-bad`` fails as it must: ten times the fill on the clock nets
alone misses the ``dac_*`` hold bar, and a missing or moved fill stops the
extraction.

Sign-off
--------

The runs on the main build with ``--record`` (``release_2.0_tsg_source``
and ``release_2.0_kohala_tsg`` in ``runs/runs.csv``) renewed
``runs/signoff.csv``. The partition gave SIGNOFF PASS 29. The top's run
failed its mutants and gate-level items on the bench's own clock hold in
``reset_main`` (the bench fix is b357386), and it ran the design file's
old list of runs, which left out release 1.5's four second tests
(``held_request``, ``soft_held``, ``reset_held``, ``arming_held``);
e25bb9b gives them back to both design files. The release run below is
the one that signs off.

================================ ================= =================
Figure (release run)             ``tsg_source``    ``kohala_tsg``
================================ ================= =================
verdict                          SIGNOFF PASS 30   SIGNOFF PASS 32
power, stream window             23.06 mW (25.128) 121.39 mW (130.189)
setup, slow corner               +1.270 ns         +0.990 ns
hold, fast corner                +0.108 ns         +0.068 ns
static IR drop                   0.068%            0.162%
line and branch coverage         99.4%, 98.8%      99.5%, 99.1%
mutants, all and control         96.7%, 95.0%      93.3%, 95.0%
planted faults caught            --                3 of 3
density, whole die               --                no rule missed
DRC, LVS, antennas               0, clean, 0       0, clean, 0
samples per 1,000 cycles; L      6,000; 11         6,000; 11
================================ ================= =================

Surviving mutants: in the partition ``u_regs.request`` without reset and
the step group's gate enable with its reset term held at 1 (control), as in
release 1.4; at the top, whose draw takes the partitions' RTL too,
``command_valid`` of a chip memory without reset, ``fetch_valid`` held at 1
in another, and ``state == READY`` held at 1 in the read-ahead's
``fetching`` (control). The top's three were not studied further in this
release. Flat timing of both levels
with sign-off's parasitics: setup +0.946 ns, hold +0.055 ns at
``dac_data`` at the fast corner in both modes. The clock-tree check:
``clk_main`` skew 0.406 ns at the slow corner (0.5 at most), insertion
1.761 to 2.167 ns.

Release run
-----------

``make signoff`` in a fresh clone of e25bb9b beside the lock, with nothing
else running on the machine, exited 0 in 3,135 s: ``tsg_source`` SIGNOFF
PASS 30 and ``kohala_tsg`` SIGNOFF PASS 32, with the lock and the record
compared and the three faults caught, and every project check passed and
each bad input failed:

   == check-lef-pins ... check-1024-views-bad: PASS (7 hand-off checks)
   == scan-sim-tsg_source, scan-sim-kohala_tsg, scan-sim-bad: PASS
   == xprop-tsg_source, xprop-kohala_tsg, xprop-bad, xprop-phase-bad: PASS
   == flat-timing, clock-tree-check, clock-tree-check-bad: PASS
   == tsg_source-check, kohala_tsg-check, final-check-LEVEL: PASS
   == floorplan-check-bad, -gap-bad, -partition-bad, -idle-bad: PASS
   == enable-faults, spares-kept-LEVEL, floorplan-spares-bad(-top), spare-setup-bad: PASS
   == fill-bad, fill-timing, fill-timing-bad: PASS
   == layer-record-check, layer-record-bad: PASS

The clone's final DEF and GDS of both levels are equal byte for byte to
the main build's, so the committed layer record
(``runs/release_2.0_layers.csv``, 86 layers) is that of the signed-off
GDS. A first release run of d7889cf was stopped during the top's run
when the missing second tests were found.
``signoff run --release`` followed at each level in that clone:
``tsg_source`` gave SIGNOFF PASS 30 and exited 0 in 813 s. The top's
``--release`` run was cut off with its machine, which was replaced, and its
result was never read, so the release run was repeated on the new machine.

Release run on the replaced machine
-----------------------------------

``make signoff`` in a fresh clone of 189c421 (e25bb9b's design with
documents and records added) beside the lock, with nothing else running on
the machine, exited 0 in 6,876 s: ``tsg_source`` SIGNOFF PASS 30 and
``kohala_tsg`` SIGNOFF PASS 32 (lock, record 20 of 20 and 21 of 21, the
three faults, density over the whole die), and the same 36 project checks
and bad inputs passed as listed above. The figures are those of the table
above to the last digit shown (23.06 and 121.39 mW, setup +1.270 and
+0.990 ns, hold +0.108 and +0.068 ns, IR 0.068% and 0.162%, mutants 96.7%
and 93.3%), and ``layer-record-check`` found the clone's filled GDS of both
levels equal, layer by layer, to the committed layer record. The sign-off
runs took 2,103 s and 2,000 s, DRC alone 1,362 s and 1,469 s of them.

Then ``signoff run --release``, alone and one after the other, in that
clone (``--record`` is refused with ``--release``; the record was written
by the main build's runs and compared here):

=================== ================= ==========
level               verdict           time
=================== ================= ==========
``tsg_source``      SIGNOFF PASS 30   1,950 s
``kohala_tsg``      SIGNOFF PASS 32   3,984 s
=================== ================= ==========

Both exited 0 with nothing open. The top's ``--release`` run reported the
same figures as its sign-off run (121.39 mW, setup +0.99026 ns, hold
+0.067587 ns, 6,000 samples per 1,000 cycles, latency 11), with the record
21 of 21 and the three faults caught. The clone's spare table
(``make spare-table``, ``doc/spare_clusters.rst``) shows no spare taken in
either level.

CI
--

``.ci/run`` in a clean clone of 785d03f on the same quiet machine, after
the ``--release`` runs, with an empty home: 18 of 18 steps passed in
2,739 s. The flow lane's 16 steps took about 110 s; the partition's bench
lane 2,513 s and the top's 2,738 s. The simulator's conversion of
``tb.sv`` to C++ took 1,417 s (top bench), 1,228 s (top coverage),
1,708 s (top mutants), 1,465 s (partition bench) and 1,589 s (partition
mutants), each on one thread, where the directed bench's build for the
mutant runs took 32 s. The 20 minutes asked of CI are missed; the item is
open in the README.

To tell the bench's growth from the machine, the top bench's build command
of that CI run was run again alone on the same machine, with the current
RTL and another release's ``tb.sv`` in its place (the simulator's
conversion, one thread each, two side by side):

============================== ===================
``tb.sv`` of                   conversion
============================== ===================
release 1.4 (db1582b)          972 s
release 1.5 (d5a1973, patched) 1,169 s
release 2.0 (CI run above)     1,417 s
============================== ===================

Release 1.4's bench alone would take each bench lane past 20 minutes here,
where release 1.4's whole CI took 1,008 s on the earlier machine; release
1.5's patch and release 2.0's added checks each add about a fifth. No
change to the bench or the CI lanes was tried in this release.

