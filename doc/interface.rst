Kohala-TSG interface
====================

Kohala-TSG plays up to four UWB HRP packets at once and sums them into one
stream of six complex 12-bit samples per ``clk_main`` cycle. This note gives
everything that is seen at the ports and registers of the top ``kohala_tsg``
and of the partition ``tsg_source``. The signal processing behind the sample
values is defined in the Kohala-TSG specification, section "Signal
processing".

Clocks and resets
-----------------

========== ========= ===========================================================
Clock      Frequency Use
========== ========= ===========================================================
clk_main   115.2 MHz sources, combiner, bridge main half, trigger and output
clk_apb    50 MHz    APB slave, top APB registers, bridge APB half
clk_cap    153.6 MHz capture bus stages
========== ========= ===========================================================

The three clocks are mutually asynchronous. Each reset is active low,
asserts asynchronously and is released synchronously inside the design by a
reset synchronizer of its own clock. Each reset must be held low for at
least four cycles of the slowest clock (80 ns). While one domain's reset
is asserted, the other domain's clock must run. A domain's own clock may
stop in its reset, and ``clk_apb`` may stop while no transfer is open.

What a reset of one domain alone does:

* ``rst_main_n``: every source returns to IDLE and loses its configuration,
  the top's main-domain registers clear (output disabled, noise level and
  seed 0), ``dac_valid``, ``dac_frame`` and ``dac_data`` are 0, and
  triggers are ignored. The chip memories are left undefined: the host must
  reload a source's packet before arming it after a main reset. The APB
  slave keeps running. Every bridged access, and every access to a
  main-domain top register, ends at once with PSLVERR, including one that
  was in flight when the reset asserted. Such an access ends within 4
  ``clk_apb`` cycles of the reset, or ends normally within 2 cycles if the
  main half had already answered it. For the APB port the main reset
  ends when BRIDGE_STATUS[0] returns to 0, at most 4 ``clk_apb`` cycles
  after ``rst_main_n`` rises, and such accesses fail until then.
* ``rst_apb_n``: the APB slave and the top's APB registers reset. PREADY is
  0 while the reset is asserted, so no transfer is accepted. A host-bus
  access that the bridge had already started in the main domain completes
  there (a write lands exactly once) and its result is discarded. Playback,
  output and noise go on unchanged. A transfer that is open when
  ``rst_apb_n`` asserts must be dropped by the master, as an APB master in
  reset does. One held through the reset is served again after it. A
  transfer set up while the reset is asserted is served once.
* ``rst_cap_n``: both capture stages clear, so ``cap_out`` is 0 from the
  reset until two ``clk_cap`` cycles after its release. From the eighth
  cycle after the release it follows ``cap_in`` again. In between it
  changes once, from 0 to following ``cap_in``.

No port accepts a transfer while the logic behind it is in reset.

Once the resets are asserted, every control output (``apb_pready``,
``apb_pslverr``, ``dac_valid`` and ``dac_frame``, and at the partition
``host_ack``, ``host_err``, ``smp_valid`` and ``smp_first``) is 0 or 1,
already before the first clock edge, and it stays known while the inputs
are known.

Top ports
---------

The partition ports and test ports follow in their own tables.

================ ===== ========= ===========================================
Port             Width Clock     Description
================ ===== ========= ===========================================
clk_main         1               main clock
clk_apb          1               APB clock
clk_cap          1               analyzer capture clock
rst_main_n       1     async     main reset, active low
rst_apb_n        1     async     APB reset, active low
rst_cap_n        1     async     capture reset, active low
trig_start       4     clk_main  start trigger of source n in bit n
apb_psel         1     clk_apb   APB3 select
apb_penable      1     clk_apb   APB3 enable
apb_pwrite       1     clk_apb   APB3 write
apb_paddr        16    clk_apb   APB3 byte address
apb_pwdata       32    clk_apb   APB3 write data
apb_prdata       32    clk_apb   APB3 read data, 0 outside a read's last cycle
apb_pready       1     clk_apb   APB3 ready
apb_pslverr      1     clk_apb   APB3 error, valid with PREADY
dac_data         144   clk_main  six complex samples, lane 0 first in time
dac_valid        1     clk_main  output enabled and running
dac_frame        1     clk_main  lane 0 carries the first sample of a packet
cap_in           192   clk_cap   analyzer capture bus in (south edge)
cap_out          192   clk_cap   capture bus out (north edge), two stages late
scan_in          20    test      scan chain inputs
scan_out         20    test      scan chain outputs
scan_en          1     test      1 while shifting
scan_mode        1     test      static 1 in test, 0 in function
================ ===== ========= ===========================================

