Top cuts of the routed floorplan at 8eb7a79
===========================================

Before the floorplan was changed for the outline goal, we counted the nets
that cross each cut of the routed top of the whole sign-off run at 8eb7a79
(``runs/kohala_tsg_backend_2.rst``), against the free tracks of each layer
on the cut. ``scripts/top_cuts.py`` reads the routed DEF, takes each routed
segment that passes the cut, and names a net's group by the modules of the
cells at its ends, followed through buffers and inverters. Free tracks are
the layer's tracks on the cut less those under supply wires. Vias of the
supply stacks are not subtracted, so the figures are about 10% above the
free tracks that the floorplan counts (519 in the spine).

::

   python3 scripts/top_cuts.py build/kohala_tsg/final/kohala_tsg.def

Die 1,890 x 2,766.48 um, spine 130 um (x 880 to 1,010 um), arm 287.28 um
(y 1,239.60 to 1,526.88 um).

================================== ====== ====== ======= =========================================================
Cut                                Nets   Free   Share   Nets on each layer, and the largest groups
================================== ====== ====== ======= =========================================================
arm north edge, in the spine       407    580    70%     Metal2 151/271, Metal4 237/271, TopMetal1 19/38; pair
                                                         sums 185, host and source pins 132, capture 61, clocks
                                                         and resets 27
arm south edge, in the spine       390    580    67%     Metal2 143, Metal4 227, TopMetal1 24; pair sums 180,
                                                         host and source pins 126, capture 51, clocks and resets 31
arm at the spine's west side       437    1,977  22%     Metal3 145/684, Metal5 303/684; host and source pins 263,
                                                         capture 67, bridge 47, pair sums 43
arm at the spine's east side       550    1,977  28%     Metal3 256, Metal5 302; pair sums 345, capture 72, host 47,
                                                         bridge 46, clocks 27
arm, middle of the west half       379    1,977  19%     Metal3 94, Metal5 285; host and source pins 262, bridge 47
arm, middle of the east half       518    1,977  26%     Metal3 219, Metal5 313; noise 165, unnamed 128, pair sums
                                                         84, final sum 45, output 31
spine, middle of the north half    76     580    13%     capture 61, host 15
spine, middle of the south half    68     580    12%     capture 53, host 15
================================== ====== ====== ======= =========================================================

What sets the sizes
-------------------

* The spine's width is set by the arm's edges, where the pair sums (157
  wires each, counted 185 with their repair buffers) and the host bus with
  its read data (about 130) cross into the arm. Those two groups are 78% of
  the nets on either edge.
* The arm's height is not set by wires. Its horizontal tracks are used at
  19% to 28% on every cut. It was sized by area, so that the east group
  (final sum, noise and output registers with their cones, 117,580 um²,
  of which the twelve noise generators are 83,506 um²) fits the arm's east
  half at the room factor.

The empty area
--------------

The spine holds no cells beyond about 300 um from the arm on either side,
about 900 um of its length north and south, and only 76 and 68 nets pass
there, almost all of them capture wires. No group has a reason to stand
there: the pair sums sit at the partitions' output pins next to the arm,
and every other group was placed in the arm. The arm's west half holds only
the bridges and the trigger registers (19,752 um² in 850 x 287 um). So the
spine is wide for its two crossings and the arm tall for one group's area,
and the rest of both is empty, which gives 24.7% utilization.

The twelve noise generators have few wires to the rest (the seed, level and
load in, ten bits out each) and most of the area. They are the group to
move into the spine.
