kohala_tsg back end, first routed sign-off
==========================================

We took the top from placement through the clock tree, routing and finish
stages to a GDS merged with the partition's, and ran the whole sign-off of
both levels on it. The layouts signed off are those of commit 53ba3b8. The
partition's layout is the same as at d86c070, and the new shared stage
scripts leave it unchanged, bit for bit in its DEF. The top uses the
partition's own stage scripts with its settings in ``flow/kohala_tsg.mk``,
and reads the partition's slow and fast timing views as corners of their
own.

.. image:: kohala_tsg_routed.png

Stages
------

Setup is judged at the slow corner and hold at both. Up to global route the
wires are estimates, and from detailed route on they are extracted with the
PDK's nominal rules. Timing rests on the partition's timing views, so
figures inside the partitions are left out here and appear under flat timing
below. Cells are the top's own and exclude fill. Overflow counts gcell edges
over the adjusted capacity.

============== ========= ========= ========= ========= ===== ====== ======= ======== ======
Stage          Setup     Setup     Hold      Hold      TNS   Over-  Router  Cells    Util.
               slow (ns) fast (ns) slow (ns) fast (ns) (ns)  flow   viol.
============== ========= ========= ========= ========= ===== ====== ======= ======== ======
place          +1.09               +0.30               0                    13,094   25.0%
clock tree     +0.93     +2.12     +0.34     +0.10     0                    13,566
global route   +0.54     +1.96     +0.34     +0.09     0     9                    
detailed route +0.81     +2.02     +0.33     +0.09     0            0       13,874
final          +0.81     +2.02     +0.33     +0.09     0            0       13,874   26.0%
sign-off       +0.69     +2.12     +0.36     +0.11     0            0       13,874
============== ========= ========= ========= ========= ===== ====== ======= ======== ======

Clock tree
~~~~~~~~~~

The tree builder takes each partition's clock pin as a sink with the
insertion delay of its view, so it balanced the pin against the top's
registers by the view's latest clock tree path (0.87 ns earliest and 1.26 ns
latest at the slow corner). Its own report counts the pins without that
delay, which gives the wide spread on ``clk_main``::

  [INFO CTS-0010]  Clock net "clk_main" has 1254 sinks.
  [INFO CTS-0901]  Latency 526.0 - 1931.7 ps, skew 1405.7 ps, largest slew at a register 115.5 ps, wire 32665 um
  [INFO CTS-0901]  Latency 308.2 - 324.4 ps, skew 16.2 ps, largest slew at a register 77.4 ps, wire 1685 um
  [INFO CTS-0901]  Latency 787.0 - 826.2 ps, skew 39.2 ps, largest slew at a register 82.0 ps, wire 12219 um

Every clock got a tree, ``clk_apb`` with 126 registers being the smallest,
so no clock needed a buffer by hand.

With the tree balanced to the latest path, the partitions' registers
arrived early on average. In flat timing they outnumber the top's registers
ten to one and set the mean arrival that the port budgets count from. The
project's flat timing check then found the top's trigger register short of
hold by 0.022 ns at the fast corner, from ``trig_start[2]`` into
``trig_q[2]``.

We now put two ``sg13g2_buf_4`` ahead of each partition clock pin after the
tree (``flow/kohala_tsg/clock_tree.tcl``), which moves the pins from about
0.51 ns to 0.77 ns at the slow corner. The mean arrival at the registers of
each group, read flat from the extracted layouts:

========================= ============ ============ ============ ============
Group                     Slow, before Slow, after  Fast, before Fast, after
========================= ============ ============ ============ ============
top registers (1,250)     1.819 ns     1.824 ns     0.832 ns     0.826 ns
partition registers       1.527 to     1.783 to     0.710 to     0.818 to
(2,988 each)              1.533 ns     1.787 ns     0.714 ns     0.821 ns
flat hold, fast corner    -0.022 ns    +0.046 ns
========================= ============ ============ ============ ============

Routing
~~~~~~~

The partition's abstract carries the gate area and the partial antenna
ratio of every input pin, so the router's antenna check sees the gates that
a long top wire reaches inside a partition. We first placed a diode beside
each of the 220 partition inputs, and the route was clean with them and
without them, so they were dropped. The router mended the rest with jumpers
and 55 diodes::

  [INFO GRT-0302] Inserted 261 jumpers for 270 nets.
  [INFO GRT-0015] Inserted 39 diodes.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

Signals stay on Metal2 to TopMetal1 and TopMetal2 carries only the grid. The
last global route left 9 gcell edges one track over the adjusted capacity.
Eight lie in one column at x = 1,775 um between y = 29 um and 86 um, by the
south edge, and one in the spine north of the arm. We did not trace them
further. The detailed router took them up in its first passes.

