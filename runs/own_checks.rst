Project checks beside sign-off
==============================

The checks that sign-off leaves to the project run from
``scripts/checks.mk``: a scan shift through every chain of the stitched
netlists, a four-state simulation in which no control output may be unknown
after reset, flat timing of the top with its four partitions, and the skew
and insertion delay of every clock tree. The floorplan check holds the top's
outline ratio. Each has a target that must fail on a bad input. ``make own-checks`` runs them all and
prints one line for each.

============================ ====================================================
Target                       What it runs
============================ ====================================================
``scan-sim-LEVEL``           the newest stitched netlist of the level, with the
                             partition's own netlist under the top
``scan-sim-bad``             the partition's netlist with one scan input tied
                             low (``tests/cases/cut_scan_chain.py``)
``xprop-LEVEL``              the RTL, then the synthesized netlists with the
                             PDK's cell models
``xprop-bad``                a copy of the RTL in which ``host_err`` has no reset
                             (``tests/cases/xprop_no_reset.patch``)
``flat-timing``              both final netlists linked, the partition's
                             parasitics read for ``u_src0`` to ``u_src3``,
                             setup and hold at the slow and fast corners in
                             ``func`` and ``shift``
``clock-tree-check``         both routed netlists linked as for flat timing,
                             skew and insertion delay of each clock at the slow
                             and fast corners
``clock-tree-check-bad``     the top's netlist with a delay cell in front of one
                             trigger register's clock pin
                             (``tests/cases/delay_clock_pin.py``)
``floorplan-check-bad``      the placed top with its die cut to a square
                             (``tests/cases/square_die.tcl``)
``floorplan-spine-bad``      the placed top with every cell taken out of the
                             spine above the arm
                             (``tests/cases/clear_spine_north.tcl``)
============================ ====================================================

The scan bench shifts a pseudo-random pattern into every chain at once, with
``scan_mode`` and ``scan_en`` at 1 and the reset pins high, and compares each
``scan_out`` bit from the chain's length on. The length is the one the flow
reported when it stitched the chains, so a chain that is cut, shorter or
longer fails. The four-state benches assert the resets before the first
clock edge, hold them for 8 cycles in the partition and 200 ns at the top,
release them and read source 0's STATUS, through the bridge at the top. A control output that is
unknown in any cycle from the reset on fails the run.

Netlists
--------

Every run was at commit d77c967. The main build folder had the placed
netlists of both levels but no routed one, because the partition's back end
was being rebuilt. We therefore ran the checks three times:

* on the main build, with the netlists of the placement stage;
* with the partition routed in ``build/checks/layout``
  (``make tsg_source-finish BUILD=build/checks/layout``) and the top's
  placement;
* on a routed build of both levels from the same commit, with layout
  settings for the top that had not landed yet.

Results
-------

============================ ================================= ===========================================
Target                       Netlists                          Result
============================ ================================= ===========================================
``scan-sim-tsg_source``      place, final                      pass, 4 chains of 746, 747, 746, 747 flops
``scan-sim-kohala_tsg``      place, final of both levels       pass, 20 chains, 625, 625, 126, 386 at the top
``scan-sim-bad``             place, final                      fails as it must, on chain 1
``xprop-tsg_source``         RTL, synthesized                  pass
``xprop-kohala_tsg``         RTL, synthesized, both levels     pass
``xprop-bad``                patched RTL                       fails as it must, on ``host_err``
``flat-timing``              main build                        fails, no routed partition netlist
``flat-timing``              routed build of both levels       fails, hold at the fast corner -0.022 ns
============================ ================================= ===========================================

The routed partition has a clock tree of 588 buffers and the routed top one
of its own on every clock. No bit was lost behind either tree in the
simulator. The bad inputs failed as follows::

  cut_scan_chain: scan input 100 (\u_drift.multiple[46]) tied low
  SCAN FAIL chain 1 cycle 749: out 0, expected 1
  XPROP FAIL in reset, before any clock edge at 2000: host_ack 0 host_err x smp_valid 0 smp_first 0
  flat timing: missing input build/tsg_source/final/tsg_source.v

Flat timing
-----------

On the routed build, the top and the partition each had the flow's own
extraction, one file for both corners, because no sign-off run had written
parasitics for them yet. Every net was annotated. Both modes read their SDC
as it stands, with its 5% derates, and each run took about 4 s::

  flat func  slow setup worst    0.783 ns  total     0.000 ns
  flat func  slow hold  worst    0.105 ns  total     0.000 ns
  flat func  fast setup worst    2.052 ns  total     0.000 ns
  flat func  fast hold  worst   -0.022 ns  total    -0.022 ns
  flat shift slow setup worst    2.600 ns  total     0.000 ns
  flat shift slow hold  worst    0.105 ns  total     0.000 ns
  flat shift fast setup worst    6.147 ns  total     0.000 ns
  flat shift fast hold  worst   -0.022 ns  total    -0.022 ns

