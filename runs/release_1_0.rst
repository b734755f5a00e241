Release 1.0 run
===============

The release run took a fresh clone of commit 877fc27 with an empty build folder and ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. That built both levels from the RTL to GDS
and the hand-off views, read every view back, ran the sign-off command on the region and then
on the top with the release bars, and then the own checks. It took 27 minutes: 2 for the
build and the hand-off views, 5 for the region's sign-off, 15 for the top's (DRC alone took
15 of them) and 5 for the own checks.
The recorded run before it (``--record``, in the working tree on the same commit) had made the
figures of ``runs/signoff.csv``, and the release run's ``record`` check found every figure
within its 2%. Both runs gave the same ``final.def`` of each level, byte for byte.

========================  ================================================================
step                      result
========================  ================================================================
hand-off views            22 views, 18 read-backs pass, manifest on commit 877fc27
region sign-off           SIGNOFF PASS, 29 checks; N/A: frozen, macros, rebuilt, levels,
                          faults
top sign-off              SIGNOFF PASS, 31 checks; N/A: frozen, rebuilt, faults
flat timing               pass, setup +0.189 ns (slow), hold +0.012 ns (fast)
bus plan                  pass, 69 buses
clock report              pass at both levels and corners
utilization, channels     pass, 49.8% with taps, 29.44 um
scan shift                pass, 20 chains
netlist latency           pass, 14 cycles, spread 0
four-state reset          pass
========================  ================================================================

Some lines of the sign-off output::

    PASS  mutants      2 of 2 items passed
            note: survivor 92 (control): rtl/region_input.sv:74: u_input.phase is never reset
    PASS  record       21 of 21 items passed
    SIGNOFF PASS region: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS weymouth: 31 passed; not applicable: frozen, rebuilt, faults

At the release the region's mutants count with the top's bench alone, 16 of 20 control
mutants (80%, bar 70%). The region's own bench, which kills 99, 102 and 106, counts only
outside a release. Coverage is 100% of lines and branches at both levels.

What was not checked: no ECO configuration with a ``[frozen]`` table exists, so ``frozen`` is
not applicable. The SRAM paths rest on the typical view. The drop along the met5 straps and
the metal density were not run in any tool. The top's cell count is over the plan and stays
in ``signoff/pending``. CI does not run the whole sign-off, which needs about 30 GB and
27 minutes.