The top's GDS reads the partition's GDS after the cells' and the SRAM's.
Read as before, every cell that both files hold was drawn twice (a top of
55.2 MB with each cell's shapes doubled). The merge now keeps the first
layout of a cell, and the partition's own GDS is unchanged by it.

Sign-off
--------

The partition was signed off first on the same GDS and RTL, since the
top's ``levels`` check needs its verdict. Its first run failed on the
coverage build of the bench alone. The project lists that build as open,
and the second run ended OPEN::

  ERROR coverage     1 of 2 items passed, 330 s
          error run: make exited with 2: /tmp/ccGumd96.s:829195: Error: symbol `_ZZ51Vbench___024root___eval_initial__TOP__Vtiming__3__1P16Vbench___024rootENKUlvE_clEv' is already defined
  SIGNOFF OPEN tsg_source (not signed off): 27 passed; open: coverage; not applicable: frozen, rebuilt, levels, goals, faults, record

A run of the top's layout, logic and timing checks on the first routed top
failed two items::

  FAIL  structure    6 of 7 items passed, 13 s
          fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
  FAIL  electrical   17 of 19 items passed, 100 s
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input4305/X 328.6 fF (at most 300)

``input4305`` is the port buffer of ``cap_in[191]``, whose wire crosses the
partition from the south edge to its capture register in the arm. Sign-off
extracts the slow corner with the maximum RC rules, about 11% above the
nominal rules that the flow uses, and the flow had met the limit with
nothing to spare. The top's repair after global route now keeps 15% of
each capacitance limit in hand.

The unread address bits are by design. The APB slave takes word accesses
and ignores bits 1:0 of the byte address, as the Kohala-TSG interface
states, but the configuration lists only ``apb_penable`` as an unread
input. The item stands in ``signoff/pending``.

The whole run of the top then passed every check that it could judge. It
ended OPEN on the two listed items and on ``levels``, which stays open while
the partition's own run is OPEN::

  OPEN  structure    6 of 7 items passed, 9 s
  OPEN  coverage     1 of 2 items passed, 483 s
  OPEN  levels       0 of 1 items passed, 0 s
          fail tsg_source: build/signoff/tsg_source/report.json says OPEN [open: listed at the block's level]
  SIGNOFF OPEN kohala_tsg (not signed off): 27 passed; open: coverage, structure, levels; not applicable: frozen, rebuilt, faults, record

Once the bench's coverage build compiled again, both levels were run whole
once more on the same layouts. The partition passes, and the top is open on
the unread address bits alone::

  SIGNOFF PASS tsg_source: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  PASS  coverage     3 of 3 items passed, 603 s
  PASS  drc          3 of 3 items passed, 701 s
  PASS  lvs          10 of 10 items passed, 706 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN kohala_tsg (not signed off): 29 passed; open: structure; not applicable: frozen, rebuilt, faults, record

Worst items of the top's last run:

* setup 0.69 ns, ``u_cap_stage2.cap_q[189]`` to ``cap_out[189]`` (slow);
* hold 0.107 ns, ``u_final_sum.sample[48]`` into the scan input of
  ``u_output.dac_data[53]`` (fast);
* port skew 0.154 ns on ``clk_main`` against 0.5 ns, clock slew 78 ps;
* capacitance 292.3 fF at the buffer of ``cap_in[184]`` against 300 fF;
* static drop 0.27% on VSS and 0.16% on VDD against 1%, with the
  partitions' 95.0 mW of their own run counted in;
* coverage 99.5% of lines and 99.1% of branches, mutants 27 of 30 and 19
  of 20 caught.

Flat timing of the routed levels (``make flat-timing``) meets setup and
hold at both corners in both modes, the worst being hold at the fast corner
(+0.046 ns). The clock tree check of both levels passes (``clk_main`` skew
0.401 ns and insertion 2.128 ns at the slow corner, against 0.5 ns and
2.5 ns), and the scan shift passes through all 20 chains of the routed
netlists.

============================ ============= ============= ============= =============
Figure                       Top, partial  Top, whole    Top, whole    Partition,
                             first layout  run 1         run 2         last run
============================ ============= ============= ============= =============
verdict                      FAIL          OPEN          OPEN          PASS
failed or open checks        structure,    structure,    structure     none
                             electrical    coverage,
                                           levels
setup slack (ns)             0.544         0.691         0.691         1.280
hold slack (ns)              0.109         0.107         0.107         0.066
worst capacitance (fF)       328.6         292.3         292.3
router markers               0             0             0             0
DRC markers                  not run       0             0             0
placed cells                 13,813        13,874        13,874        23,698
cell area (um²)              226,938       227,061       227,061       385,110
power (mW)                   25.6 (top     120.6         120.6         23.76
                             alone)
============================ ============= ============= ============= =============

What was not checked
--------------------

* DRC at the top ran the kit's main rules only (``[decks] extra_rules =
  false``), as a release does at this size. The partition's run covered the
  extra rules on its own GDS.
* The partitions are black boxes in the top's LVS and DRC, taken as right
  from their own passing run on the same GDS.
* The alignment of the clock pins is set by a count of buffers measured on
  this layout, not computed by the flow. A partition whose internal clock
  tree changes needs the flat figures above read again.
