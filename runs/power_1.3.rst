Release 1.3 power recovery
==========================

Release 1.3 lowers the sustained power of both levels by clock gates on
registers that hold a packet's constants or are written only when a word
arrives, and by moving the multipath's pipeline cut from the carry-save
words to the echo samples. The function at every port is release 1.2's.
Power is sign-off's figure at the typical corner over the workload's
stream window (18,974 to 46,907 ns), as the specification's Power section
sets it. The tables are sign-off's per-instance reports
(``power/instances.tsv``) summed by ``scripts/power_breakdown.py``, which
counts flops by the unit in their register names; gates made by synthesis
carry no unit and stand under "other logic".

Release 1.2 on both bases
-------------------------

The release 1.2 figures were taken from its signed-off databases (161fc59,
kept in a copy of that build) with the power window added to a scratch copy
of its configurations and sign-off's power check run alone. The whole-run
figures are release 1.2's own sign-off runs.

============= ============== ================ =============== ================
Group         Partition,     Partition,       Top's cells,    Top's cells,
              whole run      window           whole run       window
============= ============== ================ =============== ================
flops         14.886 mW      17.456 mW        12.566 mW       15.601 mW
clock tree    5.087 mW       5.106 mW         3.647 mW        3.968 mW
clock gates   0.329 mW       0.347 mW         0.068 mW        0.090 mW
other logic   3.240 mW       5.521 mW         7.186 mW        9.186 mW
SRAMs         0.064 mW       0.125 mW         0               0
total         23.606 mW      28.555 mW        23.466 mW       28.845 mW
============= ============== ================ =============== ================

The top's figure adds the four partitions at their own run's figure: 117.89
mW over the whole run and 143.07 mW (28.845 + 4 x 28.555) over the window.
The top's power check run alone gave only its own cells, with the note
"the power of tsg_source is only what Liberty and power.macro_mw state", so
the window figure of the top is that sum.

Flops of the partition by unit, window, release 1.2:

=================== ===== =========
Unit                Flops Power
=================== ===== =========
multipath           950   7.275 mW
interpolator        528   3.994 mW
drift accumulator   478   2.760 mW
read-ahead          388   1.358 mW
chip window         176   1.309 mW
registers           225   0.521 mW
chip memory         241   0.238 mW
=================== ===== =========

A flop clocked every cycle cost 4.5 to 10 uW in the window, and one behind a
gate that rarely opens well under 1 uW. The largest groups of constant
registers were the drift accumulator's step group (``multiple`` 178 flops
at 0.91 mW, ``multiple_carry`` 96 at 0.48 mW, ``start`` and ``step`` 0.28
mW, ``reload`` 0.12 mW), the multipath's delay copies (66 flops, 0.36 mW),
and the read-ahead's FIFO (128 flops, 0.61 mW) and rotation copies (40,
0.20 mW), which take a word about one cycle in seven. The multipath's
carry-save words (384 flops, 2.88 mW) were the widest pipeline cut.

Changes and what each gave
--------------------------

Every change was read from the release 1.2 window report above. They were
judged together on one layout of the working copy (the partition through
its final stage, then sign-off's power check alone), which gave 23.225 mW;
that layout still lacked the reset term of the gate enables and had a die
shrunk to 292 rows. The signed-off partition of release 1.3 gives the
figures below.

=================================== ======== ================ ================
Change                              Flops    Release 1.2      Release 1.3
=================================== ======== ================ ================
step group of the drift accumulator 339      1.67 mW          gated
(``preset``) and ``reload``
(``idle``)                          23
multipath delay copies (``preset``) 66       0.36 mW          gated
read-ahead range registers          52       0.26 mW          gated
(segment entering the last stage)
read-ahead FIFO (segment written)   128      0.61 mW          gated
multipath cut: carry-save words     384      2.88 mW          removed
echo samples held                   132      --               new
=================================== ======== ================ ================

By unit, flops only, over the window:

=================== =============== ===============
Unit                Release 1.2     Release 1.3
=================== =============== ===============
multipath           950, 7.275 mW   698, 5.370 mW
interpolator        528, 3.994 mW   528, 3.962 mW
drift accumulator   478, 2.760 mW   478, 1.189 mW
read-ahead          388, 1.358 mW   388, 0.657 mW
chip window         176, 1.309 mW   176, 1.290 mW
registers           225, 0.521 mW   225, 0.543 mW
chip memory         241, 0.238 mW   241, 0.236 mW
=================== =============== ===============

By group, partition, over the window:

============= =============== ===============
Group         Release 1.2     Release 1.3
============= =============== ===============
flops         17.456 mW       13.246 mW
clock tree    5.106 mW        4.407 mW
clock gates   0.347 mW        0.343 mW
other logic   5.521 mW        5.316 mW
SRAMs         0.125 mW        0.125 mW
total         28.555 mW       23.438 mW
============= =============== ===============

The flops give 4.21 mW and the clock tree 0.70 mW, since the leaf buffers
below a closed gate stop too. Other logic fell by 0.21 mW in all, so the
wider output stage of the multipath added no logic power overall.

Left out
--------

* The interpolator's ``term`` cut (300 flops, 2.15 mW) was not moved. A
  narrower cut there removes a stage, and the stage that keeps L = 11
  would have to go into the chip window's control, which the trigger
  latency rests on.
* The host request registers (46 flops, about 0.2 mW) stay ungated. The
  read data take ``request_address`` four cycles after the request, and a
  register loaded only with ``host_req`` would differ from release 1.2 at
  ``host_rdata`` when the address moves in between.
* Stopping the sample path while no sample is in flight was not needed for
  the targets and was not tried.

By group, partition, over the whole run:

============= =============== ===============
Group         Release 1.2     Release 1.3
============= =============== ===============
flops         14.886 mW       11.654 mW
clock tree    5.087 mW        4.586 mW
clock gates   0.329 mW        0.328 mW
other logic   3.240 mW        3.119 mW
SRAMs         0.064 mW        0.064 mW
total         23.606 mW       19.752 mW
============= =============== ===============

The top's own cells, whose RTL changed only by the software trigger, drew
28.38 mW over the window (release 1.2: 28.85 mW) and 23.07 mW over the
whole run (23.47 mW). Release 1.3's figures come from the sign-off runs of
``runs/release_1.3.rst``; the whole-run ones from sign-off's power check
alone with the window taken out of a scratch copy of each configuration.
