Release 1.3 sign-off
====================

Release 1.3 takes release 1.2's software trigger into the RTL and lowers
the sustained power of both levels (``runs/power_1.3.rst``). Its release
run is ``make signoff`` in a fresh clone of commit 09e5879, followed by
``signoff run --release`` at both levels (section "Release run" below).
The tables that follow are from the sign-off runs of both levels on the
main build, made from the databases that ``make`` built at 5743b48 (the
commits after it change documents, pictures and records only), one level
at a time, with ``--record``, which renewed ``runs/signoff.csv``. The
release run's databases are equal to them bit for bit, and its figures are
the same.

Sign-off
--------

============================= =================== ===================
Figure                        ``tsg_source``      ``kohala_tsg``
============================= =================== ===================
verdict                       SIGNOFF PASS, 29    SIGNOFF PASS, 31
                              passed              passed
power, stream window          23.438 mW           122.133 mW
power goal                    25.128 mW at most   130.189 mW at most
power, whole run              19.752 mW           102.08 mW
setup, slow corner            +1.212 ns           +1.209 ns
hold, fast corner             +0.115 ns           +0.114 ns
die area                      1,029,538 um²       4,727,064 um²
static IR drop                0.070%              0.160%
coverage, lines and branches  99.4%, 98.8%        99.5%, 99.1%
mutants, all and control      96.7%, 95.0%        93.3%, 95.0%
samples per 1,000 cycles      6,000               6,000
trigger to first sample       11                  11
============================= =================== ===================

The mutant figures are those of the locked bench alone, which is what
binds at a release. The partition's survivors are ``u_regs.request``
without its reset and, in control, the reset term of the step group's gate
enable held at 1 (``'!rst_n' stuck at 1 in 'preset || !rst_n'``), which
leaves the gate open as release 1.2's registers were. The top's fault, a
register planted on the soft trigger's path, was caught by
``reset_apb+soft_reset``.

The whole-run figures come from sign-off's power check alone with a
scratch copy of each configuration without the window. The top's check
took each partition at the figure of the partition's own signed-off run,
the window's 23.44 mW, and gave 116.82 mW, so the top's own cells draw
23.07 mW over the whole run and the block 102.08 mW with four partitions
at 19.752 mW.

Project checks
--------------

Every own check passed, and each bad input failed as it must: scan shift
of both levels (chains of 683 and 684 flops in the partition, 623, 627,
126 and 386 at the top), the four-state reset check, the floorplan checks
of both levels and their three bad inputs, the clock trees and their bad
input, the hand-off views and their checks, the 1024x64 checks and
``enable-faults``. Flat timing of both levels gave setup +1.129 ns at the
slow corner and hold +0.001 ns at the fast corner in ``func``, and +4.926
ns and +0.001 ns in ``shift``.

``xprop-bad`` failed to compile at first, because its copy of the RTL
lacked the cell models that the partition's new clock-gate wrappers need,
and the check refused that as a catch. With the models it fails on
``host_err`` as it must (5743b48).

CI in a clean clone of 5743b48 with an empty home passed 14 steps, 0
failed, in 1,418 s, beside the top's sign-off run.

Release run
-----------

``make signoff`` ran in a fresh clone of commit 09e5879 with an empty home
folder, on 2026-12-23, in a folder beside the specification's lock. It
built both levels from the RTL to GDS, the hand-off views, the whole
sign-off of ``tsg_source`` and ``kohala_tsg``, and the project's own
checks, in 2,882 s (48 min), and exited with 0::

   SIGNOFF PASS tsg_source: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kohala_tsg: 32 passed; not applicable: frozen, rebuilt

``lock`` was compared at both levels, since the clone stood beside the
lock, and ``record`` compared both levels' figures with
``runs/signoff.csv``; this is one check more at each level than the main
build's runs, which wrote the record. Every project check passed and each
bad input failed as it must. The final databases, DEF and GDS files of
both levels, the partition's abstract and three timing views, and every
file of both levels' hand-off folders are equal bit for bit to those of
the main build at 5743b48.

The partition's timing views are written one corner to a session, so that
the fast view does not take the slow corner's delays and hide hold misses
at the top. In the views of this run the partition's clock-to-output arc
of ``host_ack`` (rising, smallest slew and load) reads 1.983 ns at the
slow corner, 1.264 ns at the typical and 0.852 ns at the fast one.

``signoff run --release`` then ran on both configurations in the same
clone. Nothing was pending::

   SIGNOFF PASS tsg_source: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kohala_tsg: 32 passed; not applicable: frozen, rebuilt

They took 907 s and 1,438 s, one after the other. Their figures are those
of the tables above: the partition 23.438 mW over the stream window,
setup +1.212 ns and hold +0.115 ns; the top 122.13 mW, setup +1.209 ns and
hold +0.114 ns. The mutant and coverage bars were met by the locked bench
alone, and the top's planted fault was caught. The DRC notes that the
release bars leave out the kit's extra rules for a design of over 10,000
cells.

A first attempt ran both release runs side by side. The machine ran out of
memory while both compiled their simulations, and the kernel killed
compiler processes: the partition failed ``coverage`` and the top
``coverage`` and ``gatesim``, each with "Killed signal terminated program
cc1plus" in its compile log, and both runs gave SIGNOFF FAIL. No check
failed on the design. The two runs above were then made one at a time in
the same clone, with nothing else running.

Release 1.3 is tagged v1.3 at commit 09e5879 in the working checkout. A
fresh checkout of main carries no tags, so the records name commits.
