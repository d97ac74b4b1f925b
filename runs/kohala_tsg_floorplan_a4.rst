Floorplan, fourth attempt: pins facing the arm
==============================================

The first three attempts (``runs/kohala_tsg_floorplan_a1.rst`` to ``a3``)
kept every partition signal pin on the partition's inner long edge, so the
samples, host bus and read data of all four partitions ran along a vertical
spine, and each overflowed there within the outline goal. This attempt
turns the partition's pins to face the arm, stacks both banks on the
partition's outer edge and drops the spine. The RTL is that of the freeze
(f74e6eb). Each row below is a run of the flow from the row above with one
change, at the commit that holds it or in the working copy before it.
Global-route figures count tracks over the adjusted capacity. Setup is the
worst slack at the slow corner.

Partition
---------

=================================================== ================= ========================================
Change                                              Global route      Result
=================================================== ================= ========================================
banks stacked, bank 0's capture registers in a      326 tracks on     routed clean; eco stage: setup +0.262 ns
region in the strips at the gap's level             231 edges         and ``A_DOUT[33]`` of bank 0 at 0.07 pF
                                                                      against 0.064 pF (fast), which the stage
                                                                      could not mend
channel of three rows in the gap for those          557 on 308        placed setup +0.78 ns (reset recovery
registers, as a region                                                through a repair chain); 4 router
                                                                      violations where the channel's rails
                                                                      stopped 0.08 um short of the strips'
strip rows beside bank 0 removed, channel rows      12 on 11          eco stage setup +0.945 ns, hold
joined to the strips'                                                 +0.078 ns; sign-off ``clocks`` fails,
                                                                      port skew 0.714 ns against 0.5 ns
planned reset and scan enable trees                 12 on 11          placed reset recovery +3.54 ns; port
(db3b92a)                                                             skew 0.644 ns
bank 0's registers fixed under their pins, clock    12 on 11          tree skew 510.7 to 158.6 ps; ``clocks``,
gates at the middle of their registers (f6bf207)                      ``slack`` and ``electrical`` pass, setup
                                                                      +1.237 ns
rows one site in from the west edge (fd6eeda)       12 on 11          abstract's supply pins on TopMetal1 alone;
                                                                      tree skew 143.5 ps; SIGNOFF PASS
=================================================== ================= ========================================

The first layout's read path shows why bank 0's capture registers must
stand at its pins: the macro's read takes most of the cycle, and the
repair buffers that carried the data 400 um to the strips could not be
legalized any nearer::

   1.11 ^ u_memory.g_bank[0].u_bank.u_macro/A_CLK
   8.00 ^ u_memory.g_bank[0].u_bank.u_macro/A_DOUT[32]
   8.91 ^ u_memory.capture[0][32]$_DFFE_PN0P_/D
   0.26   slack (MET)

With the registers in an exclusive region, the tree builder could place its
buffers only outside the channel. One gate's leaf buffer stood in the west
strip at x = 43 um and drove registers at x = 260 um; sign-off read::

   fail port_skew/func/slow_1p08V_125C/clk_main: 0.71447 ns (at most 0.5),
        u_memory.capture[0][21]$_DFFE_PN0P_/CLK at 1.795, mean 1.081

With the strips beside bank 0 open, the placer filled the west one with the
drift accumulator's registers, whose wires then ran down the strip beside
bank 1 with bank 0's, and the route stage's global route was 1,939 tracks
over (731 edges), all in the strips.

Top
---

=================================================== ================= ========================================
Change                                              Global route      Result
=================================================== ================= ========================================
plan's places: ``u_src1`` NE, final sum boxed at    947 over 465      placed setup +0.81 ns; routed clean,
the east end                                        gcells            setup +0.608 ns, hold +0.098 ns
pair partitions share a column (``u_src1`` SW)      199 over 138      placed setup +1.28 ns
reset and scan enable trees, capture buffers        199 over 138      clk_cap setup +0.64 to +0.99 ns
sized for their wires                                                 (``cap_in`` buffers ``sg13g2_buf_4``,
                                                                      ``cap_out`` ``sg13g2_buf_8``)
final sum left to the placer (f6bf207)              7 over 6          placed setup +1.90 ns; sign-off: setup
                                                                      +0.856 ns, hold +0.092 ns; legality check
                                                                      crashed on the empty row band; 100
                                                                      capture wires beside the partitions
capture tracks clear of the top's straps, blocked   8 over 8 at       route stage's global route without
rows in the west margin (fd6eeda)                   placement         overflow; 115 capture wires beside
                                                                      the partitions
Metal2 and Metal4 blocked beside the partitions     8 over 8 at       all 384 capture wires on TopMetal1;
(ea7c64b)                                           placement, none   eco stage setup +1.060 ns, hold
                                                    at routing        +0.082 ns
=================================================== ================= ========================================

With ``u_src1`` NE as the plan had it, each pair sum adds two partitions on
the same side of the arm, whose sample bits stand mirrored about the die's
centre line. Every bit then ran horizontally to the centre, and the global
route was congested over 465 gcells there. The RTL pairs ``u_src0`` with
``u_src1`` and ``u_src2`` with ``u_src3``, so the pairs now share columns and
each bit of a pair meets across the arm at one x.

The open placer's legality check, which sign-off runs, stopped on the top
whose rows left the heights beside the partitions empty::

   RESULT 1 vector::_M_range_check: __n (which is 346) >= this->size() (which is 69)

Rows one site wide at every such height made it pass. The top keeps its
west margin's rows, under a placement blockage, so that every height has a
row.

The capture tracks were first chosen clear of the partitions' straps only.
Where a top strap stood on such a track in the arm, the router took the
wire round the partition through the margin on Metal2, as for::

   - cap_out[174] ( PIN cap_out[174] ) ( output3826 X ) + USE SIGNAL
     NEW Metal2 ( 1832640 1389360 ) ( * 2537640 )

With the top's straps allowed for, 115 wires still went beside the
partitions on Metal2 and Metal4, through the margins and the column gap.
With those two layers blocked there, ``scripts/capture_tracks.py`` reads on
the routed top::

   long vertical wires: 384 on TopMetal1, 0 on lower layers
   TopMetal1 pieces: 529 on the track grid, 6 off it

The six pieces off the grid are short vertical runs of arm nets. The grid
stage stops if a top strap stands on a capture track. Run once with the
floorplan's strap prediction taken out (``TOPMETAL1_PITCH`` of 1,000 um at
the floorplan stage only), it stopped as it must::

   [ERROR FLW-0068] 128 TopMetal1 straps stand on capture bus tracks

Blocking Metal3 and Metal5 beside the partitions as well failed the route
stage's global route at the arm's west end, where the gcells on the arm's
edge lost their capacity for the scan wires along it.

Outcome
-------

========================== ========================== ==========================
Figure                     ``tsg_source``             ``kohala_tsg``
========================== ========================== ==========================
outline                    898.72 x 1,145.56 um       1,849.92 x 2,555.28 um
die area (goal)            1,029,538 um² (1,030,000)  4,727,064 um² (4,800,000)
utilization, placed        55.5% of rows              52.2% of the arm's rows
global route, placement    12 tracks on 11 edges      8 tracks on 8 gcells
global route, route stage  12 tracks on 10 edges      none
========================== ========================== ==========================

The sign-off figures of both levels are in ``runs/release_1.1.rst``. The
picture of the routed top is ``runs/kohala_tsg_routed.png`` and of the
partition ``runs/tsg_source_routed.png``. Neither level was judged for
metal density, which sign-off's DRC does not check (design review U1).
