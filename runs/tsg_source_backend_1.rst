tsg_source back end, first routed sign-off
==========================================

We took ``tsg_source`` from placement through the new clock tree, routing
and finish stages to a GDS, wrote its abstract and three timing views from
the routed database, and ran the whole sign-off on it twice. The flow was at
commit 86f2e45 for both runs. The second run passed every check.

.. image:: tsg_source_routed.png

Stages
------

Setup is judged at the slow corner and hold at both. Up to global route the
wires are estimates, and from detailed route on they are extracted with the
PDK's nominal rules. Cells exclude fill. Utilization is the project's own
figure, cell area over the core less the macros and their halos.

============== ========= ========= ========= ========= ===== ====== ======= ======== ======
Stage          Setup     Setup     Hold      Hold      TNS   Over-  Router  Cells    Util.
               slow (ns) fast (ns) slow (ns) fast (ns) (ns)  flow   viol.
============== ========= ========= ========= ========= ===== ====== ======= ======== ======
place          +0.74               -0.43               0     0              20,140   54.6%
clock tree     +0.99     +2.72     +0.26     +0.10     0                    21,010
global route   +0.96     +2.71     +0.24     +0.10     0     0              21,139
detailed route +0.89     +2.71     +0.23     +0.07     0     0      0       21,139
final          +0.89     +2.71     +0.23     +0.07     0     0      0       21,139   56.7%
sign-off       +1.07     +2.78     +0.31     +0.08     0            0       21,139
============== ========= ========= ========= ========= ===== ====== ======= ======== ======

The hold miss at placement lies at the SRAMs' data and mask inputs, whose
hold times (0.37 ns at the fast corner) are far longer than a flop's. The tree builder
put 618 buffers on the 2,461 clock pins, SRAMs included, at a latency of 0.98
to 1.22 ns, and hold repair then added 93 buffers at a margin of 0.1 ns::

  [INFO CTS-0901]  Latency 983.4 - 1218.4 ps, skew 235.0 ps, largest slew at a register 138.5 ps, wire 52205 um
  [INFO RSZ-0046] Found 171 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -0.438 | -14.178 | u_memory.g_bank\[0\].u_bank.u_macro/A_DIN[22]
      final |      27 |      93 |            0 |    +0.2% |   0.101 |   0.000 | u_memory.g_bank\[0\].u_bank.u_macro/A_DIN[33]

The global route had no overflow at the adjustments of 0.65 on Metal2, 0.5
on Metal3 and 0.15 above. Antenna repair added one diode on the global
routes, and the detailed router bridged 48 more nets itself. It ended clean
after three passes in 4 s on 8 threads::

  [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 12 tracks; all have free tracks.
  [INFO GRT-0302] Inserted 54 jumpers for 48 nets.
  [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

The first run failed on one item only. Its figures had nowhere to be
compared::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for tsg_source: run once with --record, and commit it
  SIGNOFF FAIL tsg_source (not signed off): 28 passed; failed: record; not applicable: frozen, rebuilt, levels, goals, faults

The layout was rebuilt from the floorplan with the same result, and the
second run recorded its figures in ``runs/signoff.csv``::

  PASS  slack        42 of 42 items passed, 74 s
  PASS  clocks       10 of 10 items passed, 190 s
  PASS  electrical   19 of 19 items passed, 72 s
  PASS  routing      6 of 6 items passed, 237 s
  PASS  antenna      1 of 1 items passed, 27 s
  PASS  grid         7 of 7 items passed, 16 s
  PASS  ir           2 of 2 items passed, 485 s
  PASS  drc          3 of 3 items passed, 737 s
  PASS  lvs          10 of 10 items passed, 332 s
  PASS  gatesim      24 of 24 items passed, 476 s
  PASS  rtl          7 of 7 items passed, 526 s
  SIGNOFF PASS tsg_source: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Worst items of the passing run:

* setup 1.07 ns, ``A_DOUT[52]`` of bank 1 into its capture register (slow);
* hold 0.084 ns, ``host_addr[4]`` into ``u_regs.request_address[4]`` (fast);
* port skew 0.173 ns against a bound of 0.5 ns, clock slew 89 ps;
* slew 0.31 ns into ``A_REN`` of bank 1 against 0.60 ns, fanout 8 of 8;
* static drop 0.056% on VSS and 0.049% on VDD against 2%.

============================ =========== ===========
Figure                       First run   Second run
============================ =========== ===========
verdict                      FAIL        PASS
failed checks                record      none
setup slack (ns)             1.072       1.072
hold slack (ns)              0.084       0.084
router and DRC markers       0           0
placed cells                 21,139      21,139
cell area (um²)              332,247     332,247
power (mW)                   20.10       20.10
============================ =========== ===========

What was not checked
--------------------

* The design description and the testbench were working copies that are
  not yet committed on this branch, so a clean checkout of this commit does
  not reach the bench. The bench ran the partition through the top as
  ``tb.dut.u_src0`` to ``u_src3``.
* The SRAMs are black boxes in DRC and LVS, and DRC left out density.
* The drop is fed over all 59 TopMetal1 supply pins, so it leaves out the
  resistance up to the top's TopMetal2 straps. The top's own run covers that
  share.
* The timing views rest on the nominal extraction rules. The top has not yet
  been built against them.
* The flow's own slack after extraction reads 0.01 to 0.18 ns under
  sign-off's. We have not traced the difference, which errs on the safe side.
