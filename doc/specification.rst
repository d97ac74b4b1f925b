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

    north = a_0 + a_1,   south = a_2 + a_3           (13 bits, registered in the arm)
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
echo select                                             partition 7
gain rows, sum and partition output register            partition 8
pair sum register                                       top arm   9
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
  read takes 6.42 to 6.73 ns of the 8.68 ns period by the macro's timing
  view, 6.9 ns with the late derate, so each bank's A_DOUT goes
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
  A history of 38 samples and a selected sample for each echo, which loads
  at edge 7. The output register takes the direct sample, two radix-4 rows
  of each gain product and the rounding constant, reduced to a carry-save
  pair, and adds the pair, rounds and saturates. The pulse table bounds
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

  The APB half decodes the whole map and answers unmapped addresses outside
  the source pages and writes to read-only top registers itself, in the
  first access cycle. It
  takes a transfer on PSEL, so a transfer whose setup cycle falls in its
  own reset is still served.

Main-domain registers
  OUT_CTRL and NOISE_SEED live in the main half of the bridge and are reset
  by ``rst_main_n`` alone. The generators and the level in use load from
  them when OUT_EN rises, so the stream is set by the seed and the triggers
  alone, whatever the bridge's timing.

Combiner
  The north pair (``u_src0``, ``u_src1``) and the south pair (``u_src2``,
  ``u_src3``) are summed per rail in the arm between the pair's sample pins
  and registered there, one 13-bit sum per rail and lane. The arm adds the
  two sums and the noise, rounds and saturates, and the east output register
  drives ``dac_data``.

Capture bus
  ``cap_in`` passes through two ``clk_cap`` register stages along the arm to
  ``cap_out``. Its registers stand along the arm's edges.

Clocks, resets and scan
-----------------------

* Clock gates, reset synchronizers and SRAMs sit behind wrapper modules.
* Every register bank with an enable is clock-gated with
  ``sg13g2_slgcp_1``, whose test enable is ``scan_en``. In the partition
  synthesis puts the gates in, and the RTL instantiates the wrapper for
  the five power enables of the section "Power". At the top, where synthesis gates no enable,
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
stages along the arm and nothing else.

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
its side carries the long wire from the west arm (up to about 1.9 mm to the
farthest partition pin) or an adder, and the partition the larger share
where a reset tree or a read multiplexer sits behind its pin. The budget is
the share of the period that the top takes, given as an input or output
delay, with a minimum of 0 ns. The partition keeps the period less the
budget and the 0.26 ns setup uncertainty. Budgets are the same shares of the
40 ns period in ``shift``.

=========================================================== === ===== ========= ============== =====================================================
Partition port                                              Dir Share func (ns) Partition (ns) Top's side
=========================================================== === ===== ========= ============== =====================================================
``host_req``, ``host_write``, ``host_addr``, ``host_wdata`` in  50%   4.34      4.08           bridge register in the west arm, wire along the arm
``trig``                                                    in  60%   5.21      3.21           trigger register at the west edge, wire along the arm
``rst_n``                                                   in  40%   3.47      4.95           reset synchronizer (about 2,500 flops behind the pin)
``host_rdata``, ``host_ack``, ``host_err``                  out 50%   4.34      4.08           wire to the bridge in the west arm
``smp_i``, ``smp_q``, ``smp_valid``, ``smp_first``          out 60%   5.21      3.21           13-bit pair adder and register in the arm
``scan_in``                                                 in  50%   4.34      4.08           top scan port and arm
``scan_out``                                                out 50%   4.34      4.08           arm and top scan port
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

Both levels are built from the data flow. The partition stacks its two
chip-memory banks on its outer edge and runs its logic toward the edge that
faces the arm, where every signal pin lies. The top stands the four
partitions in two columns around one horizontal arm, which holds all top
logic. The sizes below are derived by the floorplan scripts from the cell
areas of the frozen netlists, with the flops counted at the size of their
scan twins. Utilization is the standard-cell area over the rows' area. The
rows stop at the macros' keep-outs, so that is the core less the macros and
their halos. For the top it is taken over the arm, and the port buffers in
the margins count toward neither.

Release 1.0 kept every partition signal pin on the partition's inner long
edge, so the samples, host bus and read data of all four partitions ran
along a vertical spine. The spine needed 130 um for those wires and then
held little logic, and the top came out at 5,228,647 um² and 24.7%
utilization. Three floorplans that kept that pin edge overflowed in the
spine within the outline goal (``runs/kohala_tsg_floorplan_a1.rst`` to
``a3``). From release 1.1 the pins face the arm and the spine is gone
(``runs/kohala_tsg_floorplan_a4.rst``).

Partition
~~~~~~~~~

Both banks stand on the north edge in R0 with their pins facing down, bank
0 on the core's top edge and bank 1 a 20 um gap below it. The stack is
centred across the partition, which leaves a strip of about 47 um beside it
on each side. The macros block Metal1 to Metal4, so bank 0's wires run
across the gap between the banks on Metal3 and Metal5 and down the strips
beside bank 1. That gap carries bank 0's 64 read data bits, 32 write data
nets shared by both halves, two mask nets, nine address bits and the
controls, split between its two ends.

The macro's read data arrive 6.9 ns after its clock at the slow corner
(6.57 ns from its timing view with the 5% late derate), so a register that
captures them must stand at the pins. With bank 0's capture registers in
the strips, the middle bits' read data ran 400 um to them. That missed the
macro's 0.064 pF output limit at the fast corner and left 0.26 ns of setup
slack. The gap therefore holds three rows, 3.44 um clear of bank 1 and
5.22 um clear of bank 0's pins, and bank 0's 64 capture registers are fixed
there under the pins that they capture. The registers are 16.8 um wide and
the pins 11.24 um apart, so successive bits take the three rows in turn.
Their clock gates, the tie cells of bank 0's unused pins and the clock
tree's leaf buffers also stand in those rows. The strips beside bank 0 above the
channel have no rows, because a cell there reaches the logic only through
the strips beside bank 1. With those rows, the placer put the drift
accumulator's registers there and overflowed the strips below.

The bank mux register, bank 1's capture register and the memory command
registers, with the gates that feed them, stand in a band under bank 1's
halo across the span of its connected pins, as tall as the cells need with
room for 80% more.

================================ ======================== ==============================================
Figure                           Value                    Derivation
================================ ======================== ==============================================
cell area with scan              357,856 um²              synthesis of the pipelined RTL, ``ECHO_TAPS`` = 2
width                            898.72 um                274 TopMetal1 pitches of 3.28 um
core width                       898.08 um                1,871 sites from one site in from the west edge
keep-out                         804.48 x 422.68 um       784.48 + 2 · 10 by 191.34 + 20 + 191.34 + 20
keep-out area                    340,038 um²              no halo on bank 0's die edge, one shared gap
target utilization               52.3%                    the highest whole-row height within the goal
core height                      1,141.56 um              (357,856 / 0.523 + 340,038) / 898.08, 302 rows
outline                          898.72 x 1,145.56 um     one row below the core, half a rail above it
die area                         1,029,538 um²            goal at most 1,030,000 um², 462 um² to spare
channel                          3 rows, 11.34 um         937.44 to 948.78 um
rows' area                       675,249 um²              core less keep-out and strips beside bank 0
utilization at floorplan         53.0%                    357,856 / 675,249
utilization after placement      55.5%                    reset, scan enable and repair buffers added
================================ ======================== ==============================================

