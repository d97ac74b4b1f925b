Top global route: arm height and capture registers
==================================================

The top placed with +0.24 ns of setup slack but reached global route with
-0.27 ns and heavy overflow. The project's own measure at the arm's edges
read::

   [INFO FLW-0073] arm north edge: 532 nets cross in the spine, 103% of its 519 free tracks
   [INFO FLW-0073] arm south edge: 519 nets cross in the spine, 100% of its 519 free tracks
   [INFO FLW-0074] arm edges: 412 congested gcells, overflow 1613 tracks, 616 of them in the spine

Over the whole die the congestion report held 17,915 tracks of overflow in
4,066 gcells. Of these, 7,698 were horizontal in the arm between x = 550 um
and 1,400 um, and 8,548 vertical in the spine within 450 um of the arm on
either side.

Cause
-----

We read the congestion map against the placement and traced every net that
crosses the arm's edges back through its buffers to its real ends.

* The east group (final sum, noise and output registers with their cones,
  125,000 um²) did not fit the 189 um arm east of the spine, so its box ran
  from x = 497 um to the east margin at 58%. The host bus from the bridge
  in the west crossed it, and the arm has only Metal3 and Metal5 for both.
* The two capture stages shared one band 24 um tall. The placer cannot sort
  192 registers along such a band, and bits sat up to 600 um from their
  pins, so their wires ran through the spine (152 at the two edges in the
  first run with a taller arm).
* The boxes covered nearly all of the arm, and repair buffers on nets
  between boxes may stand in none of them. They were moved up to 1,231 um,
  most into the spine beyond the pair sums, and their wires crossed the
  arm's edges twice.
* Once the above were fixed, the capture port buffers showed the same fault.
  Their one region spans both margins, and some were carried into the far
  margin (2,318 um), which put 1,000 tracks of overflow into the spine.

The partitions' output pins were not the cause. They lie 145 um to 304 um
from the partition's edge that faces the arm, within their 300 um span,
and the pair sums take them straight across the spine. A pair sum box
centred on them gave 32 tracks of overflow where the box beside the arm
gave 9, so the boxes stay beside the arm and the partition's pin script
needs no change.

Fix
---

* The arm is sized so that each end group fits its own half of the arm at
  the room factor, beside the capture rows (306.18 um). The die becomes
  1,890 um x 2,543.46 um, 1.35:1 where it was 1.28:1.
* Each capture register is fixed in four rows along the arm's edge, straight
  above or below its own pin. The row on the partition's edge stays empty,
  because the grid check failed on its outer rail with registers on it.
* A group of several boxes is split by box, each placed cell taking the
  nearest. This keeps each capture port buffer in the margin of its own pin.
  The partition's placement is unchanged, bit for bit.

Results
-------

Timing is at the slow corner with 5% OCV and the SDC's uncertainty. Setup
slack is the worst over all groups. Crossing nets are counted at the arm's
north and south edges.

========================================= ============= ============= ===============
Figure                                    Before        After         After, no
                                                                      crosstalk cure
========================================= ============= ============= ===============
die                                       1,890 x       1,890 x       1,890 x
                                          2,426.28 um   2,543.46 um   2,543.46 um
arm height                                189.00 um     306.18 um     306.18 um
utilization after placement               35.4%         26.6%         25.9%
setup slack after placement               +0.24 ns      +0.95 ns      +1.34 ns
TNS after placement                       0             0             0
hold slack after placement                +0.28 ns      +0.30 ns      +0.31 ns
setup slack after global route            -0.27 ns      +0.79 ns      +0.89 ns
TNS after global route                    -1.48 ns      0             0
overflow, whole die                       17,915        854           11
overflow at the arm's edges               1,613         72            0
crossing nets, north and south            532, 519      418, 348      364, 353
standard cells after placement            13,644        13,898        13,091
========================================= ============= ============= ===============

Of the 854 tracks left, 813 lie in the spine north of the arm. Of the 418
nets that cross the north edge, 99 are capture-bus wires. The electrical
repair puts a repeater against crosstalk halfway along each ``cap_out``
wire, over the partition where the top has no rows, and the legalizer moves
it to the nearest free rows, which for bits within about 550 um of the
spine are the spine's. The last column is a local run with that cure
switched off at the top. The cure answers no limit of the project, and no
slew, capacitance or fanout violator remained without it. Its setting is the
layout tool's own, so it belongs in tools/ and is not part of this change.

Tried and dropped, each judged at global route:

* the arm at 189 um with the capture registers fixed: 4,062 tracks of
  horizontal overflow in the arm;
* the global-route adjustments of 0.65 on Metal2 and 0.5 on Metal3: 3,235
  tracks;
* a room factor of 1.6 (arm 268 um), which asks more than the placement
  density of 0.6: 5,600 tracks and -1.30 ns;
* blocking the spine rows beyond the pair sums: 803 tracks and -0.49 ns,
  because the repeaters then stood far from their wires.

Open
----

* With the crosstalk cure on, 854 tracks remain in the spine, and the north
  edge takes 81% of the spine's free tracks against the 60% of the plan.
  Without it both edges stay near 70%, the ``scan_en`` tree (25 branches at
  each edge) and stray capture port buffers making up the rest.
* The capture port buffers still land up to 350 um from their pins along
  the 30 um margin. Fixing each under its pin, as the registers are, would
  end the last capture wires in the spine.
* Utilization is 26.6%, below the 50% starting figure, because the arm is
  set by its tracks. The floorplan check now holds the top to 25% to 55%.
* Detailed route, the clock tree, hold at the fast corner and the power
  grid's IR drop over the taller arm were not run.
