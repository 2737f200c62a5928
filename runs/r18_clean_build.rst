R18: make signoff from an empty build folder, with the build-time fixes
=======================================================================

``make signoff`` of commit 09d198e ran in a fresh clone whose build folder was empty, from
17:21 to 19:23 (2 hours and 2 minutes). It built both levels from synthesis to filled GDS, ran
the sign-off command at both levels with ``--record`` and ran the project's checks. The stages
ran at the flow's twelve threads. The slice passed. The top failed the sign-off command's
electrical check at two pins, and check-antenna failed on the top's GDS, so ``make signoff``
ended with status 2. Both misses come from placements that the flow's own steps make at the
likelihood table, and they are listed in signoff/pending with their figures.

This is the first build from an empty folder since R13. It carries every fix for the build time
that had been found (commits 96c711c and 9087038), which are described below. The slice came out
identical to R14 (same slack, same figures in runs/signoff.csv), so the only design change is at
the top.

The run was started once before at commit 85906de with ``make signoff RELEASE=1``, which passed
``--record --release`` to the sign-off command. The command refused the pair:

.. code-block:: none

   signoff run signoff/tkp_slice.toml -j 3 --record --release
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with the committed record, so it must follow a recorded run.
``make signoff`` now passes ``--record``, or ``--release`` alone with RELEASE=1 (commit
09d198e). We stopped that first attempt in the top's detailed routing and started again from an
empty folder.

Sign-off
--------

.. code-block:: none

   SIGNOFF PASS tkp_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   FAIL  electrical   (tkp_top)
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_matcher.u_likelihood_table.u_macro/A_DIN[13] 0.6016 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_matcher.likelihood_read_data[0]$_DFF_PN0_/Q 338.8 fF (at most 300)
         fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_matcher.likelihood_read_data[0]$_DFF_PN0_/Q 303.9 fF (at most 300)
   PASS  slack        39 of 39 items passed, 84 s
   PASS  ir           2 of 2 items passed, 1031 s
   PASS  lvs          12 of 12 items passed, 1201 s
   PASS  drc          3 of 3 items passed, 2488 s
   SIGNOFF FAIL tkp_top (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, faults, record

In a fresh clone the lock check has nothing to compare against, since the locked files are
compared with their source only where that source is next to the checkout. It reports N/A. The
copies in signoff/ are the locked limits, and ``signoff run --only lock`` passes in the working
checkout.

The project's checks
--------------------

.. code-block:: none

   check-scan: PASS
   check-reset: PASS
   CHECK layout_tkp_top_decap_share_pct 5.42 >=5 PASS
   CHECK layout_tkp_top_spare_distance_um 96.73 <=200 PASS
   check-layout: PASS
   CHECK flat_func_slow_setup_wns 0.039 >=0 PASS
   CHECK flat_func_fast_hold_wns 0.016 >=0 PASS
   check-flat: PASS
   over the limit: Ant.b_Metal4 at polygon: (3840.67,827.52;3840.67,828.08;3840.8,828.08;3840.8,827.52), ratio 248
   8 markers on 2 gates; 8 markers on 2 gates over the limit
   CHECK antenna_tkp_top_worst_metal_ratio 248.212 <=220 FAIL
   check-antenna: FAIL (2: antenna_tkp_top_markers_failing, antenna_tkp_top_worst_metal_ratio)

Causes
------

The likelihood table faces its pins north, towards the center strip's middle. The global-route
stage puts a diode beside every SRAM input that logic drives, but always under the macro's south
edge, which is right for the slice's event buffers and wrong for this table. Each of its inputs
then runs 150 um past the macro to its diode and back. A_DIN[13], driven by a sg13g2_buf_1,
reached 0.6016 ns of slew. The address nets run about 660 um, and the strict deck reads the
gates behind A_ADDR[2] (x 3,840.7 um, inside the table) at a ratio of 248, since the diode joins
the wire only through a higher metal. R17 had 218 at the same gates. The stage now puts each
diode on the edge of the macro that holds the pin. This change is committed but has not been
rebuilt yet.

The patch round moves every SRAM read register within 30 um of its output pin (R11). It then
extracts, and the moved registers' nets have no wire and no estimate when repair_design runs.
likelihood_read_data[0] sits at the table's north pins, while its three loads lie south of the
table, 780 um apart. The reroute gave it 1,314 um of wire and 338.8 fF on a sg13g2_sdfrbpq_1.
This miss is still open.

Build times
-----------

The host was not the one that ran R13 to R17, and it is faster. The slice is the yardstick,
because its flow did not change apart from its views: 28 minutes from synthesis to views here,
against 81 in R13 and 67 on the host of the earlier runs with the same flow. So about a factor of
2.4 comes from the host. The top gained a factor of 7.4, and its detailed routing and ECO round
gained more than 8.

==============================  =================  ==================
Stage                           R15 (minutes)      R18 (minutes)
==============================  =================  ==================
slice, synthesis to views       81 (R13)           28.2
top, synthesis to clock tree    about 10 (R13)     6.0
top, global routing and repair  45                 3.5
top, detailed routing           214                24.0
top, ECO round                  76                 9.0
top, patch round and reroute    41                 7.0
top, fill, final files, GDS     about 8            3.2
top sign-off                    86 (R17)           41.5
whole make signoff              not run in one go  122
==============================  =================  ==================

What each fix did:

* TopMetal1 tracks at a pitch of 3.28 um. The kit gives a pitch of 2.28 um, which is less than
  the wire width plus spacing (1.64 um each), so wires on neighbouring tracks broke the spacing
  rule. In R15 the second antenna round spent three guides-tile passes of 33 to 44 minutes, each
  on one thread, on such markers. A reroute of the R17 patch database showed them in the center
  strip (at x 3,940 to 3,965 um, y 766 to 895 um, on likelihood_b_read_data[10],
  lookup_position[18] and [21] and a clock net, 0.64 um apart). In R18 no pass ran on one thread.
  The main route took 16.5 minutes, and every pass used all twelve threads.
* Antenna values in the slice's abstract. Each input pin now carries ANTENNAGATEAREA and each pin
  with a driver or diode ANTENNADIFFAREA (59 and 82 pins, the largest gate area 2.9016 um² on
  clk). The blanket diodes at the slice pins are gone. The top's global-route repair and the
  sign-off antenna check now see the gates behind the slice's inputs.
* The first antenna round after detailed routing takes a 30% margin instead of 10%. It found 22
  nets and put in 27 diodes, and a second round found 1 net and put in 1 diode, 3.5 minutes in
  all. The router's check still found 2 nets at the end of the stage (u_matcher.lookup_position[22]
  and one more), and the ECO round's own antenna loop ended with none. So one round does not yet
  settle every antenna, but the extra rounds now take minutes.