At 52% the height needs 303 rows and the die comes to 1,032,935 um², over
the goal, so the target is the highest that keeps 302. The target divides
by the core less the keep-out, and the rows' area is smaller by the strips
beside bank 0 and larger by the channel, so the plan's 52% reads as 53.0%
over the rows. The core starts one row above the south edge, because the
layout tool puts the core's corner on the cell grid, and that row gives the
pins a free band. It ends half a rail below the north edge and one site in
from the west edge, so that no rail touches the outline and the abstract's
supply pins are the TopMetal1 straps alone.

Every signal pin is on the south edge on Metal4, 1.92 um apart, on Metal4
tracks counted from the west edge, the last at 888.96 um. From west to east they run: resets, scan and
trigger, the host bus, the samples and the clock. Buses are in bit order,
so the two partitions of a column put each bit at the same x, and the
samples and the clock end at the die's centre line in every orientation at
the top.

The grid has Metal1 rails under every row, rising straight to vertical
TopMetal1 straps, 4 um wide, one VDD and one VSS every 90 um. Metal1 and
Metal5 both run horizontally, so Metal5 carries no core straps. Over each
macro, Metal5 straps 2.2 um wide at a pitch of 30.24 um cross its Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and climb to TopMetal1.
The TopMetal1 straps are the partition's supply pins. They leave 212
TopMetal1 tracks free over the partition, of which the floorplan keeps 110
for the capture bus (96 pins over each partition at the top), and the
abstract shows those tracks open.

Static IR drop is shared out between the levels, since their drops add:
2% of the supply to the partition and 1% to the top, 3% in all, as the
requirements allow per rail. Each level's sign-off limits hold its share.

Top
~~~

The partitions whose samples one pair sum adds share a column, so that
each sample bit of the two stands at the same x across the arm. The RTL
pairs ``u_src0`` with ``u_src1`` (``u_pair_north``) and ``u_src2`` with
``u_src3`` (``u_pair_south``), names kept from the frozen RTL that now
stand for the west and east columns, so ``u_src0`` stands NW in R0, ``u_src1``
SW in MX, ``u_src2`` NE in MY and ``u_src3`` SE in R180. Every pin edge
faces the arm, and both columns put their samples and clock pins at the
die's centre line. The west and east partitions stand 13.12 um apart with
nothing but supply between them.

The arm takes the top's cell area at 50%, with the growth that placement
gave at release 1.0 (207,629 um² placed from 197,198 um² at the
floorplan), across the core's width. The partitions' origins are whole
TopMetal1 pitches, so that their open TopMetal1 tracks meet the top's. The
west margin is also a whole number of Metal4 tracks, and the column gap
puts the mirrored partitions' Metal4 pins on the top's tracks as well.

================================ ======================== ==============================================
Figure                           Value                    Derivation
================================ ======================== ==============================================
top cell area with scan          197,198 um²              frozen netlist, flops at their scan twins
arm                              226.80 um                197,198 · 1.05 / 0.50 / 1,844.16, 60 rows
west and east margins            19.68 um                 6 TopMetal1 pitches, 41 Metal4 tracks
column gap                       13.12 um                 4 TopMetal1 pitches, the east origin plus the width on a track
north and south margins          18.68 um                 5 rows less 0.22 um, so the arm's edges are on the row grid
die width                        1,849.92 um              2 · 19.68 + 2 · 898.72 + 13.12
die height                       2,555.28 um              2 · 18.68 + 2 · 1,145.56 + 226.80, 1.38:1
die area                         4,727,064 um²            goal at most 4,800,000 um², 72,936 um² to spare
================================ ======================== ==============================================

Rows stand in the arm and in the north and south margins. Beside the
partitions only the west margin keeps its rows, under a placement blockage,
because the open placer's legality check fails on a die whose rows leave a
band of heights empty. Metal2 and Metal4 are blocked beside and between the
partitions, so that no vertical signal wire passes them there. The APB block, bridge and trigger registers
stand in a box at the arm's west end and the output registers in one at
its east end, each as long as its cells need with room for 80% more,
because the placer keeps every other cell out of a box. The pair sums, the
final sum and the noise generators are left to the placer, which draws
each pair sum between its partitions' sample pins and the final sum just
east of them. With the final sum held at the east end, its 312 input wires
ran half the arm, and global route was congested over 138 gcells there,
against 6 without the box.

Each capture bit's first register is fixed in four rows along the arm's
south edge, straight above its ``cap_in`` pin, and its second register in
four rows along the north edge, straight below its ``cap_out`` pin.
Successive bits take the rows in turn. The row on each partition's edge
stays empty. A capture wire crosses a partition on 1.1 mm of TopMetal1,
so its buffers are planned rather than left to repair. Each ``cap_in``
buffer stands in the south margin under its pin and drives the wire up to
the first register, and each ``cap_out`` buffer stands beside its second
register and drives the wire up to the pin. Each takes the smallest buffer
whose drive resistance times the placed wire's load is within 0.2 ns,
which gives ``sg13g2_buf_4`` at ``cap_in`` and ``sg13g2_buf_8`` at
``cap_out``.

``trig_start``, ``apb_*``, ``scan_*``, the clocks and the resets have their
pins on the west edge, and ``dac_*`` on the east edge, both within the arm.
``cap_in`` enters on the south edge and ``cap_out`` leaves on the north
edge, on TopMetal1, 96 pins over each partition of that edge, spread over
the tracks that both its straps and the top's own TopMetal1 straps over the
arm and margins leave free (159 to 161 a partition). The grid stage stops
if a strap stands on a capture track. With the top's straps left out of the
choice, or with Metal2 and Metal4 open beside the partitions, 100 capture
wires ran past the partitions through the margins and the column gap
instead of over them. Every switching port has its own
buffer. Top signals route on Metal2 to TopMetal1, and TopMetal2 carries
power only.

The top's rows get Metal1 rails that rise to vertical TopMetal1 straps
2.2 um wide every 60 um over the arm and margins. Horizontal TopMetal2
straps 6 um wide every 60 um tie them together and cross every
partition's TopMetal1 supply pins, where they connect.

Resets, scan enable and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At both levels every reset net and the scan enable get a buffer tree
planned from their sinks' places after the first placement. Synthesis's
own buffers on those nets come out first. The sinks are split in halves
across their longer extent until each group has at most 8, the kit's
fanout limit. Each group gets an ``sg13g2_buf_2`` at its centre, and the
buffers' inputs are grouped the same way up to the driver with
``sg13g2_buf_8``. The trees are kept from later repair. At release 1.0,
slew repair strung ``rst_cap`` through 45 buffers along the arm.

