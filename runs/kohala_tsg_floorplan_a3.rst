Top floorplan, third attempt: less traffic through the combiner, or a wider spine
=================================================================================

The second attempt (``runs/kohala_tsg_floorplan_a2.rst``) left its overflow
in the spine between the pair sums, where the combiner's and the host
interface's wires run along it. This attempt tried the two remaining ways
out: fewer wires there, and more tracks. Neither was committed. The first
part changed the RTL in a working copy only, and the bench was not run on
it.

Noise added in the pair sums
----------------------------

Each generator's output register was removed, and each pair sum added the
noise of the three lanes whose generators stand on its side before its own
register. The final sum became a sum of two. Since the pair sum register
loads at the same edge as the generator's output register did, the samples
are the same cycle for cycle by construction, and the latency stays 11.
The noise wires then end at the pair sums and no longer run through the
combiner. Synthesis gave 10,229 cells and 1,698 registers (10,478 and
1,794 with the seed copies alone).

The generators' output logic fell into the pair sums' cones, so the
floorplan script gained a forward cone that keeps it with the generator
registers, with the level register as the only shared input.

============================== ============================================
Figure                         Noise added in the pair sums
============================== ============================================
die                            1,890 x 2,532.12 um (spine 130 um, arm
                               52.92 um)
utilization at floorplan       spine 45.1%, arm 52.5%
utilization after placement    49.4%
global-route overflow          9,461 tracks
setup slack at global route    -1.14 ns (TNS -26.6 ns), the generators'
                               logic now in the pair sums' paths
vertical guide length between  385,000 um, 9% less than in the second
the pair sums                  attempt
============================== ============================================

A wider spine
-------------

With margins of 15 um instead of 30 um, the outline leaves a spine of
185 um (die 1,915 x 2,502.12 um, 4,791,560 um²), with the second attempt's
RTL and boxes. The spine then holds its logic at 33.4%, and the floorplan
check stops the run. We ran it with the range lowered to 30% to judge the
routing alone.

============================== ============================================
Figure                         Spine of 185 um
============================== ============================================
utilization after placement    38.4%
global-route overflow          20,432 tracks: 2,000 in the spine, 5,600
                               horizontal in the arm and the rest over the
                               partitions
setup slack at global route    -0.21 ns
============================== ============================================

Result
------

The spine's own overflow fell to a quarter at 185 um, which shows that the
combiner's traffic needs a spine of about that width. The spine then holds
its logic at a third, far below the 45% to 55% range, and the arm and the
thinner margins took the overflow instead. Within the outline goal and the
utilization range, none of the three attempts routes:

=================================== ============ ============== ================
Attempt                             Utilization  Global-route   Setup slack at
                                    (placed)     overflow       global route
=================================== ============ ============== ================
1. noise along the spine            49.1%        43,089         -3.24 ns
2. combiner across the arm          49.6%        7,716          0.00
3. noise in the pair sums           49.4%        9,461          -1.14 ns
3. spine of 185 um, 15 um margins   38.4%        20,432         -0.21 ns
=================================== ============ ============== ================

The top keeps the routed floorplan of 1,890 x 2,766.48 um (5,228,647 um²,
24.7% utilization), and the die area and the utilization stay listed in
``signoff/pending``.
