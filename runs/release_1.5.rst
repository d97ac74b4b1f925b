Release 1.5 sign-off
====================

Release 1.5 is a metal-only fix of release 1.4's routed top: one start
trigger per 38.4 MHz reference cycle of request, from a two-bit phase
register per source, and ID 0x4B540002. It is made in the top's spare cells
and changes the metal and via layers alone. The partitions are release
1.4's, with their sign-off. The tables below are from the fix's sign-off run
on the main build with ``--record``, which added its rows to
``runs/signoff.csv``, and from the project's checks on the same build. The
release run is ``make signoff`` in a fresh clone of commit d788377,
followed by ``signoff run --release`` at the three configurations (section
"Release run" below).

Fix stage
---------

The stage (``eco/metal_fix.tcl``) read release 1.4's final top, after its
GDS and the partition's had been compared with the record of release 1.4's
signed-off GDS (``eco/release_1.4_layers.csv``, 73 layers of both levels,
all equal). Its log gave::

   [INFO FLW-0174] eco: 37 spares taken, 96 nets touched
   [INFO FLW-0179] eco: 102 nets with other wires than before
   [INFO FLW-0182] eco: worst setup slack 1.081 ns
   [INFO FLW-0182] eco: worst hold slack 0.057 ns

The detailed route of the touched nets took under a second and left no
violation and no antenna fault, with no cell added. The fixed GDS differs
from the record in Metal1 to Metal5 and Via1 to Via4 alone.

Two attempts came before it, both on the same day:

* The first routed the touched nets after ``set_routing_layers -signal
  Metal2-Metal5`` for the whole design. The router then rerouted every
  capture bus net that had wire on TopMetal1 (445,647 um in release 1.4,
  none after), and left 382 violations and 569 changed nets. The stage now
  keeps the design's layers and bounds the touched nets alone, and checks
  before and after that none of them reaches TopMetal1.
* The second mapped the change onto ``mux2``, ``xor2`` and ``buf_4``
  spares, and passed timing. Those kinds stand once in a cluster, so taking
  them left the west end without a ``mux2`` within 160 um, against the
  design review's R36. The fix now takes flops, NAND2, NOR2 and inverters
  alone, at most one of a kind from a cluster.

Sign-off
--------

================================ ================================
Figure                           ``kohala_tsg-eco2``
================================ ================================
verdict                          SIGNOFF PASS, 32 passed
power, stream window             120.22 mW (goal 130.189 mW)
setup, slow corner               +1.126 ns
hold, fast corner                +0.077 ns, ``trig_start[2]``
                                 to ``trig_q[2]``
``clk_main`` port skew, slow     0.302 ns (0.5 at most)
clock slew                       144.92 ps at a taken flop's clock
                                 pin, typical corner (150 at most)
static IR drop                   0.127% VDD, 0.159% VSS
frozen                           11 of 11: base layers, ports,
                                 pins, pin order, outline, clock
                                 tree with the 8 phase registers
                                 as new sinks, TopVia1, TopMetal1,
                                 TopVia2, TopMetal2
cells added, removed, moved,     0, 0, 0, 0
resized
nets rerouted                    102 (150 at most)
coverage, lines and branches     99.5%, 99.1% (patched RTL)
mutants, all and control         93.3%, 95.0% (patched RTL)
planted faults                   3 of 3 caught by the bench
run time                         about 2,200 s, beside a CI run
================================ ================================

The planted faults were caught as follows: the phase registers held at 0
by ``echo_sat+held_request`` (TRIG_IGNORED 2 where 0 was expected), the ID
left at 0x4B540001 by ``reset_main+reset_held``, and release 1.4's register
on the soft trigger by ``noise+soft_held``. The mutant survivors are
release 1.4's three (``u_memory.command_valid`` without its reset,
``fetch_valid`` held at 1, and ``state == READY`` held at 1 in the
read-ahead's decode), and the draw put none into the fix's logic.

The clock slew at the phase register of c03, 144.92 ps at the typical
corner, is 5 ps within sign-off's bound. The eight phase registers hang on
leaves up to about 200 um away, the nearest with room and a close arrival,
and c03's is the farthest.

Project checks
--------------