Each clock gate moves to the middle of the registers that it clocks before
the tree is built, so that its branch stays short. The placer leaves a gate
near its enable's source, which put bank 0's capture gates in the strips,
up to 220 um from their registers, and the partition's clock arrivals
spread by 0.64 ns against the 0.5 ns that sign-off allows.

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
0-3   clk      683, 684, 683, 684 each partition
16    clk_main 623                top
17    clk_main 627                top, 635 from release 1.5
18    clk_apb  126                top
19    clk_cap  386                top
===== ======== ================== ========================

Checks
~~~~~~

The placed design of each level is held to this floorplan by the project's
floorplan check: utilization within 47% to 57% in the partition and 45% to
55% over the arm at the top, the top's outline ratio, no row or cell inside a macro
keep-out, pins on their edges and layers, macro orientations, free TopMetal1
tracks, supply straps only on the grid layers, and every chain whole, on one
clock and ending on its scan output.

At the top the arm and the gap between the partition columns are held to
that range one by one. Each figure is the cell area inside the gap over its
row area, with fill, decap and tap cells left out. Rows stop at the macros'
keep-outs, and a placement blockage is not subtracted, so blocking rows
cannot raise a gap's figure. The arm runs the whole width between the
margins, and the column gap is the gap above and below it. The port buffers
stand in the margins, so they count toward the total but toward neither
gap. A gap of at most 40 um is a plain channel and is exempt, and the two
columns may stand no further apart than that.

Along each half of a gap wider than 40 um (the arm west and east of the
column gap, and the column gap itself north and south of the arm should it
be wider) no stretch may be without top
logic for longer than a partition's shorter edge, 898.72 um. Top logic is
every cell but fill, decap, tap and antenna cells.

In the partition the check also holds both banks in R0 on the north edge,
bank 0 on the core's top edge and bank 1 the planned gap straight below it,
their keep-outs free of rows and cells but for the channel's, every signal
pin on the south edge on Metal4, the samples in bit order from west to
east, and the width a whole number of TopMetal1 pitches. At the top it
holds each partition's origin on the TopMetal1 pitch. At both levels it
holds the spare clusters to the section "Spare cells".

Software trigger
----------------

The software start trigger TRIG_SOFT (0xC01C, see the interface note) is a
write-only register of the bridge's main half. Release 1.2 brought it as a
functional ECO on release 1.1's final top, with the RTL change as a patch
applied to a copy, and that release stays buildable and signed off at
commit 161fc59. From release 1.3 the change is part of the RTL, and both
levels are built from it. The trigger lies in both halves of the bridge
and at the trigger input register, and not in the partition.

* APB half: the decode of the top main registers admits offset 0xC with
  reads and writes, so a TRIG_SOFT access is sent to the main half like
  OUT_CTRL. A write to SRC_STATUS is still refused in the first access
  cycle. The ``clk_apb`` cones of PREADY, PSLVERR and the transfer state
  change with that decode.
* Main half: in the cycle in which it performs a write at offset 0xC, the
  main half drives the written bits 3:0 on a four-bit pulse; a read at that
  offset returns 0. The pulse is combinational from the half's registers, so no
  cycle is added.
* Trigger input register: ``trig_q`` loads ``trig_start | soft_trig``.
  From ``trig_q`` on a soft trigger is an ordinary one, so L = 11 holds,
  a soft and a hardware trigger in one cycle merge, and a trigger to a
  source that is not READY is counted by that source.

The soft trigger's path starts at the bridge's ``clk_apb`` hold registers
(address, data and direction), which the main half reads only after its
synchronized request tag changes. That is the crossing that the bridge
already has, and the same bounded delay applies to the new path into
``trig_q``. No register is added, so the scan chains keep their 20 chains
and their lengths.


Power
-----

Release 1.3 lowers the sustained power of both levels with the function,
pins, outlines and every other target of release 1.2 unchanged.

Basis and targets
~~~~~~~~~~~~~~~~~

The power figure of both levels is sign-off's, at the typical corner, over
the workload run's stream window: from ``window_start_ns`` to
``window_end_ns`` as the run prints them (18,974 to 46,907 ns, 3,218
``clk_main`` cycles), in which the sources play for most of the time. The
5,509 cycles of the whole run include the testbench's set-up, with every
source idle, arming or ready, which does not size the supply. The
whole-run figure is recorded beside the window figure.

=========== ================= ================= ==============================
Level       Release 1.2,      Release 1.2,      Release 1.3 target (window)
            whole run         window
=========== ================= ================= ==============================
tsg_source  23.61 mW          28.56 mW          at least 12% below: 25.12 mW
kohala_tsg  117.89 mW         143.07 mW         at least 9% below: 130.19 mW
=========== ================= ================= ==============================

The top's figure counts each partition at its own run's figure. Release
1.2's window figure of the top is the top's own cells in the window
(28.84 mW) and four times the partition's window figure, because a
sign-off run of the top's power check alone read no partition figure. The
measurements are in the run record of the power work.

Rules
~~~~~

* In ``func`` every port of both levels shows exactly what release 1.2
  shows, cycle for cycle. The locked testbench and the reference model
  judge that with L = 11 and 6,000 samples per 1,000 cycles.
* A register that gets an enable is clocked through the wrapper
  ``tsg_clock_gate``, whose test enable is ``scan_en``, so ``shift``
  clocks it every cycle. As at the top, each gate is held open while the
  partition's reset is asserted.
* The enable is formed from a net whose own faults show at the ports: the
  state decodes ``idle`` and ``preset`` (IDLE or ARMING), or the
  read-ahead's segment valid bits. A gate held open behaves as release 1.2
  does, so no test can catch that fault, and only sign-off's proof of
  equal outputs removes such a mutant.
* A value that is read in IDLE or in the ARM write's own cycle and lasts
  into READY (the count reload) loads on every IDLE edge, and its reset
  value is the value derived from its sources' reset values. The step
  group, which the fraction preset reads in IDLE and ARMING, is rebuilt
  instead by the 13 or more enabled edges before READY.

Enabled registers
~~~~~~~~~~~~~~~~~

Configuration writes are accepted only in IDLE, so OFFSET, PKT_LEN and the
echo registers hold from the ARM write until the source is IDLE again. The
ARM write is the last IDLE edge, and ARMING lasts 12 edges.

================================ ===== ============================= =========================== ==========================
Registers                        Flops Read                          Loads                       Reset
================================ ===== ============================= =========================== ==========================
drift accumulator: ``step``, the 339   ``start``, ``start_carry``    every IDLE and ARMING edge  ``step`` R0, the rest 0,
multiples and their slice              and ``multiple[0]`` by the    (enable ``preset``)         as in release 1.2; IDLE
carries, ``start`` and its             fraction preset in IDLE and                               rebuilds them
carries                                ARMING; every multiple at
                                       each advance (the trigger
                                       cycle in READY and every
                                       PLAYING cycle)
