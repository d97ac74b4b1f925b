Kohala-TSG specification
========================

Kohala-TSG is the test-signal generator of a ranging conformance tester. It
emulates up to four impaired UWB HRP transmitters at once, so that a device
under test can be scored on ranging. Each source plays a packet of ternary
chips that the host preloads, at the chip rate of 499.2 Mchip/s with a
programmable drift, through a fixed pulse shape and two echoes. The top sums
the four sources, adds Gaussian noise, and sends six complex 12-bit samples
per 115.2 MHz cycle (691.2 MS/s) to the DAC link block.

The design is built in IHP SG13G2 as one hardened partition, ``tsg_source``,
placed four times, and the top ``kohala_tsg``. Ports, registers and the
outcome of every conflict are in the interface note (Kohala-TSG interface).

Rates
-----

* Sample rate 6 x 115.2 MHz = 691.2 MS/s.
* Chip rate 499.2 Mchip/s, so a source advances r0 = 499.2 / 691.2 = 13/18
  chip per sample, 13/3 chips per cycle, that is 4 or 5 whole chips.
* A drift offset of up to +-200 ppm scales r0.

Signal processing
-----------------

All arithmetic is on integers. ``>>>`` is an arithmetic shift right (a
floor), ``sat12(x)`` limits x to -2048 .. 2047, and ``floor`` rounds
towards minus infinity. The reference model in model/ computes exactly this.

Played chip stream
~~~~~~~~~~~~~~~~~~

With N = PKT_LEN, LS = LOOP_START, LL = LOOP_LEN and R = LOOP_REPEAT, the
source plays N_p = N + R·LL chips. Played chip i comes from memory chip

* i, for i < LS + LL;
* LS + ((i - LS - LL) mod LL), for LS + LL <= i < LS + LL + R·LL;
* i - R·LL, after that.

So the loop region is played R + 1 times in all. ``chip(i)`` is the value
(-1, 0 or +1) of played chip i, and 0 for i < 0 and i >= N_p.

Time base
~~~~~~~~~

The drift accumulator holds the source time T in chips, unsigned, with
F = 27 fraction bits. The step is r = R0 + OFFSET in units of 2^-27 chip,
with R0 = 96,935,026 = round(13/18 · 2^27). Playback cycle c (c = 0 for
the first cycle) has T_c = 6·r·c, and its lane k (k = 0 to 5) is at

    P = T_c + k·r,   n = P >>> 27,   p = (P >>> 21) mod 64.

n is the whole chip and p the phase, the six most significant fraction bits.
Playback lasts the cycles c = 0 .. C - 1, where C is the first c with
(T_c >>> 27) >= N_p + 4.

Sizing. The reference documents size an integrating accumulator as the
input word plus log2 of the number of additions, so that even a continuous
full-scale input cannot overflow it ("Digital phase-sensitive detector (PSD)
as accumulator-sampler and its implementation in FPGA", section 3.2, Finite
word length effect on PSD precision; "A digital phase-sensitive detector",
section on the accumulator/filter). Here:

=========================== ============ ========================================
Figure                      Value        Derivation
=========================== ============ ========================================
chips a packet, at most     2,129,920    32,768 + 4,096 · 512
cycles a packet, at most    491,700      chips / (6 · r0 · (1 - 200 ppm)), < 2^19
fraction bits F             27           R0's rounding error is 0.22 · 2^-27 a
                                         sample; over 2.95 million samples it
                                         walks 0.0049 chip, under one phase step
                                         of 1/64 chip
step word 6r                30 bits      3 integer bits and 27 fraction bits
guard bits                  19           log2 of 491,700 additions, rounded up
accumulator width           49 bits      22 integer bits and 27 fraction bits
OFFSET range                +-19,387     2e-4 · 13/18 · 2^27 = 19,387.0
=========================== ============ ========================================

The step is exact in the accumulator, so the only rounding in the time base
is R0's, and the accumulator never wraps within a packet.

Interpolator
~~~~~~~~~~~~

Lane sample x = sum over m = 0..4 of chip(n - m) · H[p][m]. H is a fixed
table of 64 x 5 signed 10-bit coefficients,

    H[p][m] = floor(511 · g(p/64 + m - 2.5) + 0.5),

