R16: make signoff on the R15 build, both levels signed off
==========================================================

``make signoff SLICE_JOBS=10`` of commit 228f1e1 ran on the build folder of R15. Every stage of
both levels was found unchanged by its digest, so the run was the two sign-off runs and the
project's checks, on the slice of R14 and the top of R15 with its TopMetal2 row stage.

Sign-off at both levels
-----------------------

The slice's run took 46 minutes at ten cores and the top's 86 minutes at twelve. Both passed:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 2745 s                           (tkp_slice)
   PASS  lvs          10 of 10 items passed, 978 s
   PASS  mutants      2 of 2 items passed, 233 s
   SIGNOFF PASS tkp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  slack        39 of 39 items passed, 173 s                          (tkp_top)
   PASS  mutants      2 of 2 items passed, 1420 s
   PASS  ir           2 of 2 items passed, 2326 s
   PASS  lvs          12 of 12 items passed, 2691 s
         note: black boxes, not checked inside: tkp_slice (passed in .../signoff/tkp_slice/report.json)
   PASS  drc          3 of 3 items passed, 5132 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... cell_area_um2=6.3724e+05 wire_length_um=3.0198e+06 power_mw=250.71 period_ns=8.333
            setup_slack_ns=0.05224 hold_slack_ns=0.074248 timed_endpoints=25281
   SIGNOFF PASS tkp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The slice's run now includes the bench cases of commit 5592286, and its mutants check caught 28
of 30 (93.3%) in the main draw and 20 of 20 in control logic; survivors 11 and 12 are the two
that the README explains. The top's drc ran the kit's main and density decks on the whole chip,
with each slice taken as signed off by its own report; the density deck alone took 47 minutes,
where R10's drc had taken 3.9 hours at fewer cores.

What the command left out or estimated, from its notes: equivalence compares with scan_en and
test_mode at 0, and 11 of 20,311 slice compare points rest on 20,000 random cycles; lvs and drc
take the SRAMs as the kit's black boxes; the top's antenna check leaves out the slices' inputs for
want of ANTENNAGATEAREA in the abstract (check-antenna covers them below); the extraction deck is
nominal only; activity for power comes from a run without cell delays.

The project's checks
--------------------

.. code-block:: none

   check-scan: PASS                      (slice 4 chains, top 20 chains through the slices' netlist)
   check-reset: PASS                     (RTL and synthesized netlists of both levels)
   CHECK flat_func_slow_setup_wns 0.052 >=0 PASS
   CHECK flat_shift_typ_hold_wns -0.001 >=0 FAIL
   CHECK flat_func_fast_hold_wns -0.006 >=0 FAIL
   CHECK flat_shift_fast_hold_wns -0.016 >=0 FAIL
   check-layout: PASS                    (slice 51.94%, decap 5.47%, spares 1.64% within 155.5 um;
                                          top decap 5.39%, spares 2.44% within 156.6 um, channels 20 um)
   10 markers on 2 gates; 0 markers on 0 gates over the limit            (check-antenna, top GDS)
   CHECK antenna_tkp_top_worst_metal_ratio 218.916 <=220 PASS

check-flat gave the misses of R15 on the same database, and the pending row flat_timing stood
for them, so ``make signoff`` ended with an error for check-flat alone. check-antenna read the
GDS with the TopMetal2 row of R15's new stage this time and found the markers of R15 (ratios up to
218.9 on two gates, which the check tolerates up to 220 against the rule's 200).

Flat hold at the input ports
----------------------------

The two flat misses are input ports. Their delay counts from the mean clock arrival, and at the
fast corner the flat mean (1.509 ns, with the slices' 26,000 registers in it) comes 0.175 ns
before the top's own (1.684 ns), so the top alone read +0.222 ns at smp2_pad[3] and +0.152 ns at
scan_in[18] where the flat netlist read -0.006 and -0.016 ns. The top's patch round already
repaired the command inputs as if their data came 0.25 ns sooner (R11). Commit cadc5a8 gives the
sample and scan inputs the same allowance. The functional SDC leaves the scan inputs untimed, so
the round lifts their false path for that repair and sets it again.

On a copy of this build the patch round then found 11 endpoints under the allowance where it had
found 7, and added 11 hold buffers. Its reroute ended with 0 violations and the final timing
moved by a few picoseconds:

.. code-block:: none

   [INFO RSZ-0046] Found 11 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   slack rerouted slow setup: worst 0.057 ns, total negative 0.000 ns
   slack rerouted fast hold: worst 0.073 ns, total negative 0.000 ns
   func  slow   setup: worst 0.057 ns    hold: worst 0.199 ns
   shift slow   setup: worst 0.347 ns    hold: worst 0.199 ns
   func  fast   hold: worst 0.073 ns     shift fast   hold: worst 0.073 ns

check-flat on that copy, with parasitics of its own extraction (the sign-off run's were not yet
written), passed in every corner and mode:

.. code-block:: none

   CHECK flat_shift_typ_hold_wns 0.045 >=0 PASS
   CHECK flat_func_fast_hold_wns 0.014 >=0 PASS
   CHECK flat_shift_fast_hold_wns 0.014 >=0 PASS
   check-flat: PASS

The copy's stages after the patch round ran at four threads first and then again at twelve, the
flow's setting; the reroute gave the same database both times. The run that signs off this
database is R17.