``dac_data`` carries lane k's I in bits 24k+11 to 24k and its Q in bits
24k+23 to 24k+12, both two's complement. While ``dac_valid`` is 0,
``dac_data`` and ``dac_frame`` are 0. ``dac_frame`` is 1 in a valid cycle
whose lane 0 carries the first sample of a packet of any source.

``trig_start[n]`` is a start request of source n, sampled by the top's
trigger input register. From release 1.5 a request counts once for each
38.4 MHz reference cycle, which is three ``clk_main`` cycles: a trigger is
the cycle in which the input register's request rises, and every third
cycle after it while the request stays 1. A request of one, two or three
cycles is one trigger, and one of k reference cycles (3k cycles) is k
triggers. Releases 1.4 and earlier count every cycle of a request. The main
reset clears the count, with or without ``clk_main`` running, from release
2.0. Edge 0
is the edge at which the input register loads a rising request. For a
source that is READY, the output register that carries that source's first
sample in lane 0 loads at edge L = 11, so ``dac_frame`` is 1 in the cycle
that follows edge 11. A trigger to a source that is not READY is ignored
and counted in its TRIG_IGNORED register.

The capture bus has no function in Kohala-TSG beyond passing through:
``cap_out`` equals ``cap_in`` delayed by exactly two ``clk_cap`` cycles.

Scan
----

``scan_en`` and ``scan_mode`` are 0 in function. In shift, ``scan_mode``
selects the raw reset pins in place of the synchronized resets and
``scan_en`` turns every clock gate on. There are 20 chains: chains 0 to 15
run through the partitions, four each (source n has chains 4n to 4n+3),
chains 16 and 17 through the top's ``clk_main`` registers, chain 18 through
the ``clk_apb`` registers and chain 19 through the ``clk_cap`` registers.

The reset pins are held high in shift. Chain n then passes ``scan_in[n]`` to
``scan_out[n]`` unchanged, after exactly as many clock edges as it has flops.
A chain has the number of flops that the layout flow reports when it
stitches the chains.

APB
---

The slave follows APB3 (AMBA 3 APB): a setup cycle with ``apb_psel`` high and
``apb_penable`` low, then access cycles until ``apb_pready`` is high. Data
is 32 bits, the byte address is 16 bits and bits 1:0 of the address are
ignored. An access to a top APB register ends in its first access cycle.
A bridged access ends when the main domain has answered; with the main
domain running this takes 4 to 16 ``clk_apb`` cycles. One access is in
flight at a time, as APB itself allows.

PSLVERR is 1, and a write has no effect, for:

* an address that the map leaves unmapped;
* a write to a read-only register;
* a bridged access, or an access to a main-domain top register, while the
  main domain is in reset;
* an access that the source refuses (see "Source registers").

A read that ends with PSLVERR returns 0 on ``apb_prdata``.

Address map
-----------

================ ======================== =================================
Byte address     Target                   Path
================ ======================== =================================
0x0000 + 0x2000n chip memory of source n  bridged, 2,048 words
0x8000 + 0x100n  registers of source n    bridged, 64 words
0x8400 - 0xBFFF  unmapped                 PSLVERR
0xC000 - 0xC00F  top APB registers        APB domain
0xC010 - 0xC01F  top main registers       bridged
0xC020 - 0xFFFF  unmapped                 PSLVERR
================ ======================== =================================

Top registers
-------------

======= ============== ==== ========= =======================================
Address Name           Type Domain    Fields
======= ============== ==== ========= =======================================
0xC000  ID             RO   clk_apb   0x4B540204; [15:8] base, [7:0] rev
0xC004  SCRATCH        RW   clk_apb   [31:0] free for software, reset 0
0xC008  BRIDGE_STATUS  RO   clk_apb   [0] main domain seen in reset
0xC010  OUT_CTRL       RW   clk_main  [0] OUT_EN, [7:4] NOISE_LEVEL
0xC014  NOISE_SEED     RW   clk_main  [31:0] SEED
0xC018  SRC_STATUS     RO   clk_main  [3:0] source n sending (its smp_valid)
0xC01C  TRIG_SOFT      WO   clk_main  [3:0] start trigger of source n; reads return 0
======= ============== ==== ========= =======================================

