Both levels rebuilt and signed off after the top's clock gates
==============================================================

We gave every enabled register bank of the top a clock gate, added the ECO
stage between routing and finishing, rebuilt both levels from the RTL to GDS
and ran the whole sign-off of each level and the project's own checks. Two
of the runs failed and led to fixes, which are described below with the
figures before and after. The final runs are at commit 8eb7a79.

.. image:: kohala_tsg_routed.png

Clock gates at the top
----------------------

Synthesis put no clock gate into the top (``no enable can be taken``) and
left 588 enabled register bits on multiplexers. The partition, built by the
same script, got 112 gates for 605 bits. We now instantiate the wrapper
``tsg_clock_gate`` (``sg13g2_slgcp_1`` with ``scan_en`` on its test enable)
for each bank at the top.

======================================= ====== =====
Bank                                    Bits   Gates
======================================= ====== =====
noise generator states                  384    12
bridge request hold registers (APB)     47     1
SCRATCH (APB)                           32     1
host-bus request (address, data, write) 45     1
output control and noise level          5      1
noise seed                              32     1
bridge response                         33     1
noise level in use                      4      1
======================================= ====== =====

Six single-bit handshake flops of the bridge keep their multiplexers. The
top's synthesis fell from 11,883 to 10,366 cells and its area from 184,533
to 171,607 um2 (synthesis estimate).

Gate-level bench after reset
----------------------------

The first whole run of ``tsg_source`` failed its gate-level bench, where the
partition is the netlist and the top is RTL::

  FAIL  gatesim      22 of 24 items passed, 328 s
        fail synth/test=regmap: fails from seed1, seed2, seed3: BENCH FAIL t=462000 ns
        main cycle 53: read of c004 returned 8ef924dd, expected 00000000

SCRATCH, the output control and the noise seed read random values after
reset. A reset synchronizer whose output starts low in the simulation gives
the registers no reset edge, and a closed gate gives them no clock edge
either. Each gate in front of registers with a reset now opens while that
reset is asserted. The gate-level bench then passed, 24 of 24.

Partition GDS after a rebuild
-----------------------------

A rebuild of the same partition DEF gave a GDS with another hash, because
the merge wrote time stamps. The top's run then found no run of the
partition's own that had judged that GDS, checked the partitions flat and
failed on the SRAMs' own pin shapes, which the partition's run leaves to the
kit::

  FAIL  drc          3 of 4 items passed, 1459 s
        fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid ...' at (1827.56, 2574.96)
  FAIL  levels       0 of 1 items passed, 0 s
        fail tsg_source: no run of its own has judged this GDS

The markers lie on the bottom pins of ``u_src1``'s north SRAM. The merge now
writes no time stamps, and two builds of each level gave the same GDS bit
for bit.

ECO stage
---------

The stage measures the extracted routed database and passes it on
unchanged when nothing misses. Both levels passed unchanged in this run::

  tsg_source  [INFO FLW-0070] eco: setup 1.264 ns, hold 0.088 ns, slew 0, capacitance 0, fanout 0
  kohala_tsg  [INFO FLW-0070] eco: setup 0.879 ns, hold 0.099 ns, slew 0, capacitance 0, fanout 0

``make eco-demo`` runs the stage on a copy of the routed top. With a hold
bar of 0.15 ns the first version reached 0.145 ns and stopped, because its
repairs judge new wires by global routes. The repairs now aim 0.03 ns beyond
the bar.

================================ ========== ========== ======== ========
Round on a copy of the top       Hold       Setup      Cells    Nets
                                 before     after      added    rerouted
================================ ========== ========== ======== ========
hold bar 0.15 ns, first version  0.099 ns   0.145 ns   --       --
hold bar 0.15 ns, aiming +0.03   0.099 ns   0.179 ns   841      1,699
setup bar 5 ns (must fail)       0.879 ns   0.908 ns   3        36
================================ ========== ========== ======== ========

The hold round ended with no router violation and no antenna violation, and
the unreachable setup bar stopped the stage with ``FLW-0076``, as it must.

Stages of the top
-----------------

Setup is judged at the slow corner and hold at both. Cells are the top's
own and exclude fill.

============== ========= ========= ========= ========= ===== ====== ======= ======
Stage          Setup     Setup     Hold      Hold      TNS   Over-  Router  Util.
               slow (ns) fast (ns) slow (ns) fast (ns) (ns)  flow   viol.
============== ========= ========= ========= ========= ===== ====== ======= ======
place          +1.24               +0.29               0                    24.7%
clock tree     +0.93     +2.09     +0.33     +0.10     0
global route   +0.72                                   0     68
detailed route +0.88     +2.06     +0.32     +0.10     0            0
ECO            +0.88     +2.06     +0.32     +0.10     0            0
final          +0.88     +2.06     +0.32     +0.10     0            0       26.1%
============== ========= ========= ========= ========= ===== ====== ======= ======

The global route left 68 tracks over the adjusted capacity on 66 gcell
edges, the tightest near (979.2, 1036.8) um in the spine, and the detailed
router closed them. The partition's global route had no overflow.

Sign-off
--------

Both whole runs passed: ``SIGNOFF PASS tsg_source: 29 passed`` and
``SIGNOFF PASS kohala_tsg: 30 passed``, the top's run with ``--record``,
which wrote its new figures to ``runs/signoff.csv``. Slack is the worst over
every path group, in ns. TNS was 0 in every mode and corner. The top is
timed with the partitions' timing views, and flat timing below covers both
levels together.