The only failing endpoint is ``trig_q[2]``, from ``trig_start[2]``, in both
modes. The top alone had no negative slack on the same database. The
difference lies in the reference of the port budget. The SDC sets it at
the register nearest the mean clock arrival, and in the flat run the partitions' nearly 12,000
``clk_main`` registers set that mean, at 0.67 ns at the fast corner. The
top's trigger register is clocked at 0.90 ns, at the end of ten levels of
the top's tree, so a trigger that changes 0 ns after the reference misses
its hold time::

  0.67 ^ input external delay
  0.82 ^ input4421/X (sg13g2_dlygate4sd2_1)
  0.90 ^ trig_q[2]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
  -0.02   slack (VIOLATED)

The fix belongs to the top's clock tree, which should meet the partitions'
insertion delay, or to its hold repair, which sees only the partitions'
timing views. It is not made here.

While the top is only placed, its parasitics are estimated from the
placement. The main build's estimate showed the unbuffered ``clk_main`` net
(5.6 pF, 8.5 ns slew) and a hold miss of 3.7 ns, which says nothing
about the design.

Clock trees and outline
-----------------------

We ran the clock tree check and both bad-input targets on the routed build
of the top's back-end branch at b069855, by setting ``BUILD`` to that
build's folder, with the scripts of this checkout on 1111730. The top was read
from the flow's final netlist and its one extraction, and the partition from
its sign-off run's layout, with that run's slow and fast parasitics on every
instance. Each run took about 7 s.

Arrivals are midway between early and late, in ns. Port registers are those
that a data port reaches or that reach one through logic alone (150 on
``clk_main``: the trigger and output registers).

======== ====== ========= ===== ===== ===== ===== ======================
Clock    Corner Sinks     Min   Mean  Max   Skew  Port registers, skew
======== ====== ========= ===== ===== ===== ===== ======================
clk_main slow   13,210    1.727 1.812 2.128 0.401 0.158
clk_main fast   13,210    0.769 0.807 0.918 0.149 0.077
clk_apb  slow   126       0.292 0.300 0.307 0.015 0.015
clk_apb  fast   126       0.132 0.135 0.140 0.009 0.008
clk_cap  slow   386       0.754 0.768 0.784 0.029 0.029
clk_cap  fast   386       0.359 0.375 0.397 0.038 0.038
======== ====== ========= ===== ===== ===== ===== ======================

Every clock is within the specification's limits, so the check passes. The
``clk_main`` sinks are 13,202 registers and the eight SRAM clock pins. The
SRAMs take the earliest arrivals (1.727 to 1.757 ns at the slow corner), and
the latest is a read-ahead register of ``u_src1`` at 2.128 ns, so the SRAMs
are part of the 0.401 ns spread. The figures gave no reason to change the
limits.

The bad inputs failed as follows::

  delay_clock_pin: \trig_q[0]$_DFF_PP0_ clocked from clknet_leaf_12_clk_main through sg13g2_dlygate4sd3_1
  clock clk_main slow ... insertion min 1.727 mean 1.812 max 2.414 ns  skew 0.686 ns ...
  [WARNING CHK-0025] clock tree: clk_main skew 0.686 ns in slow is over 0.5 ns
  [INFO FLW-0095] outline 1890.00 x 1890.00 um, ratio 1.000, held to 1.3 to 1.5
  [WARNING FLW-0090] check_floorplan: outline ratio 1.000 is outside 1.3 to 1.5

The placed top of the same build, and that of the main build, measure
1,890 um by 2,785.38 um, a ratio of 1.474, inside 1.3 to 1.5. Both fail the
floorplan check on another count, a utilization that rounds to 25.0% but
lies under the 25% floor.

Spine and arm
-------------

We ran the floorplan check with its spine, arm and stretch rules (37cec66)
on the placed top that ``make kohala_tsg-place`` rebuilt from the flow of
e539e47, on the bad input of ``floorplan-spine-bad``, and on two copies of
the placed top that a scratch script filled with cells. That script is not
kept. It put unconnected ``sg13g2_buf_8`` cells on free sites of the rows
inside the spine and arm, spread evenly at the share that brings each gap to
about 50% of its row area. In the second copy it filled only the spine below
the arm, to 90%. Neither copy is a design. They show the rules pass on a
filled top, and that the stretch rule fails where both utilizations pass.
Each check took under a second.

The spine is 130 um wide and the arm 287.28 um, so neither is a plain
channel. The stretch limit is the partitions' shorter edge, 850 um.

