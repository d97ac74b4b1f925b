Release 1.2 ECO: software start trigger
=======================================

Release 1.2 adds TRIG_SOFT to release 1.1's signed-off top as a functional
ECO. The RTL patch (``eco/rtl.patch``) changes the decode of both bridge
halves, the main half's read multiplexer and the D input of ``trig_q``. The
ECO stage (``make kohala_tsg-eco1``) reads release 1.1's final top,
``build/kohala_tsg/final/final.odb``, and writes
``build/kohala_tsg-eco1/final``. The runs below were made at 0eb3cd7 and
its parents on this machine, with the stage at 8 threads. The stage takes
about 10 s.

Synthesis and scan view
-----------------------

The patched top synthesized to 10,591 cells, against 10,366 for release
1.1. The difference lies all over the top, since synthesis restructures
far more than the bridge, so the ECO brings in the changed cones alone and
keeps the rest of the routed top.

The first update from the plain synthesized netlist took every scan flop
back to a plain flop and removed the scan-enable tree: 2,000 cells went,
1,781 came and 3,839 nets lost their wires. The update pairs registers by
name and takes their kind from the new netlist. The stage now reads the
start's chains in shift order (626, 624, 126 and 386 flops on chains 16 to
19) and gives the new netlist the same scan flops and chains before the
update. With that scan view, of 9,488 inputs of registers, partitions and
output ports only the four D inputs of ``trig_q`` take a new signal. The
update brought in 15 cells, removed 10 and gave 40 nets other pins. The
changed decodes of both halves reuse the nets of the gates that they
replace, so their loads keep their pins.

Port buffers and hold
---------------------