On the main build at d788377 ``make -k own-checks`` passed all 25 checks in
128 s, with the fix's five among them: ``top-final-check`` (37 spares
taken, 139.08 um for every kind), ``fix-spares-bad`` (a taken spare left
off the list, and the one ``mux2`` of four clusters taken: 422.76 um),
``equiv-eco2`` (EQUIVALENT from the three resets), ``eco2-masks`` and
``eco2-base-bad`` (one Activ shape of a fill cell moved by 5 nm stopped the
comparison). Scan shift passed every chain with chain 17 at 635 flops, the
four-state reset check passed the patched RTL, its synthesis and the fixed
netlist, flat timing gave setup +1.077 ns and hold +0.071 ns at
``dac_data``, and the clock-tree check gave ``clk_main`` 0.421 ns of skew at
the slow corner over 12,202 registers. ``make handoff handoff-checks``
wrote the views from the fixed top and passed.

Release run
-----------

``make signoff`` ran in a fresh clone of commit d788377 with an empty home
folder, on 2026-12-24, in a folder beside the specification's lock. It
built both levels from the RTL to GDS and the metal fix on release 1.4's
top, the hand-off views from the fixed top, the three sign-off runs and the
project's own checks, in 4,567 s, and exited with 1::

   SIGNOFF PASS tsg_source: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kohala_tsg: 32 passed; not applicable: frozen, rebuilt

The third run, ``kohala_tsg-eco2``, did not finish: its bench build was
killed for want of memory (``c++: fatal error: Killed signal``), so bench,
power, IR drop and one gate-level run ended in ERROR. The cause was ours. A
``signoff run --release`` of the partition had been started beside it in
the same clone, and the two runs' bench builds, about 6 GB each, ran the
machine out of memory; that partition run failed on coverage the same way.
We stopped the broken run during its faults step and ran nothing beside
the release runs after that. Before it stopped, the run had passed its
layout, timing, equivalence, frozen, coverage and mutant checks with the
figures of the main build.

Every project check passed and each bad input failed as it must: the
hand-off views from the fixed top and their checks, scan shift with chain
17 at 635 flops, the four-state reset check on the patched RTL, its
synthesis and the fixed netlist, flat timing (setup +1.077 ns at the slow
corner and hold +0.071 ns at ``dac_data`` at the fast corner, in ``func``
and ``shift``), the clock trees (``clk_main`` skew 0.421 ns at the slow
corner over 12,202 registers), ``top-final-check``, ``fix-spares-bad``,
``equiv-eco2``, ``eco2-masks``, ``eco2-base-bad`` and release 1.4's checks.
The rebuilt start equalled the record of release 1.4's GDS on all 73
layers. The clone's fixed DEF, netlist and GDS, and both levels' release
1.4 GDS, are equal byte for byte to the main build's.

``signoff run --release`` then ran at the three configurations in the same
clone, one after the other and with nothing else running, each with an
``--out`` of its own::

   SIGNOFF PASS tsg_source: 30 passed; not applicable: frozen, rebuilt, levels, faults   (675 s)
   SIGNOFF PASS kohala_tsg: 32 passed; not applicable: frozen, rebuilt                  (1,225 s)
   SIGNOFF PASS kohala_tsg-eco2: 33 passed; not applicable: rebuilt                     (1,505 s)

The fix's release run compared the lock and the record (``record`` 21 of
21 items), so its figures equal those of the main build above, and its
three planted faults were caught again. Release 1.4's top passed by its own
configuration from the same commit. Nothing stands in ``signoff/pending``.


CI
--

CI in a clean clone of 2f681d7 with an empty home passed 17 steps, 0
failed, in 1,284 s (1,287 s with the package step). It ran beside the
release run's sign-off of ``kohala_tsg``, so every lane was slower than on
a quiet machine:

============================== =========== ===================================
Lane                           Time        Steps
============================== =========== ===================================
partition bench                1,122 s     ``bench-tsg_source``
top bench                      1,283 s     ``bench-kohala_tsg``
flow, then the fix's bench     about 850 s synthesis to the early sign-off runs
                                           (about 80 s), ``bench-eco2`` (774 s)
============================== =========== ===================================

An earlier clone of f31c789, beside the fix's recorded sign-off run, put
the fix's bench after the partition's in one lane, which then took
1,723 s; the fix's bench moved to the flow lane for that reason. On a quiet
machine the top's bench took 1,008 s in release 1.4, and it stays the
longest lane.