=============================== ===== ===== ===== ======== ======== ==== ==== ======
Input                           Total Spine Arm   Spine N  Spine S  Arm  Arm  Result
                                                  (um)     (um)     W    E
=============================== ===== ===== ===== ======== ======== ==== ==== ======
placed top                      24.7% 12.1% 32.3% 956.10   960.36   2.40 0    fails
spine cleared above the arm     22.5% 6.0%  32.3% 1,209.60 960.36   2.40 0    fails
filled to 50%                   47.5% 47.3% 48.8% 3.54     3.54     0    0    passes
spine filled below the arm only 47.7% 47.8% 48.8% 956.10   3.54     0    0    fails
=============================== ===== ===== ===== ======== ======== ==== ==== ======

The stretch columns give the longest stretch without top logic along each
half. On the placed top the rules fail as follows::

  [WARNING FLW-0090] check_floorplan: utilization 24.7% is outside 45% to 55%
  [INFO FLW-0096] margin 30.00 um west, 30.00 east, 30.00 south, 30.00 north, 699 cells of 5073 um2, counted in the total only
  [INFO FLW-0096] spine 130.00 um wide: utilization 12.1% (cells 36860 um2 over 304239 um2 of rows), held to 45% to 55%
  [WARNING FLW-0090] check_floorplan: spine utilization 12.1% is outside 45% to 55%
  [INFO FLW-0096] arm 287.28 um wide: utilization 32.3% (cells 165437 um2 over 512838 um2 of rows), held to 45% to 55%
  [WARNING FLW-0090] check_floorplan: arm utilization 32.3% is outside 45% to 55%
  [INFO FLW-0097] spine north: longest stretch without top logic 956.10 um (y 1780.38 to 2736.48), held to 850.00 um
  [WARNING FLW-0090] check_floorplan: spine north holds no top logic over 956.10 um, longer than the partition's 850.00 um edge
  [INFO FLW-0097] spine south: longest stretch without top logic 960.36 um (y 30.00 to 990.36), held to 850.00 um
  [WARNING FLW-0090] check_floorplan: spine south holds no top logic over 960.36 um, longer than the partition's 850.00 um edge
  [ERROR FLW-0099] check_floorplan: 5 faults in kohala_tsg (build/kohala_tsg/place/place.odb)

The pair sums fill only the 253.5 um (north) and 249.2 um (south) of the
spine next to the arm, and the rest of each half holds no cell. The
cleared input of ``floorplan-spine-bad`` lost 1,101 cells, which also cuts
chain 17 and leaves two scan flops out of every chain, so it fails seven
counts. The target asks for the stretch fault alone.

ECO stages
----------

Release 1.2 runs the functional ECO stage on the top
(``flow/kohala_tsg/eco1.tcl``), so the demonstration of the repair stage on
a copy of the routed top was dropped from ``make signoff``. Its recorded run
on the routed top of the first full pass (see the run record of that pass)
stays as the repair stage's bad input: a setup bar of 5 ns, which no repair
reaches, stopped the stage with ``FLW-0076`` after 3 cells and 36 rerouted
nets.

The functional ECO stage stops in the same way when a miss is left after
its repair round. We ran it once from the same start as release 1.2's ECO
(0eb3cd7) with its setup bar raised from 0.05 ns to 5 ns, into a scratch
folder. It brought in the new logic as the real run does, ran the repair
round with every start cell held, and stopped::

  [INFO FLW-0099] eco: new logic routed: setup 1.060 ns, hold 0.082 ns, 1 slew, capacitance or fanout violators
  [INFO FLW-0099] eco: after the repair round: setup 1.060 ns, hold 0.082 ns, 0 slew, capacitance or fanout violators
  [ERROR FLW-0103] eco: misses remain after the repair round

The ECO level has its own scan shift (``scan-sim-kohala_tsg-eco1``, on the
ECO's final netlist with release 1.1's chain lengths), four-state reset
(``xprop-kohala_tsg-eco1``, on the patched RTL and the ECO's synthesized
netlist) and floorplan check (``kohala_tsg-eco1-check``, on the ECO's final
database). Flat timing and the clock-tree check read the top that
``TOP_FINAL`` names, which is the ECO's.

Not checked
-----------

* The stretch rule on the arm's halves, which are exactly one partition
  edge long and so can't fail it at the present sizes.

* Per-corner parasitics. The script reads sign-off's files for each corner
  once a sign-off run of the same layout has written them.
* The four-state check on the layout netlists. It ran on the RTL and the
  synthesized netlists only.
* Scan capture. The scan check covers shift alone.
* The clock trees in ``shift``. The check reads the ``func`` SDC only.
* The clock tree check on the main build, which has no routed top. There it
  stops on the missing top netlist, as it must.
