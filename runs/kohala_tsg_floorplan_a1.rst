Top floorplan, first attempt: noise generators along the spine
==============================================================

The outline goal of the specification is a die of at most 4,800,000 um².
With the partitions at 850 x 1,209.60 um and 30 um margins, that leaves
about 425,000 um² for the spine and the arm, where the top logic (about
200,000 um² with scan) stands at 50%. The cut count of the routed top
(``runs/kohala_tsg_cuts.rst``) showed the spine's far ends empty and the
noise generators as the group with the fewest wires for its area.

Idea
----

* The twelve noise generators leave the arm for the spine, six on each
  side, in three boxes a side spread over the spine's length beyond the
  pair sums.
* The arm keeps the capture rows (three rows a stage, with the empty row on
  each edge), the APB block, bridge and trigger registers at its west end,
  the final sum and the noise control over the spine, and the output
  registers at its east end.
* The spine is sized by the planned wires across the arm's edges: pair
  sums 157, host bus and read data 84, noise 98 (60 out, 38 in) and clocks,
  resets and scan 13, 352 in all. The arm takes the rest of the outline's
  area in whole rows.

This was run from a working copy that was not committed. Its floorplan
script is the one of the second attempt before the combiner moved into the
spine (commit 769dd69), with the settings below.

Settings and figures
--------------------

========================================= ===================================
Figure                                    First attempt
========================================= ===================================
spine width                               105 um (352 wires at 85% of the
                                          planned tracks; 110 um gave the
                                          spine 44.3% at floorplan)
arm height                                94.50 um (25 rows)
die                                       1,865 x 2,573.70 um,
                                          4,799,950 um², 1.38:1
utilization at floorplan                  spine 46.4%, arm 46.4%
utilization after placement               49.1%
setup slack after placement               -0.45 ns (TNS -0.90 ns)
global-route overflow, whole die          43,089 tracks
setup slack after global route            -3.24 ns (TNS -248 ns)
========================================= ===================================

Cause
-----

::

   [INFO FLW-0073] arm north edge: 488 nets cross in the spine, 116% of its 419 free tracks
   [INFO FLW-0073] arm south edge: 511 nets cross in the spine, 122% of its 419 free tracks
   [INFO FLW-0074] arm edges: 683 congested gcells, overflow 2104 tracks, 825 of them in the spine

* 113 nets joined the north and south generators directly. Synthesis
  shares the seed-derived logic of all twelve generators (the seed, its
  inverse and common terms of each generator's zero test), so every such
  net crosses both of the arm's edges.
* The final sum in the arm's 56.7 um between the capture rows spread over
  850 um, and the pair sums' 314 wires fanned out along the arm on Metal3
  and Metal5 (horizontal overflow up to 9 tracks a routing cell near the
  junction).
* With the spine and the arm full, 22,000 tracks of overflow lay over the
  partitions: nets that the router could only take across them.

Noise along the spine alone does not fit the outline. The combiner has to
stand where the pair sums meet, and the generators' shared logic must stay
on one side.