where g is the raised-cosine pulse with a roll-off of 0.5 and a chip period
of 1, g(t) = sinc(t) · cos(0.5·π·t) / (1 - t²), with g(±1) = 0 and
sinc(t) = sin(πt)/(πt). The pulse is thus centred 2.5 chips after the chip's
start, so the first sample of a packet (c = 0, lane 0) already holds the
rising edge of chip 0. model/pulse_table.py generates the table for the RTL
package and the model. \|x\| is at most the largest sum of \|H\| over a phase,
which fits 12 bits; x is carried as 13-bit two's complement.

Multipath
~~~~~~~~~

The lane samples of all cycles form one real stream s[t], t = 6·cycle + k,
which is 0 outside playback. With each echo e's delay D_e (0 to 32) and gains
GI_e and GQ_e (-8 to 7, in eighths):

    yI[t] = 8·s[t] + sum_e GI_e · s[t - D_e]
    yQ[t] = sum_e GQ_e · s[t - D_e]
    I = sat12((yI + 4) >>> 3),   Q = sat12((yQ + 4) >>> 3)

The unit keeps the last 38 samples (32 plus one cycle of six). Its history
is cleared by reset and otherwise runs every cycle, so an echo of a sample
before the packet is of a 0.

Combiner, noise and output
~~~~~~~~~~~~~~~~~~~~~~~~~~

Per lane and rail, with a_n the 12-bit sample of source n:

    north = a_0 + a_1,   south = a_2 + a_3           (13 bits, registered in the spine)
    out   = sat12((north + south + w + 1) >>> 1)     (w is the noise)

The 12 noise values of a cycle come from generators j = 0 to 11, generator
2k for lane k's I and 2k + 1 for its Q. Each is a 32-bit xorshift state x:

    step:   x ^= x << 13;  x ^= x >> 17;  x ^= x << 5    (32 bits, logical shifts)
    value:  u = x[7:0] + x[15:8] + x[23:16] + x[31:24] - 510
    noise:  w = (u · LEVEL) >>> 4

When OUT_EN rises, generator j is loaded with SEED xor K_j, or with K_j if
that is 0, where K_j = (0x9E3779B9 · (j + 1)) mod 2^32. Valid output cycle v
(v = 0 for the first valid cycle after the rise) uses the state after v
steps. The sum of four bytes gives a near-Gaussian value with a standard
deviation of 147.8, so LEVEL 15 adds noise of 138.6 LSB rms before the final
halving.

Latency
-------

The top's trigger input register samples the trigger at edge 0. The output
register that drives the first sample of that source in lane 0 of
``dac_data`` loads at edge L = 11.

======================================================= ========= ===============
Register stage                                          Level     Loads at edge
======================================================= ========= ===============
trigger input register                                  top       0
start register                                          partition 1
time base and lane phases                               partition 2
chip window select                                      partition 3
pulse lookup and adder tree                             partition 4, 5, 6
echo select and gain, sum and partition output register partition 7, 8
pair sum register                                       top spine 9
final sum, noise, round and saturate                    top arm   10
output register                                         top east  11
======================================================= ========= ===============

L = 11 leaves three cycles of the frozen limit of 14 unused. They are kept
for the flow: a stage can still be added at a level boundary without
reopening the limit.

Source partition
----------------

Data flows from the chip memory through the read-ahead, the chip window, the
interpolator and the multipath unit to the output register.

Chip memory
  Two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros hold 1,024 words of 32
  chips; word address bit 9 selects the bank. Each sits behind its own
  wrapper, which ties the BIST inputs off and A_DLY to 1. The slow-corner
  read takes 6.42 ns of the 8.68 ns period, so each bank's A_DOUT goes
  straight into a capture register beside its pins, and the bank mux is a
  stage later. The host writes 32 bits at a time through the bit mask.

