Release 1.3 sign-off
====================

Release 1.3 takes release 1.2's software trigger into the RTL and lowers
the sustained power of both levels (``runs/power_1.3.rst``). These are the
sign-off runs of both levels on the main build, made from the databases
that ``make`` built at 5743b48 (the documents changed after it), one level
at a time, with ``--record``, which renewed ``runs/signoff.csv``.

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

Not run
-------

The release run, ``make signoff`` in a fresh clone followed by ``signoff
run --release`` at both levels, was not made, and release 1.3 is not
tagged. An earlier fresh-clone run of 2449ce4 was stopped, because that
commit let the partition shrink to 292 rows; 98f6b70 holds both outlines
at release 1.1's.
