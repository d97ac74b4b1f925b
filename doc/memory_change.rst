Kohala-TSG memory change
========================

Each source plays its packet from a chip memory of 32,768 chips at two bits
a chip, that is 1,024 words of 64 bits. The architecture held them in one
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` per source. The new memory release
withdraws that shape, so each source now holds its chips in two
``RM_IHPSG13_1P_512x64_c2_bm_bist`` banks, eight macros in the die. The
address map at the APB port, the registers and the latency are unchanged.
These notes describe release 1.1. Release 1.2 added the software trigger
TRIG_SOFT at the top, and release 1.3 gates clocks in the partition's
read-ahead and other units. Neither changes the memory, its read path or
the latency, so the figures below stand as measured in release 1.1.

Banks and bank select
---------------------

Bit 9 of the memory word address, which is bit 14 and the top bit of the
chip address, selects the bank. Bank 0 holds chips 0 to 16,383 and bank 1
chips 16,384 to 32,767. At the APB port this is bit 12 of the byte address,
so bank 0 lies at 0x2000n to 0x2000n + 0xFFF and bank 1 at 0x2000n + 0x1000
to 0x2000n + 0x1FFF. The host writes 32 bits at a time through the macro's
bit mask. Each bank sits behind the wrapper ``tsg_sram_bank``, which ties
the BIST inputs to 0 and ``A_DLY`` to 1, so the macros are tested only
through the APB port.

Read path
---------

At the slow corner the kit gives the 512x64 macro a read access of 6.42 to
6.73 ns of the 8.68 ns period by its timing view (7.27 ns for the withdrawn
1024x64), 6.9 ns with the late derate. A bank mux behind ``A_DOUT`` would
add the wire between the banks to that read. Each bank's ``A_DOUT``
therefore goes straight into a capture register at its pins, and the bank
mux is registered one cycle later.

============================================= ===========================
Register stage                                Edge after the fetch
============================================= ===========================
command register (address, enable, write)     1
macro read                                    2
capture register, one per bank                3
bank mux register                             4
unpacker into the chip FIFO                   5
============================================= ===========================

A read thus costs four cycles from the fetch to the bank mux register, one
more than a single macro with the same capture register would need. The
read-ahead absorbs it. The chip FIFO is 64 chips deep, and ARMING (12
cycles) fills the FIFO and the chip window before a source reports READY,
so no memory read lies between a trigger and the first sample. A host access is acknowledged
2 to 8 cycles after its request.

In the release run ``release_1.1`` the worst setup path of the partition is
the read of bank 1, ``A_DOUT[40]`` into its capture register in the band
under the bank, with 1.165 ns of slack at the slow corner. The other side of
the macro is hold. The SRAM data and mask inputs need 0.37 ns of hold at the
fast corner. In run ``tsg_source_backend_1`` at 86f2e45 the hold misses
after placement lay on those inputs, and hold repair added 93 buffers.

Area and floorplan
------------------

The figures below come from the kit's LEF views and the partition's
floorplan derivation (Kohala-TSG specification, section "Floorplan"). No
layout with the withdrawn macro was made, so its column is derived with the
same keep-out rules only.

=============================== ===================== =====================
Figure                          One 1024x64           Two 512x64
=============================== ===================== =====================
macro size                      784.48 x 336.46 um    2 x 784.48 x 191.34 um
macro area per source           263,946 um²           300,205 um²
keep-out                        286,765 um²           340,038 um²
partition core height           1,084.86 um           1,141.56 um
=============================== ===================== =====================

The two banks cost 36,259 um² more macro area per source (14%) and
53,273 um² more keep-out, 56.70 um (15 rows) of partition height at the
partition's width of 898.72 um. Both banks stand on the partition's outer edge in R0 with
their pins facing down, bank 1 a 20 um gap below bank 0, and the logic runs
from them toward the pin edge that faces the arm. Bank 1's capture register,
the bank mux and the command registers stand in a band under bank 1's
pins. Bank 0's pins face the gap between the banks, which holds three rows
for its 64 capture registers, each fixed under the pin that it captures,
and bank 0's other wires run across the gap and down the strips beside
bank 1. The macros block Metal1 to Metal4, and Metal5 straps cross their
Metal4 supply pins.

Trigger-to-first-sample latency
-------------------------------

The testbench's ``latency`` run plays three packets on each source alone
(two random ones with loops, drift and echoes, and one that saturates every
lane), then the saturating packet on all four at once. It checks that
``dac_frame`` follows the trigger's edge by 11 cycles and prints the figure
for each source. The whole sign-off runs of both levels in
``release_1.1`` ran it on the RTL and, from three random start states and from all ones, on the synthesized and routed netlists.
The first round of the top's RTL run printed::

  source 0: 344 chips, loop 108+228 x3, offset 19387, echoes 32/7/7 32/7/7, latency 11
  source 1: 208 chips, loop 102+79 x1, offset 673, echoes 26/-2/4 22/1/-8, latency 11
  source 2: 283 chips, loop 7+264 x2, offset 1571, echoes 16/-4/-4 21/-8/6, latency 11
  source 3: 220 chips, loop 8+102 x1, offset 5531, echoes 14/4/-5 21/0/-8, latency 11
  FIGURE max_start_latency 11

=================================== ======== ======== ======== ========
Design under test                   Source 0 Source 1 Source 2 Source 3
=================================== ======== ======== ======== ========
RTL                                 11       11       11       11
partition netlists, top RTL         11       11       11       11
top netlist, partitions RTL         11       11       11       11
=================================== ======== ======== ======== ========

Every packet of every run gave 11 cycles against the frozen limit of 14.
The all-source case is checked against 11 but is not printed per source.
Sign-off records the largest value as ``bench_max_start_latency`` (11, goal
at most 14) at both levels.

Absence of the withdrawn shape
------------------------------

* ``make kit`` copies only the 512x64 views from the PDK into the run-time
  kit and stops if any copied file names the 1024x64 macro.
* ``make check-1024`` reads every netlist of both levels (synthesized,
  placed, final and the sign-off layout netlists) and fails on any module
  or instance whose name contains ``1024x64``. ``make check-1024-bad`` runs
  it on a netlist that holds one and expects it to fail. Both run in CI and
  in ``make signoff``, and in ``release_1.1`` the check
  passed on 12 netlists.
* ``make check-1024-views`` reads the hand-off netlists, LEF, Liberty and
  GDS cell names of both levels and fails on any name with ``1024x64``.
  ``make check-1024-views-bad`` gives it a LEF, a Liberty and a GDS that
  hold the name, and each must fail. ``make signoff`` runs both.
* The sign-off configuration of each level names only the 512x64 macro.
