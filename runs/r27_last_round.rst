R27: the top's last round, and both levels signed off again
===========================================================

R27 is ``make signoff`` (recording) of commit 830f565 in the main work tree, on a copy of R26's
build folder, from 06:38 to 08:07 (1 hour and 29 minutes), and exited with 0. The commit adds the top's last round (stage ``6_7_last``,
``flow/scripts/eco_last.tcl``) after the sizing round, with the causes and choices given in R26's
record. The stages before it were R26's and were not run again, as their inputs' content had not
changed. The round and every top stage after it had been built in the same folder just before,
while the round was written, so the run found them up to date. The run then signed off both
levels and ran every project check. The slice's sign-off ran on R26's slice again, now with the
tests of the three repairs in its bench.

.. code-block:: none

   SIGNOFF PASS tkp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tkp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   check-scan, check-reset, check-layout, check-flat, check-antenna: PASS
   CHECK flat_func_fast_hold_wns 0.018 >=0 PASS
   figures: ... setup_slack_ns=0.111338 hold_slack_ns=0.046692 timed_endpoints=28397
            exceptions=23 excepted_endpoints=19730 power_mw=247.57 ...

This is not one run from an empty folder: the slice and the top up to the sizing round come from
R26, which was, and the last round and the sign-off from R27. A single ``make signoff`` of the
head from an empty folder is still to be run.

Figures
-------

==============================  ===============  ===============  ===============
Figure                          R22 (1.0.1)      R26              R27
==============================  ===============  ===============  ===============
slice setup, ns                 +0.145           +0.061           +0.061
slice hold (fast), ns           +0.009           +0.016           +0.016
top setup, ns                   +0.087           +0.112           +0.111
top hold (fast), ns             +0.073           +0.051           +0.047
top capacitance over limit      0                1 pin            0
flat setup (slow), ns           +0.087           +0.076           +0.076
flat hold (fast), ns            +0.012           -0.027           +0.018
top excepted endpoints          20,742           19,730           19,730
==============================  ===============  ===============  ===============

The top's hold at the slices' rst_n pins after routing, at the fast corner, is about 0.2 ns or
more, as the round asked. Flat, the worst hold is now elsewhere, at +0.018 ns in both modes.
The excepted endpoints fell from R22's count mostly in the shift mode's paths from rst_n (3,511
against 4,037), since the FIFO's storage flops now have no reset. The worst load at the top is
299.5 fF against 300 fF, at a likelihood table read register. ``make handoff RUN=R27`` then built
the hand-off folders (50 files for the slice, 44 for the top), and their checklists, 30 of 30 targets met for the slice
and 35 of 35 for the top, are kept beside this record (r27_tkp_slice_checklist.md,
r27_tkp_top_checklist.md). The top's reset row of the checklist first stopped on register 1's hex
values in the reset check's output and now counts only the unknown figures.