Read-ahead
  An unpacker turns words into a chip FIFO that the window drains at 4 or 5
  chips a cycle. Arming fills the FIFO and the window before any trigger,
  so no memory read lies on the path from trigger to sample. The first word
  of the loop region is held in a register, so that the jump back costs no
  read. A loop is at least 32 chips, so at most one jump back falls in a
  cycle.

  The sequencer issues at most one segment a cycle: the chips of one memory
  word, up to the loop end or the packet end. After a jump back the segment
  comes from the loop-head register, and after the packet end it is 32 zero
  chips. A segment is issued only if it fits in the FIFO beside the chips
  already in flight. It reaches the FIFO five cycles later (command, macro,
  capture and bank mux registers, then the unpacker), so the FIFO holds one
  segment of up to 32 chips, the 25 chips that the window can take
  meanwhile and the 5 of the next cycle. We size it at 64 chips. A loop
  pass of at least 32 chips needs at most three segments, so the sequencer
  can supply at least 10 chips a cycle, twice what the window takes.
  ARMING lasts 12 cycles, which is enough to fill the FIFO.

  The boundary, the boundary check and the segment length are registered
  with the pointer. Their next values are prepared for each place the
  pointer can go (the next word, the loop start and the packet start), so
  only the FIFO room check lies before an issue. The rotation and write
  range of the unpacker are registered as a segment enters the bank mux
  stage. The loop end and the check that the loop lies inside the packet
  are registered in turn, so an ARM sees a configuration write two cycles
  after its acknowledge. The top's request register puts the next request
  no earlier.

Drift accumulator
  T and the lane positions are registered each cycle. The whole-chip
  advance, 4 or 5, shifts the chip window in the same cycle, with no
  pipelining of that recurrence.

  The fraction of T is held in three slices. Bits 9:0 run two advances
  ahead and bits 20:10 one advance ahead, and the carry out of each slice
  is registered for every lane sum. An advance and the lane positions then
  need only a 10-bit sum of bits 26:21 and the whole chips. The multiples
  (6 + k)·r and the start value -6r are formed from OFFSET in slices over
  a few cycles. OFFSET changes only in IDLE, so they have settled long
  before ARMING ends.

  The accumulator starts at T = -6r with an empty window, so that the
  advance on the trigger lands on T = 0 and shifts in chips 0 to 4. Only
  the fraction of T is held. Its integer part is kept as the chips left to
  play, N_p + 4 - (T >>> 27), which starts at PKT_LEN + 9, grows by LOOP_LEN
  as the read-ahead jumps back and ends playback when it is no longer
  positive. The count is held as a 10-bit low part and a high part that
  takes the low part's carry a cycle later. A jump back is always at least
  a FIFO ahead of the window, so the count never runs out early.

Interpolator
  Each lane selects its five chips from the window by its offset n - n0
  (0 to 4). Its phase is registered as two one-hot halves, of bits 5:3 and
  2:0, so the lookup of H is an OR of table rows a few gates deep. Ternary
  chips make each product a choice of +H, -H or 0. An adder tree of three
  stages forms x.

Multipath
  A history of 38 samples and a selected sample for each echo. The direct
  sample, two radix-4 rows of each gain product and the rounding constant
  are reduced to a carry-save pair that loads at edge 7, and the output
  register adds the pair, rounds and saturates. The pulse table bounds
  every sample to +-745, so the history holds 11 bits. Each echo's delay is copied once
  for every two entries of a shifter level, because one delay bit would
  drive up to 231 multiplexers.

Top logic
---------

Triggers
  ``trig_start`` is registered once at the west edge and sent to each
  partition.

APB slave and bridge
  The APB3 slave on ``clk_apb`` holds the APB registers and passes every
  other mapped access to the main domain. Request and acknowledge each
  carry a toggle tag, so a stale acknowledge never completes a newer
  request. The address, data and direction are held in ``clk_apb``
  registers that do not change while a request is open, and the main half
  takes them once its synchronized request tag differs from the last one it
  served.

  Each half is reset asynchronously by its own domain's reset only. The
  other domain's reset reaches it through a reset synchronizer and one more
  register, so it acts there as a synchronous clear and is held for at least
  two cycles. The main half finishes a started host access before it obeys
  a clear. The APB half returns PSLVERR at once for a bridged access while
  it sees the main domain in reset, holds its request tag at its reset
  value then, and after its own reset waits for the main half to report a
  cleared tag before it sends a request. Read data is returned in a
  ``clk_apb`` register that only the APB half writes.

  The main half sets a cleared flag, with its acknowledge tag at 0, when it
  obeys a clear, and drops the flag when it takes the next request. A clear
  that arrives during a host access is remembered and obeyed at that
  access's acknowledge. After either reset the APB half sends nothing until
  it sees the flag set and the acknowledge tag at 0, and an access that
  arrives before then waits. The request hold registers and the main half's
  read data and error registers have no reset, so a reset of one domain
  never changes data that the other domain may be sampling.

  The APB half decodes the whole map and answers unmapped addresses and
  writes to read-only top registers itself, in the first access cycle. It
  takes a transfer on PSEL, so a transfer whose setup cycle falls in its
  own reset is still served.