drift accumulator: ``reload``    23    by the chip count on every    every IDLE edge (enable     10, from the reset PKT_LEN
                                       IDLE edge, the last at the    ``idle``)                   of 1
                                       ARM write
multipath: the echo delay        66    by the echo selects in every  every IDLE and ARMING edge  0, from the reset delay 0
copies                                 cycle; they matter only while (enable ``preset``)
                                       samples are not 0 (PLAYING
                                       and DRAINING)
read-ahead: rotation copies,     52    in the cycle after, when the  when a segment enters the   0
write start and stop                   segment writes the FIFO       last memory stage
read-ahead: chip FIFO            128   by the window at each advance when a segment writes       0
                                                                     (per-entry enables kept)
================================ ===== ============================= =========================== ==========================

The step pipeline needs seven enabled edges in a row: ``step`` loads at
edge 1, the six-bit slices pass their carries at edges 2 to 6, and the
start value and its carry settle at edge 7. OFFSET changes only at an
accepted write in IDLE, and the ARM write that may follow it at the next
cycle is followed by the 12 edges of ARMING, so the group has settled
before the gate closes at READY, with five edges to spare. After a main
reset alone the source is IDLE, where the group loads on every edge, so it
is rebuilt from the reset OFFSET before any ARM leaves ARMING. This holds
for a main reset during ARMING followed by a re-ARM with the defaults. A
reset of the APB or capture domain does not reach the partition.

The chip count copies ``reload`` on every IDLE edge, including the ARM
write's. ``reload`` loads on the same edges from PKT_LEN + 9. A PKT_LEN
write lands at an IDLE edge, ``reload`` follows at the next edge, and the
ARM write comes one cycle later at the earliest, as in release 1.2, since
the count read the same register then.

Pipeline cut of the multipath
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 registered the carry-save pair after the gains (384 flops).
Release 1.3 registers the echo samples after the echo select instead (132
flops), and the output register takes the gain rows, the carry-save sum,
rounding and saturation. The direct sample of that cycle is the newest
history entry, so no register is added for it, and the latency is the
same, L = 11. The gains are now read one cycle later. They change only at
an IDLE edge, so the output register reads a new gain one cycle after IDLE
begins at the earliest. Let c be the last cycle of play: the history is 0
from c + 11 and the held echo samples from c + 12, and IDLE begins at
c + 13 (DRAINING lasts 11 cycles, or 12 after a STOP that comes while
chips are left). Every row is then 0 whatever the gain, and the output is
0 as before.

Scan chains
~~~~~~~~~~~

``shift`` keeps 4 chains a partition and 20 at the top. The partition's
chains become shorter by the 252 flops that the cut removes, from 746 and
747 to the lengths in the scan table of the section "Scan".


Spare cells
-----------

Release 1.4 places clusters of spare cells in both levels, so that a fix
found after the base layers are made can be taken in the metal and via
layers alone. The RTL, the netlists of release 1.3, the pins, the outlines
and every target stay as they were. The next release is such a metal-only
fix on release 1.4's routed databases, and its frozen table keeps the base
layers, so the spares' names, places and ties must serve that comparison.

Cluster
~~~~~~~

A cluster is sized for the fixes that escape verification in a block of
this kind: a decode term, a reset value, an enable, a comparison off by
one or a status bit. Each takes a few gates and at most two registers near
the logic that it mends.

====================== ====== =========== ========================================
Cell                   Count  Area (um²)  Use
====================== ====== =========== ========================================
``sg13g2_sdfrbpq_1``   2      127.0       register, the design's own scan flop
``sg13g2_nand2_2``     2      21.8        decode term
``sg13g2_nor2_2``      2      21.8        decode term
``sg13g2_inv_2``       2      14.5        polarity
``sg13g2_mux2_2``      1      20.0        select or hold
``sg13g2_xor2_1``      1      14.5        comparison
``sg13g2_a21oi_1``     1      9.1         enable term
``sg13g2_o21ai_1``     1      9.1         enable term
``sg13g2_buf_4``       1      14.5        drive for a long fix net
``sg13g2_tielo``       4      29.0        ties of the 32 inputs, 8 at most each
in all                 17     281.2
====================== ====== =========== ========================================

