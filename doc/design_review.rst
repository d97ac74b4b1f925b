Kohala-TSG design review
========================

Findings R1 to R11 come from the review of the plan that preceded design
work. A second round of cases (S1 to S4) came later, from a reading of the
plan and the requirements. A third round (T1 to T7) reviewed the floorplan
after the outline goal and the three floorplan attempts for it, again from
the requirements and the specification alone. For release 1.1 the plan's
review of the new floorplan gave R12 to R15, and a reviewer given only the
requirements and the specification's new Floorplan section gave U1 onward.
For release 1.2 the review of the planned functional ECO gave R16 to R20,
and a reviewer given the requirements, the plan and what the specification
adds for the ECO gave V1 onward. For release 1.3 the plan's review of the
power recovery gave R21 to R26, and a reviewer given the requirements, the
plan, the specification's Power section and the RTL change gave P1 onward.
For release 1.4 the plan's review of the spare cells gave R27 to R32, and a
reviewer given the requirements, the plan and the specification's Spare
cells section gave W1 onward. For release 1.5 the plan's review of the
metal-only fix gave R33 to R37, and a reviewer given the requirements, the
plan and the specification's section "Metal fix of release 1.5" gave X1
onward. For release 2.0 the plan's review of the base-layer spin and the
fill gave R38 to R44.
The release 1.4 reviewer also ran release 1.2's and release 1.3's partitions side by
side for 399,737 cycles with random host traffic (113 main resets, 9,011
ARM writes, 2,747 STOPs, configuration writes two cycles before ARM) and
compared every port in every cycle: no cycle differed, and with the step
group's enable changed from ``preset`` to ``idle`` 59,852 cycles did. That
bench is not part of the repository.
Each row gives the failing case, its severity,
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
     - ``floorplan-spine-bad`` at release 1.0, ``floorplan-gap-bad`` from
       release 1.1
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
   * - R12
     - The plan's estimate fits the partition's goal (at most
       1,030,000 um²) by 1,778 um² and the die's (at most 4,800,000 um²) by
       0.6%. A 20 um halo on the pin side, or the 30 um margin of release
       1.0, breaks both.
     - serious
     - The keep-out is fixed: no halo on bank 0's die edge, one 20 um gap
       that the banks share, 20 um under bank 1 and 10 um beside the strips.
       The partition takes the highest target utilization that keeps its
       height within the goal (52.3%, 302 rows, 1,029,538 um²). The top's
       margins are 19.68 um and 18.68 um and its column gap 13.12 um, from
       the pitch arithmetic, for a die of 4,727,064 um².
     - floorplan stage lines FLW-0030 and FLW-0032 (partition) and FLW-0061
       (top), sign-off ``goals`` at both levels
   * - R13
     - Every bank 0 wire passes the strips beside bank 1. If the strips hold
       wires only, the partition grows to about 1,068,600 um².
     - moderate
     - The strips beside bank 1 hold cells at the partition's density. The
       strips beside bank 0 have no rows, since the placer put the drift
       accumulator's registers there and overflowed the strips below, and
       bank 0's capture registers stand in a channel of three rows between
       the banks, under their pins.
     - partition global route after placement: 12 tracks over the adjusted
       capacity on 11 gcell edges, all with free tracks
       (``runs/kohala_tsg_floorplan_a4.rst``)
   * - R14
     - The plan had the ``clk_cap`` tree serve port buffers in the margins.
     - minor
     - ``clk_cap`` serves the two capture stages in the arm and nothing
       else. The capture bus buffers are plain buffers.
     - the bench's capture checker, which expects ``cap_in`` at ``cap_out``
       two ``clk_cap`` cycles later in every test (``reset_cap``), and
       ``clock-tree-check`` (386 ``clk_cap`` registers: the two stages and
       the reset synchronizer)
   * - R15
     - A 900 um partition is 274.39 TopMetal1 pitches, so the partitions'
       open TopMetal1 tracks miss the top's at both columns.
     - minor
     - The partition is 274 pitches wide (898.72 um), and its origins at the
       top are 19.68 um and 931.52 um, whole pitches. The column gap also
       puts the mirrored partitions' Metal4 pins on the top's tracks.
     - floorplan check (width and origins on the pitch), routed top's
       capture wires (``runs/kohala_tsg_floorplan_a4.rst``)
   * - U1
     - Neither level meets the kit's metal density rules without fill
       (TopMetal1 and TopMetal2 at least 25%), and fill placed without a
       plan would close the capture bus tracks over the partitions and
       collide with the top's TopMetal2 straps.
     - serious
     - Open. The blocks carry no fill, and sign-off's DRC does not check
       density. The integration notes name the capture bus tracks and the
       TopMetal2 straps as fill keep-outs for the chip's fill.
     - none; listed in the README's open items
   * - U2
     - The top's TopMetal1 straps, every 30 um over the arm and margins,
       fall on some of the tracks that the partitions leave free, so a
       capture wire on such a track cannot run straight.
     - serious
     - The floorplan picks the capture tracks clear of the top's straps as
       well as the partitions', and the grid stage stops if a strap stands
       on one (seen to stop with 128 such straps when the floorplan did
       not allow for them). Metal2 and Metal4 are blocked beside the
       partitions. Before, 100 capture wires ran past the partitions on
       those layers through the margins and the column gap; now all 384
       cross on TopMetal1.
     - grid stage line FLW-0068, ``scripts/capture_tracks.py`` on the
       routed top (``runs/kohala_tsg_floorplan_a4.rst``)
   * - U3
     - The macros leave no vertical layer over the banks, so bank 0's wires
       cannot reach the logic over bank 1, and the gap's ends carry about
       78 horizontal tracks each.
     - moderate
     - The specification now routes bank 0's wires across the gap and down
       the strips only, and counts them: 64 read data bits, 32 shared write
       data nets, two mask nets, nine address bits and the controls.
     - partition global and detailed route
   * - U4
     - The utilization figures divided by different areas, so the plan's
       52% and 50% and the check's ranges did not match.
     - moderate
     - One definition (cells over rows) at both levels, the top's over the
       arm alone. The specification gives the partition's 52.3% target over
       the core less keep-out next to its 53.0% over the rows.
     - floorplan check of both levels
   * - U5
     - The clock skew and insertion limits span both levels, but the
       partition is signed off alone, with about two thirds of the worst
       clock route inside it.
     - moderate
     - Open as a split of the limits. The partition is held by sign-off's
       own port skew limit (0.5 ns), and the flat clock-tree check holds the
       whole tree to the specification's limits.
     - sign-off ``clocks`` of the partition, ``clock-tree-check``
   * - U6
     - With the growth that the top was given, the partition would place at
       about 55.8% to 56.8%, near the 57% ceiling.
     - moderate
     - Measured: 55.5% after placement with the planned trees.
     - ``tsg_source-check``
   * - U7
     - The pins were said to end 9.6 um from the east end, which is off the
       Metal4 grid.
     - minor
     - They are on Metal4 tracks counted from the west edge, the last at
       888.96 um.
     - floorplan stage line FLW-0035
   * - U8
     - The read time was given as 6.42 ns in one section and 6.9 ns in
       another, and the output limit as 0.06 pF.
     - minor
     - Both give the timing view's 6.42 to 6.73 ns and 6.9 ns with the late
       derate, and the limit 0.064 pF.
     - partition sign-off ``slack`` and ``electrical``
   * - U9
     - The channel is 3.44 um clear of bank 1, not 2 um.
     - minor
     - Corrected. 2 um is the least clearance that the script allows.
     - floorplan stage line FLW-0036
   * - U10
     - Capture registers 16.8 um wide cannot stand straight under pins
       11.24 um apart in one row.
     - minor
     - Successive bits take the channel's three rows in turn, as the script
       does.
     - floorplan stage line FLW-0037, partition sign-off ``placement``
   * - U11
     - The partition's port budgets give no minimum.
     - minor
     - Each has a minimum of 0 ns, as the sign-off limits state.
     - hold at both levels and in flat timing
   * - U12
     - ``u_pair_north`` and ``u_pair_south`` now add the west and east
       columns, and the 2.2 mm wire figure was not derived.
     - minor
     - The names stay with the frozen RTL and the specification says what
       they stand for. The longest host wire is about 1.9 mm.
     - none needed
   * - R16
     - A TRIG_SOFT write never reaches the main half: the APB half's decode
       admits offset 0xC of the top window neither as an APB nor as a main
       register, so the write ends with PSLVERR. Opening that decode alone
       makes a read there return ``smp_valid``.
     - serious
     - Both halves change. The APB half sends 0xC01C to the main half for
       reads and writes, and the main half returns 0 on a read there.
     - ``+test=soft_trigger`` and ``+test=regmap`` on the patched copy; the ECO level's ``equiv`` and ``rtl``
   * - R17
     - The cone copy leaves the old decode and read-multiplexer gates
       unused, and removing them fails sign-off's frozen placement; dropping
       the clock tree from the keep list gives up the whole tree check.
     - moderate
     - Placement and the clock tree stay kept. ``except`` names each of the
       10 removed start cells with its reason, and no flop is added.
     - ECO level ``frozen``; cells added and removed in the run record
   * - R18
     - Start, result and hand-off databases collide: views written from the
       top's final folder lack TRIG_SOFT, and an ECO written into that
       folder fails the top's own ``equiv`` and ``rtl`` and overwrites its
       frozen start.
     - serious
     - The ECO reads the top's final database and writes
       ``build/kohala_tsg-eco1/final``. ``TOP_FINAL`` names the top for the
       hand-off views, flat timing and the clock-tree check, and release 1.2
       sets it to the ECO's folder.
     - ``make signoff`` with SIGNOFF PASS at all three configurations;
       ``check-liberty`` on the ECO's views
   * - R19
     - New gates on nets from partition pins are judged for antennas only
       through the abstract's antenna values.
     - moderate
     - The ECO round checks antennas with the abstract's values as the route
       stage does, repairs them, and checks each rerouted net that reaches a
       partition pin on its own.
     - ECO stage lines FLW-0097 and FLW-0104; ECO level ``antenna``
   * - R20
     - The edge at which ``trig_q`` takes a soft trigger is seen at no port,
       so a register added on the soft path would move it one cycle late and
       break the merge with ``trig_start`` while port tests still pass.
     - moderate
     - The interface note states edge 0 from the ``clk_apb`` edge that ends
       the write's setup cycle. The testbench checks ``dac_frame`` against it
       on every source, and the merge with ``trig_start`` in and beside that
       cycle through TRIG_IGNORED.
     - ``+test=soft_trigger``, ``+test=soft_merge``; mutants of the new
       logic at the ECO level
   * - V1
     - The soft trigger's edge from A held only for a bridge with its link
       up: a write set up in the first cycle after ``rst_apb_n`` rises lands
       at the 10th to 12th ``clk_main`` edge, and one in the first cycle in which
       BRIDGE_STATUS[0] reads 0 at the 5th or 6th, not the 3rd.
     - moderate
     - The interface note defines the idle bridge with both conditions
       (sixth ``clk_apb`` edge after the APB reset, BRIDGE_STATUS[0] at 0
       one cycle before the setup cycle) and gives the later edges for the
       first cycle after each reset.
     - ``+test=soft_reset``
   * - V2
     - A ``clk_main`` edge at the same instant as A, which the testbench's
       clocks give every 4,340 ns, was not counted either way, and in
       hardware the clock trees let an edge just before A take the tag.
     - minor
     - An edge at A does not count in simulation. In hardware edge 0 is
       stated as a time after A, more than 16.4 ns and at most 34.7 ns.
     - ``+test=soft_trigger``
   * - V3
     - Software that arms a source and then writes TRIG_SOFT had no stated
       outcome: READY was bounded only by 24 cycles after the ARM's
       acknowledge, so the trigger might be ignored.
     - moderate
     - A row states that the source is READY by then and starts. ARMING
       lasts 12 cycles, and the soft trigger lands later.
     - ``+test=soft_states``
   * - V4
     - A TRIG_SOFT write ends 4 or 5 ``clk_apb`` cycles after A, below the
       stated 6 to 16 cycles of a bridged access.
     - minor
     - The note gives 4 or 5 cycles in simulation, and a bridged access 4
       to 16 cycles.
     - ``+test=soft_trigger``
   * - V5
     - The bound of 100 rerouted nets did not follow from its own inputs:
       15 gates with four pins give up to 60 nets, and the buffers add more,
       so an ECO within the other bounds could miss it.
     - moderate
     - The bound counts every net on an added cell, up to 80, and doubles
       it for the neighbours and clock trunks: 160.
     - ECO level ``goals``
   * - V6
     - The ``trig_start`` port buffers, which still served, were removed and
       replaced by new ones, so release 1.1's hold repair on those ports was
       lost and four removed cells had to be excepted.
     - minor
     - The ECO stage puts each removed port buffer back with its name, cell
       and place, and moves the new loads behind it.
     - ECO level ``frozen`` (6 removed cells, none a buffer)
   * - R21
     - After a main reset the host writes PKT_LEN = 16 and LOOP_REPEAT = 1
       and arms. Release 1.2 refuses the ARM, since the loop ends at chip
       32. A write-enabled ``loop_end`` holding its reset 0 accepts it, and
       a ``reload`` enabled by the PKT_LEN write loads the old 10 at that
       edge, so a 4,096-chip packet ends after one chip.
     - serious
     - ``loop_end`` and ``loop_fits`` keep loading every cycle.
       ``reload``, read by the count on every IDLE edge, loads on every
       IDLE edge and resets to 10, the value from the reset PKT_LEN. The
       specification's Power section gives each enabled register's reads,
       loads and reset.
     - directed bench: ``arm_defaults``, ``write_then_arm``,
       ``refused_arm``
   * - R22
     - The step pipeline needs seven enabled edges. A load of one cycle at
       the OFFSET write or at ARM freezes the slice carries, so 6r to 11r
       are wrong for the whole packet; after a main reset in ARMING the
       multiples reset to 0 while ``step`` resets to R0.
     - serious
     - The group is clocked on every IDLE and ARMING edge (enable
       ``preset``), so it is rebuilt in IDLE and settles within ARMING's 12
       edges.
     - ``+test=drift`` at +200 and -200 ppm; directed bench:
       ``offset_last_idle``, ``reset_in_arming``
   * - R23
     - With no power window, release 1.2's figure averages all 5,509
       cycles, 2,291 of them set-up with every source idle, arming or
       ready.
     - serious
     - Both levels take power over the workload's stream window, release
       1.2 is measured again on that basis (partition 28.56 mW, top
       143.07 mW), and the targets are relative to it.
     - sign-off ``power`` on both bases, in the run record of the power
       work
   * - R24
     - Removing the ECO files leaves TRIG_SOFT with no run and no fault,
       or breaks every target that names the ECO level.
     - serious
     - The joined run names are in both design files, the soft-path
       register is a fault of the top against the bridge RTL, and the ECO
       level left in one commit with its targets.
     - both levels' benches with the soft-trigger tests in their logs; the
       top's sign-off ``faults``; CI on that commit
   * - R25
     - An enable stuck at 1 behaves as release 1.2 does, and a proof from
       the partition's ports may not show it equal, so the mutant survives.
     - moderate
     - Enables are ``preset``, ``idle`` and the read-ahead's segment valid
       bits, whose faults show at the ports. Survivors are read before a
       change lands and get directed tests, and the design is not changed
       to remove one.
     - sign-off ``mutants`` at both levels
   * - R26
     - A narrower pipeline cut shortens the partition's chains, so
       ``scan_out`` shows the first ``scan_in`` bit earlier than in release
       1.2.
     - minor
     - The identical-ports rule is for ``func``. ``shift`` keeps 4 chains
       a partition and 20 at the top, and the integration notes give the
       new lengths.
     - ``scan-sim-tsg_source`` and ``scan-sim-kohala_tsg``
   * - P1
     - The Power section pointed to the integration notes for the new chain
       lengths, and the scan table still gave release 1.2's 746 and 747
       flops a chain, so a shift check built from the table would expect
       ``scan_out`` 63 edges late on every chain.
     - moderate
     - The scan table gives the new lengths from the routed partition's
       stitching.
     - ``scan-sim-tsg_source``
   * - P2
     - The Multipath paragraph, the latency table and the clock-gate bullet
       still described release 1.2: a carry-save pair at edge 7 and gates
       put in by synthesis alone.
     - minor
     - Edge 7 loads the echo samples, edge 8 takes the gain rows, sum and
       output register, and the bullet names the RTL gates.
     - none needed
   * - P3
     - The step group's read column said "at each advance in PLAYING",
       while the first advance reads every multiple in the trigger cycle in
       READY.
     - minor
     - The column names the trigger cycle in READY and every PLAYING cycle.
       The gate closes at the last ARMING edge, so the design holds.
     - ``+test=drift``; directed bench
   * - P4
     - The rule that a register read in IDLE loads on every IDLE edge and
       resets to the derived value was broken by the step group (reset R0
       and 0) and by the FIFO range registers, which a STOP can leave in use
       in the first IDLE cycle.
     - minor
     - The rule covers values read in IDLE or at the ARM write that last
       into READY (the count reload); the step group is rebuilt by its 13 or
       more enabled edges before READY.
     - directed bench ``reset_in_arming``
   * - P5
     - The claim that every multipath sample is 0 two cycles before IDLE is
       false for the held echo samples, which are 0 from one cycle before.
     - minor
     - The section gives the history at c + 11, the held echo samples at
       c + 12 and IDLE at c + 13, with a new gain read from one cycle after
       IDLE at the earliest.
     - ``+test=echo_sat``; lockstep run of the review
   * - P6
     - An enable held open (``preset || !rst_n`` stuck at 1, or the reset
       term inverted) behaves as release 1.2 at every port, so no test can
       catch it.
     - minor
     - The rule says so, and such a mutant counts only if sign-off's proof
       removes it; ``make enable-faults`` shows each gate held at 1 passing
       every run and held at 0 failing.
     - sign-off ``mutants``; ``make enable-faults``
   * - R27
     - A fix through a spare adds the wire from the driver to the spare and
       from the spare back to the load. From the middle of a 150 um grid
       square that is 150 um each way, 300 um on the path, twice what the
       plan's pitch held against the slack.
     - moderate
     - The specification derives the bound from both legs, every stage
       taken as the weakest spare gate at the slow corner with its slews
       carried through, on Metal2 and Metal3 with sign-off's slow-corner
       extraction: 160 um adds 1.076 ns, the least slack of any unit that a
       fix might touch (the multipath, 1.176 ns) less the 0.1 ns setup
       margin. The 150 um grid holds it everywhere, so it is denser nowhere.
     - ``make spare-figures``; the floorplan check's largest distance
       (156.42 um partition, 139.08 um top, bound 160 um) and its bad input
       with the bound at 150 um
   * - R28
     - Bank 0's capture registers stand in the channel between the banks,
       and bank 1 blocks Metal1 to Metal4, so from the middle of the
       channel a cluster in a strip is about 470 um away.
     - serious
     - The grid covers every rectangle of logic rows, the channel's three
       rows with six clusters of their own among the fixed capture
       registers.
     - floorplan check: the channel listed as rows between macros, largest
       distance 108.76 um; ``floorplan-spares-bad`` (one cluster removed)
   * - R29
     - Spares added after global placement would be missed by CI's
       placement, floorplan check and early sign-off, and the top is never
       placed in CI.
     - moderate
     - The clusters are inserted, placed and fixed at the end of the global
       placement stage. The top's clusters are checked in ``make signoff``.
     - CI's ``tsg_source-place``, ``tsg_source-check`` and
       ``early-tsg_source``; ``kohala_tsg-check`` in ``make signoff``
   * - R30
     - Checks that skip spares by name would leave a spare flop that a fix
       takes onto a chain out of the chain and sink counts, and would fail
       it on the tie rule; renaming it shows as one cell removed and one
       added at the base-layer comparison.
     - moderate
     - A spare keeps its name. It is unused while every input is on a tie of
       its own cluster and no output drives anything, and the checks leave
       out only unused spares. A spare in use must be listed in the level's
       ``SPARE_TAKEN``.
     - ``floorplan-spares-bad``: a spare input moved onto ``trig`` counts
       as in use and its cluster as not full
   * - R31
     - One row of clusters along the 227 um arm leaves its edge rows about
       190 um from a cluster, and the margins hold 384 capture port buffers
       over 1,150 um from the arm.
     - minor
     - Two rows of clusters in the arm. The margins hold only port buffers,
       tie cells and cells without a load, and are left out of the grid;
       the floorplan check fails on any other cell there.
     - ``kohala_tsg-check`` in ``make signoff``: 26 clusters, largest
       distance 139.08 um; ``floorplan-spares-bad-top`` (an output register
       moved into the north margin)
   * - R32
     - A tied spare flop has no clock, so the global placement stage's check
       on unclocked registers and unconstrained endpoints would fail on
       every landing.
     - moderate
     - That check leaves out the pins of unused spares by the connection
       rule and stops on anything else, or on a line it can't read.
       Sign-off's own checks are taken as the command makes them.
     - CI's ``tsg_source-place-global``; ``spare-setup-bad``: with one
       register's clock pin cut the check fails
   * - W1
     - The section and the scripts kept the spare flops from optimization,
       while the databases that gave the figures had been built with the
       flops left free, so a rebuild or the floorplan check could fail.
     - serious
     - The flops are kept too, since the clock tree stage ran with them
       kept, and both levels were rebuilt: the partition's DEF, netlist, GDS,
       parasitics and views came out equal to those signed off, and every
       figure is from the rebuilt databases.
     - ``tsg_source-check``, ``kohala_tsg-check``, ``spares-kept-*``
   * - W2
     - The delay table took a fixed 0.3 ns slew at the spare and at the
       load and the flow's nominal extraction, so it read 0.99 ns at
       200 um where about 1.3 ns is right, and the 200 um bound did not
       follow from its own rule.
     - moderate
     - The derivation carries the slews through every stage, takes
       sign-off's slow-corner extraction (0.176 fF/um) and leaves the flops
       out. The bound is 160 um.
     - ``make spare-figures``
   * - W3
     - The slack table measured only decodes, commands and enables, not the
       counters' comparisons, the drift, the bank mux or the sums that a
       saturation fix would reach.
     - moderate
     - Every unit of both levels is measured. The multipath's 1.176 ns sets
       the bound, and the SRAM capture registers, fixed at their pins, are
       named as no place for a fix.
     - ``make spare-figures``
   * - W4
     - The first metal-only fix would fail the project's own checks: its
       cluster drops out of the grid, any listed spare excused every short
       cluster, and the final check held the taken spare's connections.
     - moderate
     - A spare listed in ``SPARE_TAKEN`` counts toward its cluster, only
       listed spares are excused, and the final check holds a listed
       spare's cell and place alone.
     - ``floorplan-spares-bad`` (an unlisted spare in use fails)
   * - W5
     - The section let a fix leave a taken flop unstitched, which the
       floorplan check fails, and named the nearest chain rather than one of
       the flop's own clock, with no word on reset, scan enable or the
       stitching log.
     - moderate
     - The section lists what a fix that takes a spare flop must do in the
       same metal change.
     - the later release's floorplan and scan checks
   * - W6
     - The section said the router's own repair makes the layer jumps, but
       the flow's antenna repair inserts diodes, which a metal-only change
       can't add.
     - moderate
     - The section gives the rule's figures (20 and 200 times the gate
       area, 0.2262 um² the smallest spare input) and asks the fix stage to
       repair by layer jumps and rerouting alone and stop on an added cell.
     - the later release's fix stage
   * - W7
     - No bad input made the distance bound, the margin rule or the fixed
       status fail.
     - moderate
     - Bad inputs for a bound just under the measured distance, a spare left
       unfixed and an output register moved into the top's margin.
     - ``floorplan-spares-bad``, ``floorplan-spares-bad-top``
   * - W8
     - The rows table named no run, and the routed arm's utilization above
       55% was not stated.
     - minor
     - The table names the floorplan checks on release 1.4's placed
       databases, and the section gives the range at placement and the
       routed 56.0%.
     - ``tsg_source-check``, ``kohala_tsg-check``
   * - W9
     - The power of clocked spare flops left out the tree.
     - minor
     - The figure adds the leaf buffers' share: about 0.38 mW a partition.
     - none needed
   * - W10
     - The integration notes did not include the cluster list, the README
       did not say where the top's spares are checked, the tie names were
       garbled, and the margin rule passed any cell on a port net.
     - minor
     - The notes include the generated list, the README says so, the names
       are given, and the margin rule takes single-input cells on a port
       net alone. The netlist's four unloaded buffers and their tie stay as
       in release 1.3 and are named.
     - ``floorplan-spares-bad-top``
   * - R33
     - The frozen reference is a rebuild, not the base as made: a new tool
       version or thread count could move one cell, and the frozen table
       would compare the fix with that rebuild.
     - serious
     - A committed record by layer of release 1.4's GDS at both levels,
       made by a committed generator; the fix stage stops when the rebuilt
       start differs from it, and the changed masks come from comparing
       the fixed GDS with it.
     - ``eco2-start-check`` (start of ``eco2-layout``), ``eco2-base-bad``
       (one Activ shape moved by 5 nm stops it), ``eco2-masks``
   * - R34
     - A trigger at the rising edge alone hides back-to-back requests: two
       requests in adjacent reference cycles make one six-cycle level, and
       the second neither starts the source nor shows in TRIG_IGNORED.
     - moderate
     - A trigger at the rise and every third cycle while the request stays
       high, from a two-bit phase register per source.
     - ``held_request`` (three-cycle request on every source, requests of 1
       to 9 and about 300 cycles), ``soft_held``, the planted fault with
       the phase held at 0 (6 runs fail)
   * - R35
     - Taken flops can push a tree net over the fanout limit of 8: the
       trigger registers' reset and scan enable leaves are full.
     - moderate
     - Every net that a taken flop joins keeps room. The phase registers
       have no reset and their reset pins are held high, by the one
       tie-high net with room (6 of 8) and by a spare NOR2 on its ties; the
       scan enables take nets with room, and the south four a leaf behind
       two NOR2 inverters.
     - sign-off's fanout check on the fixed database, the fix stage's own
       limit check, ``xprop-kohala_tsg`` on the patched RTL, its synthesis
       and the fixed netlist
   * - R36
     - The spare checks fail on the fixed database if the fix takes every
       cell of a kind from the clusters near the trigger registers.
     - moderate
     - At most one cell of a kind from any cluster, and only kinds that
       each cluster holds twice; the spare checks count taken spares as
       logic, list them, and hold the distance bound for every kind over
       the clusters that still hold it.
     - ``top-final-check`` (37 taken, 139.08 um for every kind),
       ``spares-kept-kohala_tsg``, ``fix-spares-bad`` (a taken spare left
       off the list, and the one mux2 of four clusters taken: 422.76 um)
   * - R37
     - The ID rule gave the wrong value: a bench written from "counts metal
       revisions" expects 0x4B540001 for the first revision.
     - minor
     - Bits 7:0 are the metal revision of the base layers, 1 for the layers
       as made and 2 for release 1.5, which reads 0x4B540002.
     - ``regmap``, ``reset_main``, the planted fault with the ID left at
       0x4B540001 (2 runs fail)
   * - X1
     - The section listed the testbench patch before it existed, so the
       ECO's bench ran release 1.4's expectations (ID 0x4B540001, a
       five-cycle level counted four times) and failed on the patched RTL.
     - serious
     - ``eco/tb.patch``, written from the specification by someone other
       than the RTL patch's author, with the plan's cases and every
       changed expectation.
     - ``bench-eco2`` in CI; the patched bench fails 7 of 12 runs on
       release 1.4's RTL
   * - X2
     - The interface row for a TRIG_SOFT write in the cycle after a request
       called it a new trigger, but the input register sees no low cycle
       between them, so it lengthens the request.
     - moderate
     - The row says that the write is a trigger only on a phase-0 cycle,
       after a request of 3k cycles.
     - ``soft_held`` (after requests of one to six cycles)
   * - X3
     - The rule that a cluster keeps one of every kind would bar the kinds
       that a cluster holds once (``buf_4``, ``mux2``, ``xor2``,
       ``a21oi``, ``o21ai``) from any later fix.
     - moderate
     - A cluster that gives a cell still counts as full, and a kind that
       some cluster no longer holds is held to the distance bound over the
       clusters that do.
     - ``fix-spares-bad`` (the mux2 of c00, c13, c01 and c14 taken)
   * - X4
     - The fix stage counted 98 rerouted nets by length, shape count and
       box, which misses a jog moved within a net's box; the true count was
       102.
     - minor
     - The count compares every wire shape; the section gives 102, of which
       96 are touched nets and 6 neighbours.
     - the fix stage's count against sign-off's ``nets_rerouted`` goal
   * - X5
     - The section's figures came from an earlier version of the stage
       script, whose routing and top metal check were not yet in place.
     - minor
     - The stage was run again and every figure taken from that run.
     - ``eco2-layout``
   * - X6
     - The section said that the cluster nearer the partition pin holds
       phase 0 for every source, which is false for sources 0 and 1.
     - minor
     - The section gives the placement per source and the reason.
     - none needed
   * - R38
     - A draft ID of 0x4B540101 sends bits 7:0 back to 1: software written
       to release 1.5's interface note takes the part for release 1.4 and
       subtracts two TRIG_IGNORED counts per start, which hides a real
       missed start.
     - serious
     - Bits 7:0 are a revision that never repeats, 3 for release 2.0
       (0x4B540103), and software tells the trigger rule by bits 7:0 of at
       least 2; bits 15:8 count base-layer sets. The interface note states
       the rule once.
     - ``regmap`` and ``reset_main`` with the ID's field checks, and the
       top's planted fault with the ID left at 0x4B540002
   * - R39
     - The kit's filler scripts fill only inside a seal ring, which neither
       level draws, so the GDS comes back unfilled and the top misses
       TopMetal2's 25% at 20%.
     - serious
     - The project's fill script defines each layer's region itself,
       leaves no seal-ring shape and stops when a layer that it must fill
       gets no shapes.
     - ``fill-bad`` (the partition given the seal-ring layer as its region
       stops with no GDS written), the top's density check in sign-off
   * - R40
     - Activ fill may not lie over a cell, and the unfilled die holds
       33.09% Activ against 35%, so about 90,000 um² must come from the
       margins, channels, gaps and halos.
     - serious
     - Activ fill goes only where no cell stands, with the kit's spacings
       to the devices around it; the specification gives the measured
       figures and the remedy if fill falls short.
     - the top's density check in sign-off; the density tables in the
       specification, section "Release 2.0"
   * - R41
     - Partition fill 0.1 um inside the outline and a top Metal3 wire 0.21
       um outside it stand 0.31 um apart, under the 0.42 um fill spacing,
       and only the top's DRC shows it.
     - moderate
     - The partition's metal fill stays at least 0.42 um inside its outline
       (0.42 um on Metal2 and Metal3, 0.6 um on Metal4 and Metal5, 0.82 um
       on Metal1).
     - the top's DRC on the filled GDS in sign-off
   * - R42
     - The partition ties its scan outputs like the top, and release 1.4's
       partition holds four ``sg13g2_buf_1`` on the tie net with no load;
       a partition kept byte-equal to release 1.4 fails the new rule on
       cells that drive nothing.
     - moderate
     - Both levels are laid out again with the stitching that removes every
       cell left without a load, and the partition is signed off anew. Its
       stitched netlist differs from release 1.4's by the four buffers and
       the inverter in front of them alone.
     - ``tsg_source-check``, ``kohala_tsg-check``, ``final-check-LEVEL``,
       ``floorplan-idle-bad`` (a tie and an unloaded buffer added)
   * - R43
     - Keep-out triggers of 0.3 ns setup or 0.03 ns hold at each level sit
       below the held bars: flat ``dac_*`` hold is +0.071 ns against 0.05
       ns, so fill that delays the partitions' clock by 22 ps breaks the
       bar with no trigger, and no flat run with fill exists.
     - moderate
     - The fill estimate runs at each level and flat, at both corners in
       both modes, against every held bar.
     - ``fill-timing`` and ``fill-timing-bad``, recorded as estimates in
       the release record
   * - R44
     - Without a reset the phase registers still clear at the first edge
       after the main reset, because ``trig_q`` is 0 until then, so a
       request held across the reset's end passes on both designs. And the
       extra DRC rules do not run in a release of over 10,000 cells.
     - moderate
     - The four-state check holds the main reset with ``clk_main`` still
       and requires the phase registers known. The extra rules run once
       apart on each level's filled GDS, recorded in the release record.
     - ``xprop-kohala_tsg`` on the RTL, synthesis and routed netlist,
       ``xprop-phase-bad`` (release 1.5's phase registers without reset),
       ``drc-extra-tsg_source``, ``drc-extra-kohala_tsg``