ID bits 7:0 are a revision that every release changing the function counts
up and that never repeats: 1 for release 1.4 and earlier (0x4B540001), 2 for
release 1.5 (0x4B540002), 3 for release 2.0 and 4 for release 2.1. Software
tells the trigger rule of release 1.5 and later by bits 7:0 of at least 2.
Bits 15:8 count the base-layer sets since the field was defined: 0 through
release 1.5, 1 for release 2.0 and 2 for release 2.1. Bits 31:16 read 0x4B54.
Unlisted offsets in 0xC000 to 0xC01F are unmapped. The main-domain
registers exist only in the ``clk_main`` domain, so a read always returns
the value in use, and they are reset by ``rst_main_n`` alone.

NOISE_LEVEL and SEED are stored when written. They take effect when OUT_EN
rises from 0 to 1: the generators are then loaded from SEED, and the level
in use is loaded from NOISE_LEVEL. A write that sets OUT_EN uses the
NOISE_LEVEL that it writes. A write while the output is enabled
changes only what is read back and what the next enable uses. The first
valid cycle after OUT_EN rises carries generator step 0. ``dac_valid``
rises within 6 ``clk_main`` cycles of the main-domain write that sets
OUT_EN, and falls within 6 cycles of the write that clears it.

A write to TRIG_SOFT with bit n set is a start trigger to source n, and
bits 31:4 are ignored. The main half of the bridge performs the write in one
``clk_main`` cycle, and in that cycle the written bits are ORed with
``trig_start``, so the top's trigger input register loads them at the same
edge as a ``trig_start`` pulse of that cycle. From there the soft trigger is
an ordinary request of one cycle: edge 0 is the edge at which the input
register loads it, and ``dac_frame`` follows edge L = 11. A write with
several bits set starts those sources at the same edge, and a soft and a
hardware request to one source in the same cycle are one trigger. A soft trigger to a source that
is not READY is ignored and counted once in its TRIG_IGNORED. A read of
TRIG_SOFT ends normally and returns 0. Release 1.2 brought TRIG_SOFT as a
functional ECO of the top, and from release 1.3 it is part of the RTL. In
release 1.1 its address is unmapped.

Edge 0 of a soft trigger is not seen at any port, so it is stated from the
write. Let A be the ``clk_apb`` edge that ends the write's setup cycle. The
bridge is idle at A when no access is in flight, BRIDGE_STATUS[0] was
already 0 in the cycle before the setup cycle, and A is at least the sixth
``clk_apb`` edge after ``rst_apb_n`` rose, because the APB half sends no
request before it has seen the main half's cleared tag. With the bridge
idle, the input register loads the trigger at the third ``clk_main`` edge
after A in simulation, where a ``clk_main`` edge at the same instant as A
does not count and the request tag crosses with no delay. ``dac_frame`` is
then 1 in the cycle after the 14th ``clk_main`` edge after A. In hardware
the clock trees and the synchronizer move that edge: edge 0 comes more than
16.4 ns (two periods less 1 ns) and at most 34.7 ns (four periods) after A.
The write ends with PREADY 4 or 5 ``clk_apb`` cycles after A in simulation,
and within the 16 cycles of any bridged access in hardware. A write set up
earlier than the bridge is idle is served later, but still lands once.

Source registers
----------------

Each source has these registers at 0x8000 + 0x100n. A configuration register
can be written only while the source is IDLE; a write in any other state, or
of a value outside the stated range, ends with PSLVERR and changes nothing.
Reads are always allowed. Unlisted offsets of a source's page, and writes to
STATUS, are bridged and refused by the source. A write takes the
stated fields and ignores the other bits. CTRL and TRIG_IGNORED can be
written in every state.

====== ============ ==== ========================================================
Offset Name         Type Fields
====== ============ ==== ========================================================
0x00   CTRL         WO   [0] ARM, [1] STOP; reads return 0
0x04   STATUS       RO   [2:0] state, [3] ready (1 in READY), [4] underflow (sticky)
0x08   PKT_LEN      RW   [16:0] stored chips in the packet, 1 to 32,768, reset 1
0x0C   LOOP_START   RW   [14:0] first chip of the loop region, reset 0
0x10   LOOP_LEN     RW   [9:0] chips in the loop region, 32 to 512, reset 32
0x14   LOOP_REPEAT  RW   [12:0] extra passes of the loop region, 0 to 4,096, reset 0
0x18   OFFSET       RW   [15:0] drift offset, signed, -19,387 to 19,387, reset 0
0x1C   ECHO0        RW   [5:0] delay 0 to 32, [11:8] gain I, [15:12] gain Q, reset 0
0x20   ECHO1        RW   as ECHO0; unmapped when ECHO_TAPS is 1
0x24   TRIG_IGNORED RW   [15:0] ignored triggers, saturating; any write clears it
====== ============ ==== ========================================================