The update tied the new OR gates at ``trig_q`` to the ``trig_start`` ports
themselves and removed the ports' buffers, which the hold repair of the
route stage had made delay cells (``sg13g2_dlygate4sd3_1``). That left four
ports without a buffer and hold at ``trig_q[2]`` at -0.001 ns (fast corner,
the stage's own extraction)::

  0.68 v trig_start[2] (in)
  0.74 v _09830__eco5491/X (sg13g2_a21o_1)
  0.75   data required time
  0.00   slack (VIOLATED)

Two fixes were tried before the one that stands:

* New ``sg13g2_buf_1`` port buffers and a repair round at a hold bar of
  0.05 ns. The round mended the new paths, but it also padded the start's
  own paths under its 0.08 ns aim with 71 buffers and rerouted 187 nets.
* New port buffers that were delay cells, with a repair round only for a
  miss of a 0.02 ns bar: 21 cells added, 10 removed (the four old buffers
  among them), 55 nets rerouted, hold on the new paths 0.082 ns.

The independent review of the ECO's specification (design review V6)
pointed out that the old buffers still served. The stage now records each
input port's buffer before the update and puts a removed one back with its
name, cell and place, and moves the port's new loads behind it. Release
1.1's hold repair on those ports stands, and the four buffers are no longer
removed cells.

Route, antennas and repair
--------------------------

One new inverter was legalized 129.5 um from its pins, because the arm's
rows next to the bridge have no free site nearer once every start cell is
locked. Its path has 1.06 ns of setup slack.

The detailed router routed the 45 nets without wires with 11 violations in
its first pass and none after the second. Its antenna step found 2
violations, mended them with jumpers on 2 nets and a diode (``ANTENNA_24``)
on ``_00576_``, the net from ``u_src0/smp_valid`` that now also feeds the
new read multiplexer. The partition's abstract gives that pin's antenna
values. That is the only rerouted net that reaches a partition pin, and it
was checked alone afterwards::

  [INFO FLW-0097] eco: 0 antenna violations after the new logic is routed
  [INFO FLW-0104] eco: antenna check of _00576_ at u_src0/smp_valid: 0 violations

The new decode adds a ninth load to ``u_bridge_apb.bridge_addr[0]``, over
the kit's fanout limit of 8, so the repair round ran for that miss alone.
It added one buffer, and its route left no violation::

  [INFO FLW-0099] eco: new logic routed: setup 1.060 ns, hold 0.082 ns, 1 slew, capacitance or fanout violators
  [INFO FLW-0099] eco: after the repair round: setup 1.060 ns, hold 0.082 ns, 0 slew, capacitance or fanout violators
  [INFO FLW-0100] eco: 17 cells added, 6 removed, 0 resized, 0 moved, 45 nets routed again

The stage gives the same DEF bit for bit when it is run again from the same
start.

Cells
-----

=========================== ===== ==================================================
Change                      Cells Cells
=========================== ===== ==================================================
logic added                 15    4 ``sg13g2_a21o_1`` at ``trig_q``, and the decodes and
                                  read multiplexer (``a21oi``, ``nor3``, ``and3``,
                                  ``and2``, ``nand2``, 3 inverters, one more ``a21o``)
repair added                1     fanout buffer on ``u_bridge_apb.bridge_addr[0]``
antenna diode added         1     ``ANTENNA_24``
logic removed               6     ``_09349_``, ``_09352_``, ``_09353_`` (APB half's decode),
                                  ``_09477_``, ``_09478_``, ``_09489_`` (main half's decode)
port buffers put back       4     ``input3340`` to ``input3343``, as in release 1.1
=========================== ===== ==================================================

Sign-off
--------

``signoff run signoff/kohala_tsg-eco1.toml --record`` on the layout of
2e376e0, with the testbench patch of a3aba11 and the fault of f3af35c, gave
SIGNOFF PASS with 32 checks passed (record not applicable, since it wrote
the rows). It took about 31 minutes on a loaded machine, 12 of them for the
planted fault's bench. The frozen check against release 1.1's final DEF::

  PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 6 changes
  ports, pins, pin_order, outline, placement, clock_tree: 0 changes
  listed: 0 frozen.except names that match no change

The planted fault, a register on the soft trigger's path, failed the bench
as it must (``faults`` 1 of 1). The bench's own soft-trigger figure reads
``bench_soft_start_edges=14``.

=========================== ============= ============= =======
Figure                      Release 1.1   ECO           Target
=========================== ============= ============= =======
cells added                 --            16            30
cells removed               --            6             15
cells moved                 --            0             0
cells resized               --            0             0
nets rerouted               --            46            160
setup, slow corner          +0.956 ns     +0.956 ns
setup, fast corner          +2.253 ns     +2.253 ns
hold, fast corner           +0.098 ns     +0.098 ns
hold, slow corner           +0.369 ns     +0.369 ns
placed cells                12,271        12,282
cell area                   219,571 um²   219,678 um²
power                       117.89 mW     117.89 mW
static IR drop, VSS         0.157%        0.157%
flat setup / hold           +0.909 /      +0.909 /
                            +0.004 ns     +0.004 ns
=========================== ============= ============= =======

Sign-off counts 16 added cells where the stage counts 17, because it leaves
the antenna diode out, and 46 rerouted nets where the stage routed 45
again: the detailed router moved one neighbouring net with them. The worst
paths at both corners are those of release 1.1, so the worst slack is
unchanged to the picosecond.

The changed endpoints, from the same sign-off run's timing of the ``func``
mode (worst over each group of endpoints, in ns):

================================================ ========== ==========
Endpoints                                        Setup slow Hold fast
================================================ ========== ==========
``trig_q[3:0]`` D, from ``trig_start``           +3.410     +0.282
``u_bridge_main.bridge_rdata[3:0]`` D            +3.540     +0.275
APB half: ``pready_q``, ``pslverr_q``,           +7.125     +0.235
``req_tag_q``, ``busy_q``, ``sent_q`` D
APB half: request hold clock gate enable         +7.096     +0.408
================================================ ========== ==========

The soft trigger's own path into ``trig_q``, from the bridge's hold
registers, is bounded by the 8.68 ns maximum delay between the clocks and
has 5.872 ns to spare at the slow corner.