* The ECO round repairs on extracted wires and routes again only the nets that it changed: 1,751
  nets, 1,505 of which had wires. Its route took 8 minutes instead of a full reroute of 76.
* The TopMetal2 rows that cross the slices' edges are laid whole in the grid stage, and the stage
  after routing that laid them again is gone. The taps are those of the sign-off configuration
  (185 on each net).
* Every stage runs at twelve threads, set once in the flow's settings.

Margins against R17
-------------------

=====================================  ===================  ===================
Figure                                 R17                  R18
=====================================  ===================  ===================
top setup, func, slow                  +0.057 ns            +0.039 ns
top hold, fast                         +0.073 ns            +0.068 ns
slice setup, slow                      +0.221 ns            +0.221 ns
slice hold, fast                       +0.013 ns            +0.013 ns
flat setup, func, slow                 +0.057 ns            +0.039 ns
flat hold, fast                        +0.014 ns            +0.016 ns
top cell area (sign-off)               637,321 um²          634,429 um²
top wire length (sign-off)             3,019,230 um         3,024,270 um
top power (sign-off)                   250.70 mW            250.68 mW
=====================================  ===================  ===================

The top's setup margin is 18 ps below R17's. The worst path is the group finder's path from
check_onehot[29] to in_window[223], the family that has limited the top since R11. It has
sixteen cells after the launching flop, nine of them fanout buffers. The extracted setup was -0.074 ns after detailed routing and -0.916 ns
after the ECO round's reroute, and the patch round brought it back to +0.039 ns. R17 ran its
rounds on a full reroute, so it reached a different end point. We did not try to recover the
18 ps, since every check passes with this margin.

What was not done
-----------------

The run was not made in release mode, because a release compares with the record that this run
wrote. The diode fix was tried only as far as the top's global-route stage, on a copy of this
build: A_DIN[13]'s diode then stands 12 um from its pin instead of 150 um, the repair ended at
-0.055 ns of setup (R18: -0.097 ns) and +0.056 ns of fast hold, with no antenna violation left
at global route. Detailed routing, the ECO rounds and the checks were not run on it. The read register's load, the second antenna round and the 18 ps of setup are still open.
The next clean run rebuilds both levels with the fix.