A read returns the fields in the stated bits and 0 elsewhere; OFFSET reads
back sign-extended to 32 bits. The gains are 4-bit two's complement in
eighths (-8 to 7). The state codes are 0 IDLE, 1 ARMING, 2 READY, 3 PLAYING
and 4 DRAINING.

* ARM is accepted only in IDLE, and only if the loop lies inside the packet
  (LOOP_REPEAT is 0, or LOOP_START + LOOP_LEN is at most PKT_LEN). Otherwise
  the write ends with PSLVERR. An accepted ARM clears the underflow flag and
  starts ARMING: the read-ahead fills, and the source becomes READY at most
  12 cycles after the write's acknowledge. A trigger in READY starts
  PLAYING, so a trigger sampled 12 cycles after ``host_ack`` starts the
  source.
* STOP is accepted in every state. From ARMING or READY the source returns to
  IDLE at once. From PLAYING it goes to DRAINING at the write's
  acknowledge. The samples are 0 from the sixth cycle after ``host_ack``,
  and ``smp_valid`` falls six cycles later, or at the packet's own end if
  that is sooner.
* After the last playback cycle the source drains for 6 cycles, so that
  the echoes of the last samples leave. It is IDLE from the first cycle in
  which ``smp_valid`` is 0, so a request raised in the last cycle with
  ``smp_valid`` at 1 is served in IDLE. It must be armed again before the
  next trigger.
* Writing both ARM and STOP is STOP.
* The underflow flag is set if the read-ahead ever has fewer chips than a
  cycle needs. It never happens for a configuration within the stated
  ranges, and the testbench asserts that.

Chip memory
-----------

A source's chip memory holds 32,768 chips at two bits a chip. The 32-bit word
at byte address 0x2000n + 4a holds chips 16a to 16a+15, chip 16a+j in bits
2j+1 to 2j. The chip codes are 00 for 0, 01 for +1, 11 for -1 and 10 for 0.

The memory can be written and read only while the source is IDLE; an access
in any other state ends with PSLVERR and changes nothing. The memory has no
reset and holds nothing defined after ``rst_main_n``.

Partition ports
---------------

``tsg_source`` is placed four times. Its parameter ``ECHO_TAPS`` (1 or 2) is
2 in this design and is never overridden by the top.

=========== ===== ===== =======================================================
Port        Width Dir   Description
=========== ===== ===== =======================================================
clk         1     in    ``clk_main``
rst_n       1     in    main reset, synchronized at the top, active low
host_req    1     in    one-cycle access request
host_write  1     in    1 for a write, held from request to acknowledge
host_addr   12    in    word address; bit 11 selects registers
host_wdata  32    in    write data, held from request to acknowledge
host_rdata  32    out   read data in the acknowledge cycle, else 0
host_ack    1     out   one-cycle acknowledge
host_err    1     out   access refused, in the acknowledge cycle, else 0
trig        1     in    start trigger
smp_i       72    out   lane k's I in bits 12k+11 to 12k
smp_q       72    out   lane k's Q in bits 12k+11 to 12k
smp_valid   1     out   source sending, playback and drain cycles
smp_first   1     out   lane 0 carries the packet's first sample
scan_in     4     in    scan chain inputs
scan_out    4     out   scan chain outputs
scan_en     1     in    1 while shifting
scan_mode   1     in    static 1 in test
=========== ===== ===== =======================================================

``host_write``, ``host_addr`` and ``host_wdata`` are shared by the four
partitions, and each has its own ``host_req``. The top raises one
``host_req`` at a time and holds the shared fields until that partition's
``host_ack``, which comes 2 to 8 cycles after the request. With
``host_addr[11]`` at 0, bits 10:0 are the 32-bit memory word; at 1, bits 5:0
are the register's word offset (byte offset / 4) and bits 10:6 must be 0.