Main-domain registers
  OUT_CTRL and NOISE_SEED live in the main half of the bridge and are reset
  by ``rst_main_n`` alone. The generators and the level in use load from
  them when OUT_EN rises, so the stream is set by the seed and the triggers
  alone, whatever the bridge's timing.

Combiner
  The north pair (``u_src0``, ``u_src1``) and the south pair (``u_src2``,
  ``u_src3``) are summed per rail in the spine on their own side of the arm
  and registered there, so one 13-bit sum per rail and lane crosses into the
  arm. The arm adds the two sums and the noise, rounds and saturates, and
  the east output register drives ``dac_data``.

Capture bus
  ``cap_in`` passes through two ``clk_cap`` register stages along the arm to
  ``cap_out``. Its registers never stand in the spine.

Clocks, resets and scan
-----------------------

* Clock gates, reset synchronizers and SRAMs sit behind wrapper modules.
* Every register bank with an enable is clock-gated with
  ``sg13g2_slgcp_1``, whose test enable is ``scan_en``. In the partition
  synthesis puts the gates in. At the top, where synthesis gates no enable,
  the RTL instantiates the wrapper ``tsg_clock_gate`` for each bank: the
  twelve noise generators' states, the noise level in use, the bridge's
  request hold registers, SCRATCH, the host-bus request, the output control,
  the noise seed and the bridge response. A gate in front of registers with
  a reset is held open while that reset is asserted. Six single-bit handshake
  flops of the bridge keep their enable multiplexers.
* The reset synchronizer has two stages; in test, ``scan_mode`` selects the
  raw reset pin.
* Every register is a scan flop. Chains stay within one clock domain and
  none ends on a synchronizer's first stage. Each partition has 4 chains and
  the top 4 more (2 on ``clk_main``, 1 on ``clk_apb``, 1 on ``clk_cap``).
* Modes: ``func`` (periods 8.680, 20.000 and 6.510 ns) and ``shift`` (every
  clock at 40.000 ns). Setup uncertainty 0.26 ns, hold 0.05 ns, in both.
* The ``clk_main`` tree of the top reaches each partition's clock pin so
  that the mean clock arrival at the partition's registers lies within
  0.1 ns of the mean at the top's own registers, at the slow and the fast
  corner, in flat timing of the routed levels.

The ``clk_main`` tree starts at the west pin, runs along the arm to the
centre and branches there to the four partition clock pins and the top's
registers. Each partition builds its own tree behind its ``clk`` pin.
``clk_apb`` serves the west end of the arm, and ``clk_cap`` the two capture
stages along the arm and the port buffers.

The routed trees are held to these limits at the slow and fast corners:

========== ========== =============================
Clock      Skew       Insertion delay (slow corner)
========== ========== =============================
clk_main   0.5 ns     2.5 ns
clk_apb    0.3 ns
clk_cap    0.3 ns
========== ========== =============================

The sinks are the edge-triggered registers and the SRAM clock pins, across
the top and all four partitions, and each arrival is taken midway between
its early and late value, as for the port budgets. Skew is the latest
arrival less the earliest, and the insertion delay is the latest arrival. We
took the skew limits from the least windows that sign-off allows the port
registers around their mean (500 ps at a level with macros, 300 ps without),
here as the whole spread over every sink. The insertion limit keeps the lag
of the outputs behind the clock pin under 30% of the ``clk_main`` period.

Budgets
-------

Port budgets are set against the mean clock arrival at the registers. The
top's budgets are the specification's own: ``trig_start`` input 3.5 ns,
``apb_*`` input and output 10 ns, ``dac_*`` output 3.9 ns, ``cap_in`` input
and ``cap_out`` output 3.3 ns, each with a minimum of 0 ns.

