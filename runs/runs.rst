Runs
====

Every run that decided something, with the stage it reached. Times are the slow corner
(1.08 V, 125 C) in the functional mode unless a column says otherwise; hold is at the fast
corner after the clock tree and at the slow corner before it. Area is the placed
standard-cell area without fill and decap.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit of the RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um²)
   * - `R1 <r01_trial_synthesis.rst>`_
     - tkp_slice
     - FIT_ENTRIES 12, first RTL
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 960,000 (70,356 cells)
   * - `R2 <r02_placement.rst>`_
     - tkp_slice
     - FIT_ENTRIES 8
     - detailed placement
     - -2.46
     - -291.41
     - -0.29 (slow, ideal clock)
     - --
     - --
     - 1,283,348 with SRAMs
   * - `R2 <r02_placement.rst>`_
     - tkp_slice
     - FIT_ENTRIES 8, reset tree
     - detailed placement
     - -0.05
     - -0.23
     - --
     - --
     - --
     - 822,900
   * - `R2 <r02_placement.rst>`_
     - tkp_top
     - first top RTL
     - detailed placement
     - -0.49
     - -1.69
     - --
     - --
     - --
     - --
   * - `R2 <r02_placement.rst>`_
     - tkp_top
     - group finder repaired
     - detailed placement
     - -0.10
     - -0.22
     - -0.29 (slow, ideal clock)
     - --
     - --
     - --
   * - `R3 <r03_placement_final_rtl.rst>`_
     - tkp_slice
     - tracklet unit timing fixes
     - detailed placement
     - -0.01
     - -0.01
     - -0.47 (slow, ideal clock)
     - --
     - --
     - 1,020,000 with SRAMs (48,956 cells)
   * - `R3 <r03_placement_final_rtl.rst>`_
     - tkp_top
     - tracklet unit timing fixes
     - detailed placement
     - 0.00
     - 0.00
     - -0.23 (slow, ideal clock)
     - --
     - --
     - 605,000 with SRAMs, slices apart (29,915 cells)
   * - `R3 <r03_placement_final_rtl.rst>`_
     - tkp_slice
     - tracklet unit timing fixes
     - global route
     - -0.035
     - -0.045
     - +0.031 (fast)
     - 0
     - --
     - --
   * - `R4 <r04_slice_routed.rst>`_
     - tkp_slice
     - tracklet unit timing fixes
     - filled database and GDS
     - +0.077
     - 0.00
     - -0.014 (fast)
     - 0
     - 0 (router)
     - 896,400 (948,490 with decap)
   * - `R5 <r05_slice_signoff_groups.rst>`_
     - tkp_slice
     - tracklet unit timing fixes
     - sign-off layout and timing groups on R4
     - +0.077
     - 0.00
     - -0.014 (fast, 4 endpoints)
     - --
     - --
     - 948,490 (sign-off cell area)
   * - `R6 <r06_slice_grown_outline.rst>`_
     - tkp_slice
     - 6c91c91 (slice RTL of R3)
     - filled database and GDS, 1,600 x 1,338 um
     - +0.173
     - 0.00
     - +0.011 (fast)
     - 0
     - 0 (router)
     - 953,291 (54.8% by the specification's definition)
   * - `R7 <r07_top_placement_trials.rst>`_
     - tkp_top
     - 6c91c91
     - placement trials, one to global route
     - -0.41 (placed), -0.73 (global route)
     - -10.07 (placed)
     - -0.11 (fast, global route)
     - 0, then stalled after repair
     - --
     - --
   * - `R8 <r08_slice_signoff.rst>`_
     - tkp_slice
     - 6c91c91 (slice RTL)
     - full sign-off run on R6
     - +0.173 (sign-off slack passes)
     - 0.00
     - passes
     - --
     - TM2.c only (density)
     - 953,291
   * - `R8 <r08_slice_signoff.rst>`_
     - tkp_top
     - f79f20b
     - global route, repair stopped
     - -0.22 (placed), -0.79 (tree), -3.60 (global route)
     - -51.9 (tree)
     - +0.037 (fast, tree)
     - 3, then 0 with more Metal2 and Metal3
     - --
     - 609,010 (placed cells, sign-off figure)
   * - `R8 <r08_slice_signoff.rst>`_
     - tkp_top
     - f79f20b
     - global route, 23 cells over capacity
     - -0.02 (placed), -0.78 (tree)
     - -6.77 (tree)
     - +0.033 (fast, tree)
     - 23
     - --
     - --
   * - `R9 <r09_top_center_strip.rst>`_
     - tkp_top
     - f79f20b
     - global route of the R8 placement, before repair
     - -35.1 (global route)
     - -5,190 (global route)
     - -4.62 (slow, global route)
     - 0 after 48 extra rounds (4.8 m of wire)
     - --
     - 604,712
   * - `R9 <r09_top_center_strip.rst>`_
     - tkp_top
     - f79f20b
     - global route, 1,050 um strip, old slice (trial)
     - -0.06 (placed), -0.03 (tree), -0.04 (global route)
     - -0.08 (global route)
     - +0.100 (fast, global route)
     - 0
     - --
     - --
   * - `R9 <r09_top_center_strip.rst>`_
     - tkp_slice
     - 6c91c91 (slice RTL)
     - filled database and GDS, 1,632 x 1,368 um
     - +0.226
     - 0.00
     - +0.007 (fast)
     - 0
     - 0 (router)
     - 950,312 (51.9% by the specification's definition)
   * - `R10 <r10_top_routed.rst>`_
     - tkp_top
     - f79f20b
     - filled database and GDS, 7,630 x 1,488 um; full sign-off run
     - -0.881
     - -51.81
     - -0.193 (slow); -0.114 (fast)
     - 0
     - 0 (router)
     - 630,914
   * - `R10 <r10_top_routed.rst>`_
     - tkp_top
     - f79f20b
     - ECO round, filled database and GDS
     - -1.080
     - -27.09
     - +0.013 (fast, func); -0.214 (slow, shift)
     - 0
     - 0 (router)
     - --
   * - `R11 <r11_top_estimates.rst>`_
     - tkp_top
     - 13e2bcf
     - detailed routing, extracted
     - -0.096
     - -0.14
     - -0.243 (slow); -0.150 (fast)
     - 0
     - 0 (router)
     - --
   * - `R11 <r11_top_estimates.rst>`_
     - tkp_top
     - 13e2bcf
     - ECO round, filled database and GDS; sign-off run
     - -0.276
     - -1.06
     - +0.087 (fast, func); +0.079 (fast, shift)
     - 0
     - 0 (router)
     - 635,641
   * - `R11 <r11_top_estimates.rst>`_
     - tkp_top
     - 13e2bcf
     - ECO round with 0.35 ns of setup margin (trial, not kept)
     - -0.519
     - -3.39
     - +0.075 (fast, func); +0.068 (fast, shift)
     - 0
     - 0 (router)
     - --
   * - `R12 <r12_top_patch.rst>`_
     - tkp_top
     - 13e2bcf
     - patch round, filled database and GDS; sign-off run without drc and lvs
     - +0.121
     - 0
     - +0.040 (fast, func and shift)
     - 0
     - 0 (router)
     - 635,866
   * - `R13 <r13_clean_build.rst>`_
     - tkp_slice
     - 6c91c91
     - clean rebuild with TopMetal2 straps (not kept); sign-off stopped at routing:top_supply_layer
     - +0.220
     - 0
     - +0.013 (fast)
     - 0
     - 0 (router)
     - 950,766
   * - `R13 <r13_clean_build.rst>`_
     - tkp_top
     - 13e2bcf
     - trial from a clean start on R13's slice: ECO round, then the patch round run again after its stop
     - +0.103
     - 0
     - +0.057 (fast, func)
     - 0
     - 0 (router)
     - --
   * - `R14 <r14_slice_tm2_fill.rst>`_
     - tkp_slice
     - 6c91c91
     - TopMetal2 fill; filled database, GDS and views; full sign-off run
     - +0.221
     - 0
     - +0.013 (fast)
     - 0
     - 0 (router); every rule of the kit's decks
     - 950,766
   * - `R15 <r15_make_signoff.rst>`_
     - tkp_slice
     - 6c91c91
     - R14's database and GDS: full sign-off run, SIGNOFF PASS
     - +0.221
     - 0
     - +0.013 (fast)
     - 0
     - 0; drc 3 of 3, lvs 10 of 10
     - 950,766
   * - `R15 <r15_make_signoff.rst>`_
     - tkp_top
     - 13e2bcf
     - on the R14 slice: routing, ECO and patch rounds, TopMetal2 row stage, fill and final files; sign-off without drc and lvs
     - +0.052 (extracted, after the patch round)
     - 0
     - +0.074 (fast)
     - 0
     - 0 (router), 0 antenna (router)
     - --
   * - `R16 <r16_make_signoff.rst>`_
     - tkp_slice
     - 6c91c91
     - R14's database and GDS: ``make signoff``, SIGNOFF PASS
     - +0.221
     - 0
     - +0.013 (fast)
     - 0
     - 0; drc 3 of 3, lvs 10 of 10
     - 950,766
   * - `R16 <r16_make_signoff.rst>`_
     - tkp_top
     - 13e2bcf
     - R15's final database and GDS: ``make signoff``, SIGNOFF PASS; check-flat misses hold by 16 ps
     - +0.052
     - 0
     - +0.074 (fast); flat -0.016 (shift, fast)
     - 0
     - 0; drc 3 of 3, lvs 12 of 12
     - 637,244
   * - `R17 <r17_make_signoff.rst>`_
     - tkp_slice
     - 6c91c91
     - R14's database and GDS: ``make signoff``, SIGNOFF PASS
     - +0.221
     - 0
     - +0.013 (fast)
     - 0
     - 0; drc 3 of 3, lvs 10 of 10
     - 950,766
   * - `R17 <r17_make_signoff.rst>`_
     - tkp_top
     - 13e2bcf
     - patch round with the input-port hold allowance, reroute, fill and final files; ``make signoff``, SIGNOFF PASS and every project check passing
     - +0.057
     - 0
     - +0.073 (fast); flat +0.014 (fast)
     - 0
     - 0; drc 3 of 3, lvs 12 of 12
     - 637,321
   * - `R18 <r18_clean_build.rst>`_
     - tkp_slice
     - 6c91c91
     - ``make signoff`` of 09d198e from an empty build folder: SIGNOFF PASS, the same figures as R14
     - +0.221
     - 0
     - +0.013 (fast)
     - 0
     - 0; drc 3 of 3, lvs 10 of 10
     - 950,766
   * - `R18 <r18_clean_build.rst>`_
     - tkp_top
     - 13e2bcf
     - ``make signoff`` of 09d198e from an empty build folder, 2 hours in all: SIGNOFF FAIL on electrical (one slew, one load at the likelihood table), check-antenna fails (248.2)
     - +0.039
     - 0
     - +0.068 (fast); flat +0.016 (fast)
     - 0
     - 0; drc 3 of 3, lvs 12 of 12
     - 634,429
   * - `R19 <r19_release_attempt.rst>`_
     - tkp_slice
     - 6c91c91
     - ``make signoff RELEASE=1`` of 5956cd7 from an empty build folder: SIGNOFF PASS in the release mode, lock and record passing
     - +0.221
     - 0
     - +0.013 (fast)
     - 0
     - 0; drc 3 of 3, lvs 10 of 10
     - 950,766
   * - `R19 <r19_release_attempt.rst>`_
     - tkp_top
     - 13e2bcf
     - the same run, stopped in the top's sign-off: slack fails at -0.036 after the patch round's reroute; electrical and check-antenna (0 markers) pass; drc, lvs and ir not run
     - -0.036
     - -0.036
     - not read; flat +0.016 (fast)
     - 0
     - not run
     - --
   * - `R20 <r20_clean_build.rst>`_
     - tkp_slice
     - 6c91c91
     - ``make signoff RELEASE=1`` of 481012f from an empty build folder: SIGNOFF PASS in the release mode
     - +0.210
     - 0
     - +0.013 (fast)
     - 0
     - 0; drc 3 of 3, lvs 10 of 10
     - 950,818
   * - `R20 <r20_clean_build.rst>`_
     - tkp_top
     - 13e2bcf
     - the same run, with the sizing round: every check passes but the record (excepted endpoints 8,434 against R18's 8,440); every project check passes, strict antenna deck 0 markers
     - +0.080
     - 0
     - +0.059 (fast); flat +0.016 (fast)
     - 0
     - 0; drc 3 of 3, lvs 12 of 12
     - 634,755
   * - `R21 <r21_release.rst>`_
     - tkp_slice
     - 6c91c91
     - release 1.0: ``make signoff RELEASE=1`` of 9e9b431 from an empty build folder, SIGNOFF PASS in the release mode
     - +0.210
     - 0
     - +0.013 (fast)
     - 0
     - 0; drc 3 of 3, lvs 10 of 10
     - 950,818
   * - `R21 <r21_release.rst>`_
     - tkp_top
     - 13e2bcf
     - release 1.0, the same run: SIGNOFF PASS in the release mode, every project check passing
     - +0.080
     - 0
     - +0.059 (fast); flat +0.016 (fast)
     - 0
     - 0; drc 3 of 3, lvs 12 of 12
     - 634,755
   * - `R22 <r22_scan_enable.rst>`_
     - tkp_slice
     - 6c91c91
     - ``make signoff`` of 1b21bd4 from an empty build folder, scan_en timed in the shift mode: SIGNOFF PASS, recorded
     - +0.145
     - 0
     - +0.009 (fast)
     - 0
     - 0; drc 3 of 3, lvs 10 of 10
     - 950,776
   * - `R22 <r22_scan_enable.rst>`_
     - tkp_top
     - 13e2bcf
     - the same run: crossings and clocks failed in the shift mode (raw resets unlisted, reset distribution registers over the port skew), both passed on its build once listed; every project check passes
     - +0.087
     - 0
     - +0.073 (fast); flat +0.012 (fast)
     - 0
     - 0; drc 3 of 3, lvs 12 of 12
     - 634,514
   * - `R23 <r23_release.rst>`_
     - tkp_slice
     - 6c91c91
     - release 1.0.1: ``make signoff RELEASE=1`` of 9bdb578 from an empty build folder, SIGNOFF PASS in the release mode
     - +0.145
     - 0
     - +0.009 (fast)
     - 0
     - 0; drc 3 of 3, lvs 10 of 10
     - 950,776
   * - `R23 <r23_release.rst>`_
     - tkp_top
     - 13e2bcf
     - the same build: sign-off rerun in the release mode at f19cb02 (top entries and record), SIGNOFF PASS; every project check passing
     - +0.087
     - 0
     - +0.073 (fast); flat +0.012 (fast)
     - 0
     - 0; drc 3 of 3, lvs 12 of 12
     - 634,514
   * - `R24 <r24_release.rst>`_
     - tkp_slice
     - 6c91c91
     - release 1.0.1: ``make signoff RELEASE=1`` of 644b890 from an empty build folder in one run, SIGNOFF PASS in the release mode
     - +0.145
     - 0
     - +0.009 (fast)
     - 0
     - 0; drc 3 of 3, lvs 10 of 10
     - 950,776
   * - `R24 <r24_release.rst>`_
     - tkp_top
     - 13e2bcf
     - the same run: SIGNOFF PASS in the release mode, every project check passing; final database equal to R23's
     - +0.087
     - 0
     - +0.073 (fast); flat +0.012 (fast)
     - 0
     - 0; drc 3 of 3, lvs 12 of 12
     - 634,514
   * - `R25 <r25_layer_mask.rst>`_
     - tkp_top (release 1.1, layer mask)
     - 13e2bcf with eco/layer_mask.rtl.patch
     - ECO on R24's released database (23 spares, no diode), final files, SIGNOFF PASS of the changed top, recorded; every project check on its files passes
     - +0.087
     - 0
     - +0.073 (fast); flat +0.012 (fast)
     - 0
     - 0; drc 3 of 3, lvs 12 of 12
     - 634,514
   * - `R26 <r26_repairs.rst>`_
     - tkp_slice
     - 36158db
     - ``make signoff`` of 303b281 from an empty build folder after the three RTL repairs: SIGNOFF PASS, recorded
     - +0.061
     - 0
     - +0.016 (fast)
     - 0
     - 0; drc 3 of 3, lvs 10 of 10
     - 967,111
   * - `R26 <r26_repairs.rst>`_
     - tkp_top
     - 36158db (layer mask in the RTL)
     - the same run: SIGNOFF FAIL on electrical (one buffer at 318.7 fF against 300); check-flat failed fast hold (-0.027 at slice 0's reset); the other checks passed
     - +0.112
     - 0
     - +0.051 (fast); flat -0.027 (fast)
     - 0
     - 0; drc 3 of 3, lvs 12 of 12
     - 630,330
   * - `R27 <r27_last_round.rst>`_
     - tkp_slice
     - 36158db
     - ``make signoff`` of 830f565 on a copy of R26's build: R26's slice signed off again with the repairs' tests, SIGNOFF PASS, recorded
     - +0.061
     - 0
     - +0.016 (fast)
     - 0
     - 0; drc 3 of 3, lvs 10 of 10
     - 967,111
   * - `R27 <r27_last_round.rst>`_
     - tkp_top
     - 36158db (layer mask in the RTL)
     - the same run, after the last round (delay cells at the slices' rst_n pins, one buffer upsized): SIGNOFF PASS, recorded; every project check passing
     - +0.111
     - 0
     - +0.047 (fast); flat +0.018 (fast)
     - 0
     - 0; drc 3 of 3, lvs 12 of 12
     - 630,413
   * - `R28 <r28_pending_rule.rst>`_
     - tkp_slice
     - 1f5ec9f
     - ``make signoff`` of 1f5ec9f from an empty build folder in a fresh clone after the repair of the readout queue's rule (review row F4): SIGNOFF PASS, recorded
     - +0.113
     - 0
     - +0.043 (fast)
     - 0
     - 0; drc 3 of 3, lvs 10 of 10
     - 975,973
   * - `R28 <r28_pending_rule.rst>`_
     - tkp_top
     - 1f5ec9f (the same top RTL as 36158db)
     - the same run: SIGNOFF PASS, recorded; every project check passing
     - +0.089
     - 0
     - +0.057 (fast); flat +0.052 (fast)
     - 0
     - 0; drc 3 of 3, lvs 12 of 12
     - 638,781
   * - `R29 <r28_pending_rule.rst>`_
     - tkp_slice
     - 1f5ec9f
     - ``signoff run --record`` of the slice at 51795c3 (two more slice cases) on a copy of R28's slice: SIGNOFF PASS, the same figures
     - +0.113
     - 0
     - +0.043 (fast)
     - 0
     - 0; drc 3 of 3, lvs 10 of 10
     - 975,973
