Top floorplan, second attempt: the combiner across the arm
==========================================================

Commit 769dd69 holds this attempt, reverted by b2834db. It builds on the
first attempt (``runs/kohala_tsg_floorplan_a1.rst``).

Idea
----

* The whole combiner stands in the spine across the arm. Each pair sum
  takes the stretch of the spine where its partitions' sample pins are, and
  the final sum, the host bridge's main half and the noise control take the
  stretch between the two pair sums, across the arm. The noise generators
  fill the rest of the spine, six on each side.
* The arm carries only the capture rows, the APB half at its west end and
  the output registers at its east end. It is as tall as those end boxes
  need at the room factor (14 rows, 52.92 um), and the spine takes the rest
  of the outline's area.
* The partition's pins are regrouped on its inner edge: clock, host,
  trigger and scan pins in the 250 um next to the arm, and the sample
  outputs in the 300 um beyond, so that the pair sums meet their pins.
* The host bridge keeps two copies of ``NOISE_SEED``, one for each half of
  the generators, so that synthesis can no longer share seed logic across
  the arm.

Steps and figures
-----------------

Each row is a run to global route from the row above, with one change.
Overflow is the congestion report's total over the die. Slack is at the
slow corner with OCV and uncertainty.

=================================================== ============ ============= ========
Change                                              Overflow     Setup slack   Spine
                                                    (tracks)     at global     width
                                                                 route
=================================================== ============ ============= ========
pair sums beyond a centred combiner box,            48,524       -6.57 ns      130 um
partition's pins unchanged
partition's pins regrouped, pair sums at their      35,741       -6.43 ns      130 um
sample pins
one seed copy for each half of the generators       11,923       -0.07 ns      130 um
(RTL)
spine from the outline's area, Metal2 and Metal3    8,103        -0.07 ns      135 um
held back 15% instead of 30%
placement driven by routability too                 7,716        0.00          135 um
combiner box reaching 200 um along the arm          8,035        0.00          135 um
capture pins 150 um clear of the spine              9,019        -0.01 ns      135 um
sample pins 400 um to 700 um from the arm           14,446       -1.18 ns      135 um
=================================================== ============ ============= ========

Die 1,895 x 2,532.12 um (4,798,367 um², 1.34:1), utilization at floorplan
47.2% (spine 45.5%, arm 53.2%), 49.6% after placement.

Detailed route was tried once on the routability-driven run with the capture
pins clear of the spine, with the global router allowed to leave
congestion (a local change, not committed). The router stopped after ten
passes with 2,357 violations and 290 antenna faults::

   [INFO DRT-0199]   Number of violations = 16867.
   [INFO DRT-0199]   Number of violations = 10870.
   [INFO DRT-0199]   Number of violations = 6019.
   [INFO DRT-0199]   Number of violations = 2357.
   [INFO FLW-0060] router violations: 2357

Cause
-----

The overflow left is vertical, in the spine between the two pair sums::

   [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 145% near (950.4, 1281.6) um.

We summed the vertical guide length of every net in the spine between
1,000 and 1,530 um (``scripts/top_cuts.py`` groups, on the guides of the
run with the capture pins clear of the spine): 422,900 um against about
250,000 um of tracks.

=================================== =======
Nets                                Share
=================================== =======
host bridge (host bus, seed copies) 16%
partitions' host read data          12%
pair sums                           27%
final sum and unnamed gates         30%
noise                               8%
capture, APB, scan, clocks          7%
=================================== =======

Every net of the combiner and of the host interface runs along the spine
there, and the spine cannot be wider: at 135 um it holds its logic at
45.5%, the bottom of the range, and the outline leaves no more width.

Seed copies, the partition's pin groups and routability-driven placement
each helped. The seed copies are an RTL change made for this floorplan
alone, so they were reverted with it.