The partition's budgets split each ``clk_main`` path that crosses its edge
between the top and the partition. We give the top the larger share where
its side carries the long wire from the west arm (up to about 2.2 mm to the
farthest partition pin) or an adder, and the partition the larger share
where a reset tree or a read multiplexer sits behind its pin. The budget is
the share of the period that the top takes, given as an input or output
delay. The partition keeps the period less the budget and the 0.26 ns setup
uncertainty. Budgets are the same shares of the 40 ns period in ``shift``.

=========================================================== === ===== ========= ============== =====================================================
Partition port                                              Dir Share func (ns) Partition (ns) Top's side
=========================================================== === ===== ========= ============== =====================================================
``host_req``, ``host_write``, ``host_addr``, ``host_wdata`` in  50%   4.34      4.08           bridge register in the west arm, arm and spine
``trig``                                                    in  60%   5.21      3.21           trigger register at the west edge, arm and spine
``rst_n``                                                   in  40%   3.47      4.95           reset synchronizer (about 2,500 flops behind the pin)
``host_rdata``, ``host_ack``, ``host_err``                  out 50%   4.34      4.08           wire to the bridge in the west arm
``smp_i``, ``smp_q``, ``smp_valid``, ``smp_first``          out 60%   5.21      3.21           13-bit pair adder and register in the spine
``scan_in``                                                 in  50%   4.34      4.08           top scan port and spine
``scan_out``                                                out 50%   4.34      4.08           spine and top scan port
=========================================================== === ===== ========= ============== =====================================================

The top's scan ports are budgeted at a quarter of their chain's clock
period, in both modes (10 ns in ``shift``). In ``shift`` the other top ports
keep their functional budgets in nanoseconds.

Every input of both levels is driven by ``sg13g2_buf_4`` and every output
drives 20 fF. Fan-out is limited to 8.

Crossings between ``clk_apb`` and ``clk_main`` are bounded to 8.68 ns in
both directions, with no hold check, because the bridge holds its address,
data and read data stable while a toggle tag is in flight. The reset pins
are bounded to 8.68 ns from the pin to every register and synchronizer that
they reach. ``clk_cap`` shares no path with the other clocks.

Floorplan
---------

Both levels are built from the data flow. The partition is a sandwich of
its two chip-memory banks with the logic between them, and the top is a
cross of top logic with one partition in each quadrant. The sizes below are
derived from the cell areas measured on the first synthesis with the flops
counted at the size of their scan twins. Utilization is the standard-cell
area over the core less the macros and their halos. For the top it is taken
over the spine and arm, and the port buffers in the margin count as cells.

Partition
~~~~~~~~~

Bank 0 sits on the north edge in R0 with its pins facing down, and bank 1
on the south edge in MX with its pins facing up. Both are flush with the
west edge, so their address and control pins lie near x = 390 um. The
unpacker, the bank mux register and the memory command registers are kept
in a box centred on those pins at the middle of the band, together with
the gates that feed them.

================================ ===================== ==========================================
Figure                           Value                 Derivation
================================ ===================== ==========================================
cell area with scan              357,856 um²           synthesis of the pipelined RTL, ``ECHO_TAPS`` = 2
macro halo                       15 um and 5 um        pin side and inner side; rows stop there
macro keep-out                   325,800 um²           2 · (784.48 + 5) · (191.34 + 15)
core width                       844.24 um             850 um die less 2.88 um margins
core height                      1,202.04 um           (357,856 / 0.52 + 325,800) / 844.24, whole rows
outline                          850 x 1,209.60 um     core with 3.78 um margins above and below
utilization after placement      54.3%                 port and repair buffers added
================================ ===================== ==========================================

The width is held at 850 um because the macro row fixes it. The height
follows from the area, so the partition comes out a little shorter than
the planned 1,250 um.

Every signal pin is on the inner edge (east in R0) on Metal3 and Metal5.
The outputs and the clock take the 300 um at its south end, which faces
the die centre in every placement at the top.

The grid has Metal1 rails under every row, rising straight to vertical
TopMetal1 straps, 4 um wide, one VDD and one VSS every 90 um. Metal1 and
Metal5 both run horizontally, so Metal5 carries no core straps. Over each
macro, Metal5 straps 2.2 um wide at a pitch of 30.24 um cross its Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and climb to TopMetal1.
The TopMetal1 straps are the partition's supply pins. They leave 202
TopMetal1 tracks free over the partition, of which the floorplan keeps 110
for the capture bus (96 pins over each partition at the top), and the
abstract shows those tracks open.