========== ===== ====== ====== ====== ====== ====== ======
Level      Mode  Setup  Setup  Setup  Hold   Hold   Hold
                 slow   typ    fast   slow   typ    fast
========== ===== ====== ====== ====== ====== ====== ======
tsg_source func  +1.280 +2.536 +2.799 +0.342 +0.177 +0.066
tsg_source shift +14.59 +15.06 +15.33 +0.342 +0.177 +0.066
kohala_tsg func  +0.719 +1.628 +2.132 +0.337 +0.201 +0.118
kohala_tsg shift +3.999 +5.760 +6.773 +0.337 +0.201 +0.118
========== ===== ====== ====== ====== ====== ====== ======

======================== ============= ===============
Figure                   tsg_source    kohala_tsg
======================== ============= ===============
cells placed, no fill    23,698        12,691 (own)
cell area                385,110 um2   218,949 um2
cells in synthesis       20,593        10,366
global-route overflow    0             68 tracks
router and DRC faults    0, 0          0, 0 (main rules)
LVS                      clean         clean
antenna faults           0             0
static IR drop           0.058%        0.273%
power, workload          23.76 mW      119.1 mW
port skew, clk_main slow 0.316 ns      0.076 ns
lines, branches covered  99.4%, 98.8%  99.5%, 99.1%
mutants caught           28 of 30      27 of 30, 19 of 20 control
verdict                  PASS          PASS
======================== ============= ===============

The whole die holds 4 x 23,698 + 12,691 = 107,483 placed cells without
fill, from 92,738 in synthesis.

Mutants that the bench leaves alive::

  tsg_source  survivor 18: rtl/source/tsg_source_regs.sv:73: u_regs.request is never reset
  tsg_source  survivor 28: rtl/source/tsg_read_ahead.sv:116: u_read_ahead.finished inverted ...
  kohala_tsg  survivor 4: rtl/source/tsg_chip_memory.sv:25: u_src0.u_memory.command_valid is never reset
  kohala_tsg  survivor 9: rtl/top/tsg_bridge_apb.sv:105: 'link_ready_q && !main_reset_seen_q' stuck at 1
  kohala_tsg  survivor 23: rtl/source/tsg_chip_memory.sv:29: u_src2.u_memory.fetch_valid stuck at 1
  kohala_tsg  survivor 103 (control): rtl/source/tsg_source_regs.sv:216: 'state == READY' stuck at 1

After these runs the bench gained a check that releases the main reset 0 to
50 ns after the APB reset, with a bridged write in the first APB cycle. A
write that ends with PSLVERR must leave nothing, and one that completes must
land. It kills top survivor 9. Bench, coverage, mutants and the gate-level
bench then ran again at both levels on c21867b and passed, with 28 of 30
mutants caught at the top (19 of 20 control) and 28 of 30 in the partition.
The five survivors left give the same port values as the design in all
twelve runs, and ``tb/README.rst`` gives the reason for each.

Project checks
--------------

``make check-1024 check-1024-bad own-checks eco-demo`` on the same build::

  == scan-sim-tsg_source: PASS        == tsg_source-check: PASS
  == scan-sim-kohala_tsg: PASS        == kohala_tsg-check: FAIL
  == scan-sim-bad: PASS               == floorplan-check-bad: PASS
  == xprop-tsg_source: PASS           == clock-tree-check: PASS
  == xprop-kohala_tsg: PASS           == clock-tree-check-bad: PASS
  == xprop-bad: PASS                  check_no_1024x64: PASS, 12 netlists
  == flat-timing: PASS

The top's floorplan check fails on its utilization, the miss that
``signoff/pending`` lists::

  [WARNING FLW-0090] check_floorplan: utilization 24.7% is outside 45% to 55%
  [INFO FLW-0095] outline 1890.00 x 2766.48 um, ratio 1.464, held to 1.3 to 1.5

Flat timing of both final netlists, with the partition's parasitics on all
four instances, at the slow and fast corners::

  flat func  slow setup worst    0.672 ns  total     0.000 ns
  flat func  fast hold  worst    0.046 ns  total     0.000 ns
  flat shift slow setup worst    3.932 ns  total     0.000 ns
  flat shift fast hold  worst    0.046 ns  total     0.000 ns

That run stopped after the failing floorplan check, before the ECO
demonstration, so ``make signoff`` now calls these targets with ``-k``. The
demonstration's figures above come from its own run on the same routed top.

Clean rebuild
-------------

``make signoff`` in a fresh clone at 85bc04e rebuilt both levels from the
RTL and ran everything in 21 min 41 s on this machine. Its DEF and GDS files
equal those of the runs above bit for bit, and its results were the same::

  SIGNOFF PASS tsg_source: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS kohala_tsg: 31 passed; not applicable: frozen, rebuilt, faults
  == kohala_tsg-check: FAIL      (every other own check PASS)
  eco-demo: the round mended the raised hold margin and stopped on the unreachable setup margin

The top's run compared its figures with ``runs/signoff.csv`` (record) and
passed. ``make signoff`` exits with 2 because of the top's floorplan check.

RTL freeze
----------

With both levels signed off by the command, we declared RTL freeze at
f74e6eb, the last commit that changed ``rtl/``. A later RTL change needs a
reason from a report, a review or a failing test.

Not run or not checked
----------------------

* The top's DRC ran the kit's main rules only (``extra_rules = false``).
  Neither level's DRC checked density.
* The top's IR drop assumes ideal supplies at its TopMetal2 pins.
