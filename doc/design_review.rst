Kohala-TSG design review
========================

Findings R1 to R11 come from the review of the plan that preceded design
work. A second round of cases (S1 to S4) came later, from a reading of the
plan and the requirements. A third round (T1 to T7) reviewed the floorplan
after the outline goal and the three floorplan attempts for it, again from
the requirements and the specification alone. Each row gives the failing case, its severity,
the fix now in the specification, and the test or run that covers it. Test
names are runs of the top-level testbench (``+test=NAME``). The others are
flow stages and checks.

The plan's rates, read-ahead depth, SRAM read path (about 7.4 ns of 8.68 ns
at the slow corner), accumulator loop (about 3.5 ns), accumulator word and
guard bits and IR split were recomputed in that review and held.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At the arm's north edge a 100 um spine had to carry the capture bus
       (192), the north pair's samples (158), the host bus and controls,
       over 451 wires against about 275 usable vertical tracks.
     - serious
     - The capture bus leaves the spine and crosses the partitions on
       TopMetal1. Pair sums are formed before the arm, the host request
       fields are shared, and the spine is sized so its crossing wires take
       at most 60% of its tracks.
     - Top global route with the partition abstracts, overflow at the arm's
       edges in the run records.
   * - R2
     - TopMetal2 straps at a 4 um pitch reach 4 of 26 Metal1 rails in a
       100 um spine, so most top rows are unpowered.
     - serious
     - The top's rows get Metal1 rails and TopMetal1 straps tied to
       TopMetal2, which stays power only.
     - Top power grid stage with a connectivity check on both nets, the CI's
       unconnected-supply check, sign-off grid and ir at the top.
   * - R3
     - A main reset during a bridged write leaves the request raised, so the
       write lands again after the reset. An APB reset during a slow read
       lets the old acknowledge complete the first read after the release
       with the old data.
     - serious
     - Toggle-tagged request and acknowledge. The APB half ends a bridged
       access with PSLVERR while the main domain is in reset and holds its
       tag at the reset value. After its own reset it waits for the main
       half to report a cleared tag.
     - ``reset_main``, ``reset_apb``
   * - R4
     - The planned cross of top logic holds 194,000 um² of cells at 50%
       against about 226,000 um² needed.
     - serious
     - Spine, arm and die re-sized from the first synthesis of the top.
     - First synthesis of ``kohala_tsg`` with scan and the floorplan check
       on the planned cross.
   * - R5
     - The 830 um by 1,220 um partition holds 345,000 um² of cells at 52%
       against about 376,000 um² needed.
     - moderate
     - Partition outline set from the measured cell area.
     - First synthesis of ``tsg_source`` with scan and the floorplan check.
   * - R6
     - Noise level, seeds and output enable on ``clk_apb`` drive
       ``clk_main`` logic directly, so a level can be seen mixed for a cycle
       and an APB reset clears them mid-packet.
     - moderate
     - The fields live in ``clk_main`` registers reset by ``rst_main_n``
       alone (see S2).
     - Sign-off crossings, ``bridge_r6``
   * - R7
     - A loop shorter than one cycle's advance drains the chip FIFO. A
       1-chip loop supplies 1 chip a cycle against 4.33.
     - moderate
     - Loop length 32 to 512 chips, other values refused with PSLVERR.
     - ``loops`` (32 chips across a word boundary 4,096 times at +200 ppm,
       512 chips unaligned) with the underflow assertion, ``regmap``
   * - R8
     - A 12-bit word address gives each source 16 KiB, so the top's
       registers alias a source.
     - moderate
     - Memories at 0x2000·n, source registers at 0x8000 + 0x100·n, top
       registers at 0xC000, PSLVERR on unmapped addresses.
     - ``regmap``
   * - R9
     - A trigger within about three cycles of arming plays chips that are
       not yet in the window.
     - moderate
     - A READY state, triggers before it ignored and counted, L stated for a
       ready source.
     - ``arm_trigger``
   * - R10
     - The latency table counted twelve stages to edge 12, one more than its
       own definition.
     - minor
     - The table lists the edge at which each stage loads. L = 11.
     - ``latency`` on every source
   * - R11
     - A clamp at 19,386 reaches only 199.99 ppm.
     - minor
     - OFFSET range +-19,387.
     - ``drift`` at +19,387 and -19,387, ``regmap`` (19,388 refused)
   * - S1
     - The bridge halves were reset by both resets, each asserting
       asynchronously, so an APB reset alone could change ``host_req``,
       ``host_addr`` or ``host_wdata`` inside the setup window of running
       partitions, and a main reset could clear APB read data as PREADY was
       sampled.
     - serious
     - Each half is reset asynchronously only by its own reset. The other
       reset arrives through a synchronizer as a synchronous clear held at
       least two cycles, and a started host access finishes first.
     - ``reset_apb``, ``reset_main``, sign-off crossings
   * - S2
     - With the top's register block on ``clk_apb`` and the values in use in
       ``clk_main`` copies, a single reset makes them disagree, and a write
       during a main reset completes without error but never arrives.
     - serious
     - OUT_CTRL and NOISE_SEED exist only in the ``clk_main`` domain and are
       bridged both ways, so a read returns the value in use and an access
       during a main reset ends with PSLVERR.
     - ``regmap``, ``reset_main``
   * - S3
     - A main reset during playback can disturb SRAM words, since the
       registers driving the macro clear near a clock edge, while the plan
       defined only what an aborted write leaves behind.
     - moderate
     - The specification states that chip memory is undefined after a main
       reset and must be reloaded before arming. The testbench reloads it.
       It cannot corrupt the macro's contents from outside, so a host that
       skips the reload is not shown to fail.
     - ``reset_main``
   * - S4
     - Seeds loaded through the asynchronous bridge start the generators at
       cycles that vary from run to run, so equal seeds need not give equal
       noise.
     - moderate
     - Seed and level writes only store values. All generators load together
       when OUT_EN rises, and the first valid cycle carries step 0.
     - ``noise``, ``bridge_r6``
   * - T1
     - The top's spine and arm are 874,805 um², so its 207,883 um² of cells
       fill 23.8%. Neither gap can reach 45% with any placement, and the die
       is 8.9% over the outline goal.
     - serious
     - Three floorplans within the outline were tried at global route; none
       routes (Outline goal). Pins that meet the arm directly would put the
       partition's 239 signal pins on its arm-facing edge, where bank 1
       leaves a strip of 60 um (125 tracks a layer). The die area and the
       utilization stay open items.
     - ``runs/kohala_tsg_floorplan_a1.rst`` to ``a3``, the floorplan check
       (fails, listed in ``signoff/pending``)
   * - T2
     - No IR-drop share between the levels was stated, so a partition and a
       top each at 2.9% would pass while a cell sees 5.8%.
     - serious
     - 2% to the partition and 1% to the top, held by each level's limits.
     - sign-off ``ir`` at both levels
   * - T3
     - A repeater against crosstalk halfway along each ``cap_out`` wire has
       no row over the partition and lands in the spine, so the capture bus
       enters the spine, against the plan, and takes its tracks.
     - moderate
     - The crosstalk repair is off at the top, and the capture pins keep
       150 um clear of the spine. Capture wires at the arm's edges in the
       spine fell from 61 and 51 to 28 and 19, all ``cap_out`` wires with a
       timing repair buffer. No check holds capture cells out of the spine.
     - ``runs/kohala_tsg_cuts.rst``, routed top
   * - T4
     - The plan gave two top outlines (2,785.38 um and 2,766.48 um tall),
       and the routed arm fell short of its own derivation.
     - moderate
     - The table now gives the frozen netlist's measure: east group
       116,782 um², arm 287.28 um, die 1,890 x 2,766.48 um.
     - floorplan stage, line FLW-0061
   * - T5
     - The gap check subtracted placement blockages, so blocking rows could
       lift an empty arm into the range. The stretch rule counts any buffer
       as top logic, so one stray buffer can split an empty stretch.
     - moderate
     - Blockages are no longer subtracted. The stretch rule keeps counting
       every cell but fill, decap, tap and antenna cells, which is the
       rule's own definition; a lone buffer can still pass it.
     - ``floorplan-spine-bad``
   * - T6
     - The outline goal's note of 1,846 x 2,584 um is 4,770,064 um² and
       narrower than two partitions and the spine allow.
     - minor
     - The plan takes the goal at the die's width of 1,890 um (2,539.68 um
       tall).
     - Outline goal table
   * - T7
     - Small slips: 124.8 um for 124.7 um, 4.01 tracks a um against 519 in
       130 um, and 110 capture tracks against 96 pins.
     - minor
     - Corrected and explained in the Top and Partition sections.
     - none needed