Static IR drop is shared out between the levels, since their drops add:
2% of the supply to the partition and 1% to the top, 3% in all, as the
requirements allow per rail. Each level's sign-off limits hold its share.

Top
~~~

``u_src0`` sits NW in R0, ``u_src1`` NE in MY, ``u_src2`` SW in MX and
``u_src3`` SE in R180, so that every inner edge faces the vertical spine.
The horizontal arm runs between the north and south pairs, and a margin of
30 um runs round the die for the port buffers. The die is a rectangle held
near 1.4:1, height over width, within 1.3 to 1.5.

The spine is sized by the wires that cross the arm's edges. Each vertical
track on Metal2 and Metal4 (0.48 um) and TopMetal1 (3.28 um) counts, less
those that each top TopMetal1 strap and the via stack under it close. At
300 crossing wires and a 60% share this gives 124.7 um, rounded up to
130 um. The free tracks counted on the routed spine (519, or 3.99 a um)
fall a little short of the rate per um, because the spine's edges cut
tracks.

The arm is sized by its horizontal tracks. It has only Metal3 and Metal5
for the host bus, the pair sums and the wiring of the final sum and noise
logic. With the east group laid across the spine in a 189 um arm, global
route overflowed by about 7,700 tracks in the arm, so each end group must
fit within its own half of the arm, between the spine and the margin, at
the room factor of the boxes (1.8), beside the rows of the capture
registers. The east group (final sum, noise and output registers, with the
gates that feed them) sets the height. The rule that the arm holds all its
groups at 50% asks only 189 um. The figures below are those that the
floorplan script measures on the frozen netlist.

================================ ===================== ==========================================
Figure                           Value                 Derivation
================================ ===================== ==========================================
top cell area with scan          197,198 um²           frozen netlist, flops at their scan twins
spine width                      130 um                300 / (0.6 · 4.01 tracks per um), rounded up
free spine tracks                519                   Metal2 245, Metal4 245, TopMetal1 29
planned crossing share           58%                   300 / 519
east group                       116,782 um²           its registers and their fan-in cones
capture rows                     2 · 5 rows            37.80 um, with the empty row on each edge
arm height                       287.28 um             37.80 + 116,782 · 1.8 / 850, whole rows
die width                        1,890 um              2 · 850 + 130 + 2 · 30
die height                       2,766.48 um           2 · 1,209.60 + 287.28 + 2 · 30, 1.46:1
utilization after placement      24.7%                 spine sized by wires, arm by tracks
================================ ===================== ==========================================

On the routed top 368 nets cross the arm's north edge in the spine and 356
its south edge, 63% and 61% of its free tracks (``runs/kohala_tsg_cuts.rst``).
About 320 at each edge are the pair sums and the host bus with its read
data. The rest are clocks, resets and 28 and 19 capture wires, which timing
repair buffered on their way to ``cap_out`` in the spine's nearest free
rows. The capture pins keep 150 um clear of the spine, because the router
took the bits whose pins stood next to it down the spine's Metal2 and
Metal4 (61 and 51 nets at the two edges before). The layout tool's repair
against crosstalk, which put a repeater halfway along every ``cap_out``
wire over the partition, is off at the top.

We hold these groups in boxes sized to their cells, with room for 80% more,
because the placer keeps every other cell out of every box:

* the north and south pair sums in the spine, next to the arm on their own
  side;
* the APB block, bridge and trigger registers at the west end of the arm;
* the final sum, noise and output registers at the east end of the arm,
  between the capture rows;
* the capture bus port buffers in the margin of their own pins, one box for
  each margin.

Each capture bit's first register is fixed in four rows along the
arm's south edge, straight above its ``cap_in`` pin, and its second
register in four rows along the north edge, straight below its
``cap_out`` pin. Successive bits take the rows in turn. The placer left
bits up to 600 um from their pins in a band, and their wires then ran
through the spine. The row on each partition's edge stays empty, because
the grid check failed on its outer rail with registers standing on it.

``trig_start``, ``apb_*``, ``scan_*``, the clocks and the resets have their
pins on the west edge, and ``dac_*`` on the east edge, both within the arm.
``cap_in`` enters on the south edge and ``cap_out`` leaves on the north
edge, on TopMetal1, 96 pins over each partition of that edge, spread over
the tracks that its straps leave free. Every switching port has its own
buffer. Top signals route on Metal2 to TopMetal1, and TopMetal2 carries
power only.