Every input is held low by a tie cell of its own cluster, at most 8 inputs
to a tie (the library's fanout limit). Each gate's output then has a fixed
value, and the flops' reset pins are held asserted, so a spare flop's
output is 0 in four-state simulation. The flops' clock pins are tied as
well. A clocked spare flop would take about 3 uW at its clock pin at
115.2 MHz (the typical library's clock-pin energy and capacitance) and
about 1.7 uW of leaf buffers (the partition's 5.09 mW of tree over its
2,986 flops), so about 0.38 mW a partition for its 80 spare flops, and
sinks that the tree would balance for nothing. A tied cluster leaks
3.7 nW at the typical corner, 0.15 uW a partition. No output drives
anything.

No cluster holds an antenna diode, since a metal-only change can't add
one. The technology LEF allows a metal area of 20 times the gate area on
one layer and 200 times summed over the layers below, and the smallest
spare gate area is 0.2262 um² (the flop's D and SCD), so about 22 um of
minimum-width Metal2 may reach such an input on its own layer before the
net joins its driver. A fix net meets the rule by a jump to a higher metal
next to the spare's input, which keeps the lower run short. The flow's own
antenna repair inserts diodes, so a fix stage repairs by layer jumps and
rerouting alone, checks the antennas of every fix net and stops on any
added instance.

Names and use
~~~~~~~~~~~~~

Every spare is named ``spare_<cluster>_<cell>_<n>``, for example
``spare_c14_sg13g2_nand2_2_0``, the tie cells
``spare_<cluster>_sg13g2_tielo_<n>`` and their nets
``spare_<cluster>_tie_<n>``. A spare keeps its name when a fix takes it, so that the base-layer
comparison of the later release matches it by name, cell and place.
Whether a spare is in use is read from its connections alone: it is
unused while every input is on a tie cell of its own cluster and no output
drives anything. Every check that counts registers, chains or clock sinks,
or that fails on an unclocked register or an unconstrained endpoint, leaves
out the unused spares by that rule alone, so that a spare which a fix has
taken counts as logic from then on. A spare in use must be listed in the
level's ``SPARE_TAKEN`` setting. It then counts as logic, and its cluster
may give at most one cell of a kind and still counts as full. A kind that
some full cluster no longer holds (any of the kinds that a cluster holds
once) is held to the distance bound over the clusters that still hold it,
so taking the one ``buf_4`` of a cluster stays possible where the
neighbouring clusters keep theirs. The final database's check holds a
taken spare's cell and place but not its connections. The equivalence proofs, the four-state
reset check, the scan shift check, the clock-tree check and flat timing see
release 1.3's logic, since nothing that a spare drives is read.

The spare flops are not stitched into a chain, so the chains of the scan
table keep their lengths. A fix that takes a spare flop must, in the same
metal change, clock it from a leaf of its own clock's tree, join it to a
chain of that clock (at the top ``clk_apb`` and ``clk_cap`` have one
chain each), take ``RESET_B`` from its domain's reset tree and ``SCE``
from ``scan_en`` on nets with fewer than 8 sinks, and give the scan check
the new chain lengths, which it reads from the fix's log over the global
placement stage's stitching. Release 1.5 shows how this is done where the
trees have no room, without a spare of a kind that a cluster holds once. The later release's frozen
table lists the added clock sink under its exceptions. The floorplan
check fails on a scan flop outside every chain, so a taken flop can't
stay unstitched.

Pitch
~~~~~

A fix that puts a spare gate into a path adds two legs of wire, from the
old driver to the spare and from the spare back to the load, so a site at
Manhattan distance d from its cluster adds about 2d. We take every cell of
that chain at the slow corner as the weakest spare gate, with a 0.3 ns
input slew and one gate input as the load: the old driver's extra load,
the spare's own stage with the slower slew that the first leg gives it,
the load's stage with the spare's output slew, and both legs' Elmore
delay. The wire's capacitance, 0.176 fF/um, is the routed partition's
signal-net capacitance in sign-off's slow-corner extraction over the nets'
routed length, and its resistance, 0.515 ohm/um, that of Metal2 and Metal3
in the technology LEF. A spare flop put into a path cuts it into two
cycles, so the flops are left out of the table. ``make spare-figures``
gives both tables from the final databases and the sign-off runs of both
levels (``scripts/spare_reach.py`` and ``scripts/spare_slack.tcl``).

========= ================== =========================================
d (um)    Weakest spare      Added delay at the slow corner (ns)
========= ================== =========================================
50        ``o21ai_1``        0.45
100       ``o21ai_1``        0.75
125       ``o21ai_1``        0.88
150       ``o21ai_1``        1.02
175       ``o21ai_1``        1.16
200       ``o21ai_1``        1.29
========= ================== =========================================

The fixes that escape verification touch register decodes, enables,
status bits, the bank select and comparisons in the counters, but a
saturation or rounding fix can reach the sums. Every unit of both levels
is therefore measured, with the same extraction.

=================================== ========== ========= ===================
Endpoints                           Level      Count     Worst setup (ns)
=================================== ========== ========= ===================
register decodes (``u_regs``)       partition  225       2.021
bank select, commands               partition  45        2.590
bank mux                            partition  64        5.156
read-ahead                          partition  388       2.229
drift                               partition  478       2.806
window                              partition  176       3.073
interpolator                        partition  528       3.497
multipath                           partition  698       1.176
clock gate enables                  partition  117       1.878
SRAM capture, fixed at the pins     partition  130       1.166
APB block                           top        124       6.986
bridge                              top        128       2.655
trigger                             top        4         3.770
pair sums                           top        314       2.223
final sum                           top        146       1.471
noise                               top        510       1.207
output registers                    top        146       6.817
clock gate enables                  top        19        3.355
=================================== ========== ========= ===================

The SRAM capture registers stand fixed under the pins that they capture,
where no fix would be made. The least slack of the rest is the multipath's
1.176 ns. Less the flow's setup margin of 0.1 ns, the added delay may be
1.076 ns, which gives d = 160 um as the largest distance from any site
where logic stands to the farthest cell of its nearest cluster. Every
control path, with 1.878 ns or more, takes about 280 um. A square grid of
pitch P puts no site further than P from a cluster's centre, and a
cluster spreads over up to 30 um in the channel, where the distance is
shortest. With P = 150 um the largest distance measured is 156.42 um in
the partition's south-east corner and 139.08 um at the top, both within
160 um, so no region needs a denser grid.

Rows covered
~~~~~~~~~~~~

The rows where logic stands are split into rectangles of rows with the
same extent, and each rectangle gets a grid of at most 150 um a side with
a cluster at the centre of each cell. A rectangle too small to hold four
clusters' area gets none and is served by its neighbours, which the
floorplan check's distance bound confirms. The figures below are that
check's (``tsg_source-check`` and ``kohala_tsg-check``) on release 1.4's
placed databases.

================================ ==================== ======== ================
Rectangle                        Rows (y, um)         Clusters Largest distance
================================ ==================== ======== ================
partition, below the banks       3.78 to 721.98       30       156.42 um
partition, strip west of bank 1  721.98 to 937.44     2        90.90 um
partition, strip east of bank 1  721.98 to 937.44     2        90.90 um
partition, channel               937.44 to 948.78     6        108.76 um
top, arm                         1,168.02 to 1,387.26 26       135.50 um
top, six row ends at the arm     1,164.24, 1,387.26   0        139.08 um
================================ ==================== ======== ================

The channel between the banks holds bank 0's capture registers, and bank 1
blocks Metal1 to Metal4 on the way out of it, so its six clusters stand in
its own three rows, spread among the fixed capture registers. The arm has
two rows of clusters along its length, with the APB block, bridge and
trigger registers at its west end and the output registers at its east end
among them. A cluster that falls in one of those placement regions joins
the region's group. The top's north and south margins hold only port
buffers, antenna and fill cells, and one tie cell with four buffers that
it drives and that drive nothing, as in release 1.3's netlist, so their
rows are left out. The floorplan check fails on any other
cell there. The west margin beside the partitions lies under a placement
blockage and holds nothing. Utilization rises by the clusters' area alone:
40 clusters are 11,248 um², 1.7 points of the partition (52.8% to 54.5%
placed), and 26 are 7,311 um², 1.8 points of the arm (52.4% to 54.2%
placed). The ranges of 47% to 57% and 45% to 55% hold at placement. After
the tree, repair and the output registers' clock buffers the routed arm
stands at 56.0%.

Insertion
~~~~~~~~~

The clusters go in at the end of the global placement stage of each level,
after the scan chains, the reset and scan enable trees, the port and
capture buffers and the clock gates' moves, and before the stage's check
of unclocked registers and unconstrained endpoints. Each spare goes to the
free legal site nearest to its cluster's point, clear of fixed cells and
blockages, largest cells first, and is fixed there, so that detailed
placement, the clock tree, repair and routing neither move, resize nor
remove it. Every spare, tie and tie net is also kept from optimization,
and a check on each level's final database holds every spare to its place,
cell and connections from global placement. CI's placement of the
partition, its floorplan check and its early sign-off therefore see the
clusters. The top is not
placed in CI, and its clusters are checked in ``make signoff``.

Metal fix of release 1.5
------------------------

The analyzer's timing block runs on its 38.4 MHz reference and holds each
start request for one reference cycle, which is exactly three ``clk_main``
cycles. Release 1.4 takes every ``clk_main`` cycle of a request as a
trigger, so each start plays the packet and then adds two counts to the
source's TRIG_IGNORED, and the tester's software flags every packet.
Release 1.5 counts one trigger for each reference cycle of request. The
base layers of release 1.4 are treated as made, so the change is made in
the metal and via layers of release 1.4's routed top, in its spare cells.
The partitions, their views and their sign-off are unchanged.

Trigger rule
~~~~~~~~~~~~

For each source n the request is ``trig_start[n]`` ORed with bit n of a
TRIG_SOFT write, registered in ``trig_q[n]`` as before. A trigger to source
n is the cycle in which ``trig_q[n]`` rises and every third cycle after it
while ``trig_q[n]`` stays 1. A two-bit phase register per source counts
the cycles of a request, and the partition's ``trig`` is ``trig_q[n]`` in
phase 0.

=============== ======== ============================================
``trig_q[n]``   Phase    Next phase, and ``trig`` of the partition
=============== ======== ============================================
0               any      0, no trigger
1               0 (00)   1, trigger
1               1 (01)   2, no trigger
1               2 (10)   0, no trigger
=============== ======== ============================================

A request of k reference cycles is therefore k triggers, and a request of
one, two or three ``clk_main`` cycles is one. Edge 0 is the edge at which
``trig_q[n]`` rises, so L = 11 is unchanged. Requests to one source in
adjacent reference cycles make one six-cycle request and are two
triggers: the first starts a READY source and the second is ignored and
counted, so a missed start still shows in TRIG_IGNORED. A TRIG_SOFT write
in a cycle in which the request is already 1 is no trigger of its own. A
request held from ARMING into READY is counted once for each reference
cycle before READY and starts the source at the first phase-0 cycle in
READY, up to two cycles after it becomes READY. The interface note gives
these cases among the others where requests meet.

The ID register reads 0x4B540002. Its bits 7:0 are the metal revision of
the base layers: 1 for the layers as made (release 1.4 and earlier, which
read 0x4B540001) and 2 for release 1.5.

The phase registers have no reset. ``trig_q`` is cleared by the main
reset, and while it is 0 both phase bits load 0 at every edge, so the
phase is 0 from the first ``clk_main`` edge of a main reset on. The reset
tree's leaves beside the trigger registers are full (8 sinks each), and
its nets with room lie too far apart for eight registers (design review
R35). Their ``RESET_B`` pins are held high instead.

Patches and build
~~~~~~~~~~~~~~~~~

The change stands as patches in ``eco/``, which make applies to a copy of
``rtl/`` and ``tb/tb.sv`` in ``build/kohala_tsg-eco2/src`` (``make
eco2-src``). ``rtl/``, ``tb/tb.sv`` and every release 1.4 stage stay as
they are, and release 1.4 is still built and signed off by its own
configuration from the same commit.

============================== ===================================================
File                           Contents
============================== ===================================================
``eco/rtl.patch``              phase registers and ``trig`` at the top; ID 0x4B540002
``eco/tb.patch``               the testbench's cases of the new rule and the ID
``eco/kohala_tsg-eco2.json``   the ECO's design file, naming the patched copy
``eco/metal_fix.tcl``          the fix stage on release 1.4's final top
``eco/eco2.mk``                the copy, its synthesis, the stage and its checks
``eco/release_1.4_layers.csv`` record by layer of release 1.4's GDS at both levels
============================== ===================================================

The reference model needs no patch: it takes one trigger cycle per source
and leaves TRIG_IGNORED and the ID to the testbench. The patched top is
synthesized from the copy, and that netlist is the reference of the
equivalence check. ``make equiv-eco2`` also proves the fixed netlist equal
to the patched RTL, from the three resets, since the phase registers are
spares whose names the RTL lacks.

Base layers
~~~~~~~~~~~

A rebuild of release 1.4 is not the base as made, because a new tool or
thread count could put a cell elsewhere (design review R33). The record
``eco/release_1.4_layers.csv`` holds, for every GDS layer and datatype of
release 1.4's signed-off top and partition, the flat shape count and a
digest over the hierarchy (each cell's own shapes and each placement's
transformation). ``scripts/gds_layers.py record`` made it from the build of
eec9e81, and the fix stage first compares the rebuilt GDS of both levels
with it and stops on any difference. A copy of the top with one Activ
shape of one fill cell moved by 5 nm must stop it (``make eco2-base-bad``).
The same comparison of the fixed top's GDS gives the masks that change,
and fails if any layer other than Metal1 to Metal5 and Via1 to Via4 does.

Mapping onto spares
~~~~~~~~~~~~~~~~~~~

The change is mapped by hand in ``eco/metal_fix.tcl`` onto the spares at
the arm's west end, where the trigger registers and the APB block stand.
Only the kinds that every cluster holds twice are taken (flops, NAND2,
NOR2 and inverters), and no cluster gives more than one cell of a kind, so
every cluster keeps one of each kind and the spare distance of 139.08 um
at the top, against the bound of 160 um, holds for every kind after the
fix (design review R36). A NOR2 serves as an inverter with its B input left on its cluster's
tie. Per source

* ``idle = NOR2(phase0, phase1)``, ``trig = INV(NAND2(trig_q, idle))``,
  which loads phase 0 and drives the partition's ``trig``;
* ``phase1_next = INV(NAND2(trig_q, phase0))``.

The north sources (0 and 2) take the north row of clusters and the south
sources the south row. For sources 2 and 3, whose partitions stand east,
the cluster nearer the partition pin holds the register of phase 0 and the
trigger gates. For sources 0 and 1 that is the cluster nearer the trigger
register, since the nearer one's NOR2 serves the ID, and the trigger net
runs 259 um east to the pin.

======== ====================== ======================= ===================
Source   Phase 0, trigger       Phase 1, idle NOR       ``trig`` pin
======== ====================== ======================= ===================
0        c14 (213.5, 1333.5)    c15 (355.3, 1333.5)     u_src0, x 472.7
1        c01 (213.5, 1223.6)    c02 (355.3, 1223.6)     u_src1, x 472.7
2        c17 (639.0, 1333.5)    c16 (497.1, 1333.5)     u_src2, x 1,377.0
3        c04 (639.0, 1223.6)    c03 (497.1, 1223.6)     u_src3, x 1,377.0
======== ====================== ======================= ===================

The ID's bits 1:0 are mended at the APB read data registers' inputs. The
ID is the only local read at offset 0, and a transfer to the bridge is
open whenever ``busy_q`` is 1, so with ``busy_q`` at 0 and address bits
3:2 at 0 a 1 at the input of ``prdata_q[0]`` is an ID read, in which bit 1
of release 1.4's ID is 0. The read clears bit 0 and sets bit 1. Each of
the two registers' inputs comes from an inverter, whose input gives the
complement for free.

* ``offset0 = NOR2(paddr[2], paddr[3])`` (c14), ``read_n =
  NAND2(prdata_d[0], offset0)`` (c13), ``id_read = NOR2(read_n, busy_q)``
  (c00);
* bit 0: ``NOR2(not prdata_d[0], id_read)`` (c13); bit 1: ``NAND2(not
  prdata_d[1], INV(id_read))`` (c00 and c13).

Every pin is found by query: the registers by their RTL names, the
partitions' ``trig`` pins, the input buffers of the address bits, and the
trees from ``trig_q[0]``'s own pins. ``make equiv-eco2`` and sign-off's
equivalence check prove the result, and ``build/kohala_tsg-eco2/final/
taken_spares.txt`` lists each taken spare with its function. Of 442
spares at the top, 37 are taken.

Nets that the taken flops join
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every net that a taken flop joins stays within the fanout limit of 8
(design review R35).

* Clock: each phase register takes the nearest ``clk_main`` leaf with
  room whose registers' clock arrives within 0.15 ns of ``trig_q[n]``'s.
  The eight take six leaves, with arrivals from 1.853 to 1.878 ns against
  ``trig_q``'s 1.875 to 1.887 ns at the slow corner.
* Scan enable: the leaves beside the trigger registers are full. The four
  north phase registers take the nearest scan enable nets with room (three
  leaves and one net two levels up, 7 sinks each before), and the four
  south ones a leaf of their own behind two NOR2 inverters (c04 and c01),
  which takes the last room on another net two levels up. The floorplan
  check follows such inverter pairs when it looks for every scan enable
  on ``scan_en``.
* Reset: the west four ``RESET_B`` pins join the one tie-high net near the
  west end with room (2 of 8 sinks before), and the east four are held by
  a NOR2 (c17) whose inputs stay on its tie-low.
* Scan: the phase registers join chain 17 after ``trig_q[0]``, in the
  order c14, c15, c16, c17, c04, c03, c02, c01, which makes it 635 flops.
  The chain count stays 20.

The frozen table of the ECO's sign-off lists the eight phase registers as
the only new sinks of the clock tree.

Routing
~~~~~~~

The stage reads release 1.4's final top with its flow extraction, makes
the connections inside an incremental global route, removes the wires of
every touched net and routes them again, below TopMetal1 (Metal2 to
Metal5), with antennas mended by metal bridges alone. No touched net had
wire on TopMetal1 or TopMetal2, which the stage checks before and after,
and no cell is added, removed, moved, turned or resized: every filler
stays. It writes its own database, DEF, netlists, parasitics and GDS in
``build/kohala_tsg-eco2/final``.

The expected count of rerouted nets follows from the touched ones.

========================================== =====
Touched nets                               Count
========================================== =====
new nets of the fix                        37
spare tie nets that lose inputs            36
``clk_main`` leaves                        6
scan enable nets                           5
``trig_q[0]`` to ``trig_q[3]``             4
read data inputs and their complements     4
address bits 2 and 3, ``busy_q``           3
tie-high net                               1
in all                                     96
========================================== =====

The router moves a few neighbours as well. The bound of 150 leaves room
for 54. The fix's own count of nets whose wire shapes changed is 102: the
96 touched nets and 6 neighbours.

Release 2.0
-----------

Release 2.0 is the next base-layer set. It takes release 1.5's metal fix
into the RTL, lays both levels out again from release 1.4's floorplans,
and hands the block off filled and held to the kit's density rules. The
function at every port is release 1.5's, with two changes.

Function
~~~~~~~~

* The eight phase registers of the trigger rule take the main reset like
  ``trig_q``, so the top's whole reset state is known from the reset
  alone, without a ``clk_main`` edge. Release 1.5's phase registers had no
  reset and cleared at the first edge of the main reset.
* ID reads 0x4B540103. The interface note gives the rule of its fields
  once (revision 3 in bits 7:0, base-layer set 1 in bits 15:8).

``eco/rtl.patch`` and ``eco/tb.patch`` of release 1.5 are part of
``rtl/`` and ``tb/tb.sv`` now, and release 1.5's configuration, patches,
fix stage and make rules have left the build. Release 1.5 stays buildable
at its commit d788377. The GDS layer record generator
(``scripts/gds_layers.py``), the fix-net routing procedure
(``tools/route_fix.tcl``) and the spare checks' count of taken spares stay
for the next metal fix.

Layout
~~~~~~

Both levels keep release 1.4's floorplans, pins, outlines, power grids,
capture bus layers and spare grids (40 and 26 clusters, none in use). The
phase registers join the arm's west region with the APB block, the bridge
and ``trig_q``, and the clock tree gives them leaves of their own
(``clknet_leaf_9`` to ``clknet_leaf_12`` of ``clk_main``, shared with
``trig_q`` alone of the trigger logic), instead of release 1.5's far leaves.

Scan stitching moves each scan output from the constant that synthesis
gave it to its chain's last flop. It now removes every cell that the move
leaves without a load, and then every cell that drives only removed
cells, so no buffer stays behind a removed tie:

================ ========================================================
Level            Cells removed at stitching
================ ========================================================
``tsg_source``   ``_35027_`` to ``_35030_`` (``sg13g2_buf_1``) and
                 ``rebuffer16`` (``sg13g2_inv_2``), which the first
                 placement's buffering had put on the tie net in front of
                 them
``kohala_tsg``   the tie cell (``sg13g2_tielo``, ``_18366_`` in this
                 synthesis, ``_18352_`` in release 1.4's) and its four
                 ``sg13g2_buf_1`` in the north margin
================ ========================================================

The partition's stitched netlist, after global placement and stitching,
differs from release 1.4's by exactly these five cells (22,484 cells
against 22,479, compared by instance name and cell). Placement, the trees,
repair and routing then run again on it, so the routed netlists differ in
the repair buffers and sizes they chose (23,836 instances in release 1.4's
routed partition, 23,888 in release 2.0's). The floorplan check fails on
any cell whose outputs drive nothing, other than unused spares (fill, tap
and antenna cells have no outputs), on the placed and on the final
database of each level.

Fill
~~~~

The kit's density rules hold for the whole die. Measured on release 2.0's
unfilled GDS the die misses Activ's 35% minimum, every metal from Metal1
to Metal5 and TopMetal2's 25% minimum (table below). The kit's filler
scripts fill only inside a seal ring, which neither level draws, so the
project's fill script (``scripts/gds_fill.py``) defines each layer's region
itself and fills with the kit's filler sizes and spacings. It writes the
fill into each level's own top cell of the GDS alone, on the layers'
filler datatypes; the databases and the LEF abstracts carry no fill. It
stops when a layer that it must fill gets no shapes.

Activ may not lie over a cell, so its region is the level's outline less
every cell and block outline, less the kit's spacings to the devices
around it (0.42 um to Activ, 1.1 um to GatPoly and Cont, 1 um to NWell).
That leaves the margins, the channels between the partitions, the gaps
between macros and rows, and the macro halos. Metal fill keeps its
spacing from every drawn shape of its layer in the cells and blocks too,
and stays out of a block that draws the layer. The partition fills Activ
and Metal1 to Metal5, with its metal fill at least 0.42 um inside its
outline (design review R41). The top fills Activ and Metal1 to Metal5
outside the partitions and TopMetal2 between its straps, over the
partitions too, since they draw no TopMetal2. TopMetal1 stays at 28.6%
with no fill.

================ ===================== ==================== ==============
Layer            Fillers (um)          Spacing to drawn     Inside outline
================ ===================== ==================== ==============
Activ            3.4 x 3.4 at 1.6,     0.42 Activ, 1.1      1.39
                 then 2 x 2 at 1.2     GatPoly, 1 NWell
Metal1           3.5 x 3.5 at 1.5,     0.6                  0.82
                 then bars
Metal2, Metal3   5 x 5 at 0.6, then    0.42                 0.42
                 bars 5 to 1 um long
Metal4, Metal5   4 x 4 at 2, then bars 0.6                  0.6
TopMetal2        5 x 10 at 3.05        3.0                  3.0
================ ===================== ==================== ==============

Bars run along each layer's routing direction and fill the room between
parallel wires. Metal2 and Metal3, which carry most of the routing, take
the kit's minimum spacing of 0.42 um, because they reach 35% over the die
only with it. The other layers keep 0.6 um, which lowers their coupling to
the wires beside them. Each polygon of a region gets its own filler
raster, so fillers of two polygons can face each other across a gap under
the filler space; of each such pair the later filler goes (109 and 155
fillers of Metal2 in the partition and the top).

Density
~~~~~~~

Measured with the kit's density rules (``run_drc.py --density_only``) over
the whole die of 4,727,064 um², on release 1.5's GDS as handed off, on
release 2.0's GDS with no fill at either level (``make
density-die-unfilled``), and on release 2.0's filled GDS (``make
density-kohala_tsg``). The partition's own figures (``make
density-tsg_source``, 1,029,629 um²) only show where the die's fill comes
from, since only the whole die is judged.

========= ============ =========== =========== ============ ============ ==============
Layer     Limits       Release 1.5 Release 2.0 Release 2.0  Partition    Partition
                       unfilled    unfilled    filled       unfilled     filled
========= ============ =========== =========== ============ ============ ==============
Activ     35% to 55%   33.09%      33.14%      35.74%       34.12%       35.87%
GatPoly   15% or more  21.07%      21.05%      21.05%       21.46%       21.46%
Metal1    35% to 60%   29.19%      29.22%      41.48%       30.46%       40.63%
Metal2    35% to 60%   16.38%      16.40%      37.10%       18.07%       35.90%
Metal3    35% to 60%   20.70%      20.77%      38.79%       21.80%       38.46%
Metal4    35% to 60%   17.72%      17.74%      37.49%       19.20%       38.19%
Metal5    35% to 60%   9.13%       9.19%       39.60%       8.29%        40.52%
TopMetal1 25% to 70%   28.58%      28.59%      28.59%       9.08%        9.08%
TopMetal2 25% to 70%   20.03%      20.03%      40.37%       0.00%        0.00%
========= ============ =========== =========== ============ ============ ==============

Unfilled, release 2.0's die also misses 25% in 24, 20, 24 and 24 of its
800 um windows on Metal2 to Metal5 (rules M2Fil.h to M5Fil.h). Filled, it
meets every density rule of the kit, windows included, with no marker.

Activ needed 35% of 4,727,064 um² less the 1,566,556 um² drawn, about
88,000 um², from the cell-free areas. Each partition fills 18,097 um² in
its margins, halos and the gaps beside its rows, and the top 50,487 um² in
its margins, the arm's edges and the channels between the partitions,
122,875 um² in all, which brings the die to 35.74%. No further remedy was
needed, so only one fill attempt stands (``runs/release_2.0.rst``). The
margin over 35% is about 35,000 um² of Activ: a later change that takes more
area for cells than that, or narrows the margins, must add Activ
elsewhere.

Fill and timing
~~~~~~~~~~~~~~~

Sign-off extracts the databases, which carry no fill, so the fill's effect
on timing is estimated apart (``make fill-timing``). Each level's final
database is extracted twice with the flow's extraction rules, once as it
is and once with every filler of its GDS added as a shape of a grounded
net. Floating fill is counted as grounded, which overstates its
capacitance. The difference for each net is added to sign-off's SPEF of
each corner, scaled as sign-off scales its corners (1.12 slow, 0.88 fast),
and each level alone and both levels flat are timed at both corners in
both modes against every held bar. Fill across the level boundary (top
fill beside partition wires at the outline, TopMetal2 fill over the
partitions) is not counted, and the top alone reads the partition's
unfilled timing views, so the flat runs are the ones that cover both.
The figures are in the release record, marked as estimates beside the
signed ones. Fill adds 10.0% to the partition's wire capacitance and 5.6%
to the top's; setup loses up to 0.23 ns at the top and flat, on the
capture bus, and hold gains everywhere (flat ``dac_*`` hold +0.075 ns
against 0.05 ns), so no keep-out had to be widened.

Release 2.1
-----------

Release 2.1 is base-layer set 2. It changes the function in one case and
lays both levels out again with release 2.0's floorplans, pins, outlines,
power grids, capture bus layers, spare grids and fill.

Function
~~~~~~~~

* A STOP whose request reaches a source in a PLAYING cycle without chips
  left ends the packet as its own end does. That cycle is already the
  first drain cycle, so the source sends for C + 6 cycles and is IDLE from
  the same cycle as without the STOP (interface note, section "Source
  registers"). In every other cycle a STOP acts as in release 2.0.
* ID reads 0x4B540204, revision 4 and base-layer set 2.

Layout
~~~~~~

The netlists of both levels are new, since the partition's control and the
top's ID constant changed, and placement, the trees, repair and routing ran
again on them. No spare of either level is in use (40 and 26 clusters).
Scan stitching removed these cells, which the moved scan ports left without
a load:

================ ========================================================
Level            Cells removed at stitching
================ ========================================================
``tsg_source``   ``_35043_`` to ``_35046_`` (``sg13g2_buf_1``) and
                 ``rebuffer52`` (``sg13g2_inv_1``) on the tie net in
                 front of them
``kohala_tsg``   the tie cell ``_18362_`` (``sg13g2_tielo``) and
                 ``_18364_`` to ``_18367_`` (``sg13g2_buf_1``)
================ ========================================================

The fill is release 2.0's script with its settings unchanged. On the
filled GDS the whole die has Activ 35.75%, GatPoly 21.05%, Metal1 41.34%,
Metal2 37.14%, Metal3 38.71%, Metal4 37.45%, Metal5 39.44%, TopMetal1
28.61% and TopMetal2 40.37%, and it meets every density rule of the kit
(``make density-kohala_tsg``). The record by layer of both levels' GDS is
``runs/release_2.1_layers.csv``.