``trig`` is registered inside the partition. Every cycle in which it is 1
is a trigger. If it is 1 at edge e and the
source is READY, the partition's output register carries the first sample
and ``smp_first`` after edge e + 7. ``smp_i``, ``smp_q``, ``smp_valid`` and
``smp_first`` come straight from registers.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - APB access to a source's memory while it is not IDLE
     - PSLVERR, nothing changes
   * - Configuration write to a source that is not IDLE
     - PSLVERR, nothing changes
   * - Trigger while ARMING, PLAYING or DRAINING
     - ignored, TRIG_IGNORED counts it
   * - Trigger in the same cycle as a STOP
     - the order is free: the trigger may start playback that the STOP then ends
   * - Triggers to several sources in one cycle
     - all start in that cycle
   * - Write to NOISE_LEVEL or SEED while enabled
     - stored, used at the next enable
   * - ARM and STOP in one write
     - STOP
   * - Ignored trigger in the cycle of a write to TRIG_IGNORED
     - the count is cleared, and that trigger is not counted
   * - Main reset during a bridged access
     - PSLVERR at once. A write may or may not have landed, and the main reset clears all registers and leaves the memory undefined anyway.
   * - APB reset during a bridged access
     - a host access that the main domain has started completes exactly once, one not yet started is dropped, and the result is discarded
   * - APB access in the first cycle after an APB reset ends
     - accepted, and it completes exactly once with its own data, possibly after extra wait cycles while the bridge resynchronizes
   * - Bridged access in the first cycles after a main reset ends
     - PSLVERR until BRIDGE_STATUS[0] is 0, then accepted as usual
   * - TRIG_SOFT write and ``trig_start`` pulse to one source in the same ``clk_main`` cycle
     - one trigger; if the source was READY it starts, and nothing is counted
   * - TRIG_SOFT write and ``trig_start`` pulse to one READY source in adjacent cycles
     - one request of two cycles, so one trigger: the source starts at the first, and nothing is counted (release 1.4: two triggers, the second counted)
   * - Requests to one READY source in adjacent reference cycles (a request of six cycles)
     - two triggers: the first starts the source, and the second, three cycles later, finds it PLAYING and is counted once in TRIG_IGNORED
   * - Two one-cycle requests to one READY source with one cycle between them
     - two triggers, since the request falls in between: the first starts the source and the second is counted once
   * - TRIG_SOFT write to a source whose ``trig_start`` request is already 1
     - no trigger of its own: the request stays 1 and counts only at its own third cycles
   * - TRIG_SOFT write in the cycle after a ``trig_start`` request ends
     - the two make one longer request, since the register sees no low cycle between them: the write is a trigger only where it falls on a phase-0 cycle, which is after a request of 3k cycles, and it is then counted once if the source is not READY
   * - Request held from ARMING into READY
     - counted once in TRIG_IGNORED for each reference cycle that begins before READY; the source starts at the first trigger cycle in READY, up to two cycles after it becomes READY
   * - Request held across the end of a main reset
     - the input register is held at 0 in reset, so the request rises at the first edge after the reset ends and is a trigger there and every third cycle after; the sources are IDLE then and count each
   * - TRIG_SOFT write with several bits set
     - every READY source named starts at the same edge, and their first samples leave together
   * - TRIG_SOFT write to a source that is IDLE, ARMING, PLAYING or DRAINING
     - ignored, TRIG_IGNORED counts it once; an IDLE source counts it too
   * - TRIG_SOFT write as the next access after an accepted ARM of the same source
     - the source starts, because it is READY before the soft trigger reaches it (section "Source registers"), so a soft trigger that software sends after an ARM never finds the source ARMING
   * - TRIG_SOFT read while sources play
     - returns 0 without PSLVERR, and triggers nothing
   * - TRIG_SOFT write while the main domain is in reset, or before BRIDGE_STATUS[0] returns to 0
     - PSLVERR, and no source is triggered
   * - APB reset during a TRIG_SOFT write
     - the trigger happens once if the main half had started the write, and not at all otherwise; never twice
   * - TRIG_SOFT write in the first cycle after an APB reset or a main reset ends
     - after an APB reset the write is accepted and triggers once, up to 11 ``clk_main`` edges later than from an idle bridge (A at the first ``clk_apb`` edge after ``rst_apb_n`` rises); after a main reset it ends with PSLVERR until BRIDGE_STATUS[0] is 0, and a write set up in the first cycle in which it reads 0 lands two or three edges late