The top's rows get Metal1 rails that rise to vertical TopMetal1 straps
2.2 um wide every 60 um over the spine, arm and margin. Horizontal
TopMetal2 straps 6 um wide every 60 um tie them together and cross every
partition's TopMetal1 supply pins, where they connect.

Outline goal
~~~~~~~~~~~~

The specification's outline goal for the top is a die of at most
4,800,000 um². Its note of about 1,846 x 2,584 um at 1.4:1 is narrower than
two partitions and a spine of 130 um allow (1,890 um with the margins), so
we take the die at that width, where the goal gives a height of
2,539.68 um (1.34:1). With the partitions at 850 x 1,209.60 um and 30 um
margins it leaves:

================================ ===================== ==========================================
Figure                           Value                 Derivation
================================ ===================== ==========================================
partitions                       4,112,640 um²         4 · 850 · 1,209.60
margins                          262,181 um²           30 um round a die of 1,890 x 2,539.68 um
spine and arm                    425,179 um²           the rest
top logic at 50%                 about 400,000 um²     200,000 um² of cells with scan
spine at 130 um                  314,496 um²           2 · 1,209.60 · 130
arm                              60.48 um              (425,179 - 314,496) / 1,830, 16 rows
================================ ===================== ==========================================

So the spine must hold most of the top logic over its whole length, and the
arm little more than the capture rows. We tried three floorplans of that
kind, each judged at global route (``runs/kohala_tsg_floorplan_a1.rst`` to
``a3``):

* the noise generators along the spine, with the combiner in the arm;
* the whole combiner in the spine across the arm, with the pair sums at the
  partitions' sample pins, the partition's pins regrouped and one seed copy
  for each half of the generators;
* the noise added in the pair sums, and a spine widened to 185 um by
  thinner margins.

None routes. The best, the second, left 7,716 tracks of global-route
overflow and 2,357 router violations, all in the spine between the pair
sums, where the pair sums, the final sum and the host interface run along
it. Those wires need a spine of about 185 um, which then holds its logic
at a third, below the utilization range. The top therefore keeps the
routed outline of 1,890 x 2,766.48 um (5,228,647 um²), and the die area and
the utilization are open items.

Scan
~~~~

The flops are swapped for their scan twins after the floorplan and before
the grid, and the chains are stitched after the first global placement.
Each clock's flops are taken in snake order along the rows and shared out
evenly among that clock's chains, so that each chain covers a compact part
of the die. A synchronizer's flops stay together in stage order, so no
chain ends on a first stage. Every clock gate's test enable is tied to
``scan_en``, which gets a buffer tree in placement.

===== ======== ================== ========================
Chain Clock    Flops              Level
===== ======== ================== ========================
0-3   clk      746, 747, 746, 747 each partition
16    clk_main 625                top
17    clk_main 625                top
18    clk_apb  126                top
19    clk_cap  386                top
===== ======== ================== ========================

Checks
~~~~~~

The placed design of each level is held to this floorplan by the project's
floorplan check: utilization within 47% to 57% in the partition and 45% to
55% at the top, the top's outline ratio, no row or cell inside a macro
keep-out, pins on their edges and layers, macro orientations, free TopMetal1
tracks, supply straps only on the grid layers, and every chain whole, on one
clock and ending on its scan output.

At the top the spine and the arm are also held to that range one by one.
Each figure is the cell area inside the gap over its row area, with fill,
decap and tap cells left out. Rows stop at the macros' keep-outs, and a
placement blockage is not subtracted, so blocking rows cannot raise a gap's
figure. The arm runs the whole
width between the margins and takes the junction, and the spine is the gap
above and below it. The port buffers stand in the margin, so they count
toward the total but toward neither gap. A gap of at most 40 um is a plain
channel and is exempt.

Along each half of a wider gap (the spine north and south of the arm, the arm
west and east of the spine) no stretch may be without top logic for longer
than a partition's shorter edge, 850 um. Top logic is every cell but fill,
decap, tap and antenna cells. Each half of the arm is exactly that long, so
only the arm's utilization can fail there.
