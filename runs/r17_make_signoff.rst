R17: make signoff with the input-port hold allowance, signed off
================================================================

``make signoff SLICE_JOBS=8`` of commit d2cd09a ran in a fresh checkout, on a copy of the R16
build folder. The slice's stages and the top's up to its ECO round were found unchanged by their
digests. The top's patch round of commit cadc5a8 and every stage after it had been run on that
copy before the run (R16 describes them): the stages ran at four threads and then again at
twelve, the flow's setting, and the reroute gave the same database both times. So the run itself
was the two sign-off runs and the project's checks. Every one passed, and ``make signoff``
ended with status 0.

Sign-off at both levels
-----------------------

.. code-block:: none

   SIGNOFF PASS tkp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  electrical   19 of 19 items passed, 272 s                         (tkp_top)
   PASS  slack        39 of 39 items passed, 275 s
   PASS  mutants      2 of 2 items passed, 1366 s
   PASS  ir           2 of 2 items passed, 2131 s
   PASS  lvs          12 of 12 items passed, 2424 s
   PASS  drc          3 of 3 items passed, 4764 s
   figures: ... cell_area_um2=6.3732e+05 wire_length_um=3.0192e+06 power_mw=250.7 period_ns=8.333
            setup_slack_ns=0.056776 hold_slack_ns=0.0725 timed_endpoints=25281
   SIGNOFF PASS tkp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The slice's run is that of R16 on the same database and GDS, with the same figures. The top's
notes are those of R16: the slices are black boxes to drc and lvs, each vouched for by the
slice's report, and the kit's extra rules run in the slice's own sign-off only. The sign-off
command times the top with the slices' Liberty views and leaves out the slices' inputs in its
antenna check, so check-flat and check-antenna below cover those two points.

The project's checks
--------------------

.. code-block:: none

   check-scan: PASS                        (slice 4 chains, top 20 chains)
   check-reset: PASS
   CHECK layout_tkp_top_decap_share_pct 5.39 >=5 PASS
   CHECK layout_tkp_top_spare_distance_um 156.63 <=200 PASS
   check-layout: PASS
   10 markers on 2 gates; 0 markers on 0 gates over the limit
   CHECK antenna_tkp_top_worst_metal_ratio 217.955 <=220 PASS
   check-antenna: PASS
   CHECK flat_func_slow_setup_wns 0.057 >=0 PASS
   CHECK flat_shift_slow_hold_wns 0.096 >=0 PASS
   CHECK flat_shift_typ_hold_wns 0.045 >=0 PASS
   CHECK flat_func_fast_hold_wns 0.014 >=0 PASS
   CHECK flat_shift_fast_hold_wns 0.014 >=0 PASS
   check-flat: PASS

check-flat read the sign-off run's parasitics for both levels. The fast-corner hold of +0.014 ns
is the slice's own worst hold (+0.013 ns in its sign-off), seen flat. The pending row
flat_timing is removed, and signoff/pending with it, since no row is left.

Before and after
----------------

=====================================  ===================  ===================
Top, final database                    R16, commit 228f1e1  R17, commit d2cd09a
=====================================  ===================  ===================
setup, func, slow (sign-off)           +0.052 ns            +0.057 ns
setup, shift, slow (final timing)      +0.313 ns            +0.347 ns
hold, fast (sign-off)                  +0.074 ns            +0.073 ns
flat hold, func, fast                  -0.006 ns            +0.014 ns
flat hold, shift, fast                 -0.016 ns            +0.014 ns
flat hold, shift, typical              -0.001 ns            +0.045 ns
cell area (sign-off)                   637,244 um²          637,321 um²
power (sign-off)                       250.71 mW            250.70 mW
router and antenna violations          0 and 0              0 and 0
=====================================  ===================  ===================

What was not done
-----------------

The build was not made again from an empty folder in this run: its stages were taken as
unchanged by their content digests. The last build from an empty folder was R13's, and R14 to
R17 made again each stage whose inputs had changed since. The
TopMetal2 rows that cross the slices' edges are still laid again by the stage after routing, not
by the grid stage.
