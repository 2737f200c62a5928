R10: the top routed, filled and signed off in full, and its ECO round
======================================================================

The top was built from synthesis to filled GDS on the regrown slice of R9 with the settings of
commit b56ee08 (1,050 um center strip, target density 0.62, slice reset registers on their
slices' branches). The RTL is that of commit f79f20b. Figures are the flow's own reports unless a
line names the sign-off command.

Flow
----

.. code-block:: none

   wns max -0.03                                                   (4_place, ideal clocks)
   slack 5_1_cts slow setup: worst -0.100 ns, total negative -0.183 ns
   slack 5_1_cts fast hold: worst 0.030 ns, total negative 0.000 ns
   Total          1938632        406217           20.95%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:00:33
   slack 6_1_grt_before_repair slow setup: worst -0.539 ns, total negative -25.990 ns
   slack 6_1_grt slow setup: worst -0.005 ns, total negative -0.005 ns
   slack 6_1_grt fast hold: worst 0.016 ns, total negative 0.000 ns
   detailed routing: 0 violations                                  (6_2_drt, 90 minutes)
   [INFO ANT-0002] Found 0 net violations.

Detailed routing took 90 minutes at eight threads, with two rounds of antenna repair (26 and 2
diodes). The routed top has 40,619 standard cells and 2,835 decap cells, 2.99 m of wire and
325,314 vias.

Metal fill first put 27,000 shapes on Metal1 to TopMetal1 inside the slices' outlines, in the
4.8 um margins that their abstract leaves unobstructed and where the slice has fill of its own.
The fill stage now keeps every layer that a hardened block's abstract obstructs 1 um clear of its
outline (48,905 shapes removed); TopMetal2 over the slices is the top's and stays.

After extraction the slow corner read -0.88 ns of setup where global routing had estimated
-0.005 ns. The worst paths run through chains of size-1 fanout buffers in the group finder
(slews of 0.5 to 0.77 ns), which the estimate had passed:

.. code-block:: none

   setup: worst -0.881 ns, total negative -51.812 ns               (func, slow)
   hold: worst -0.193 ns, total negative -2.351 ns                 (func, slow)
     8    0.089    0.564    0.639    6.786 ^ fanout21428/X (sg13g2_buf_1)
     5    0.091    0.577    0.676   10.071 ^ fanout20862/X (sg13g2_buf_1)

Sign-off of the routed top
--------------------------

The sign-off command ran in full on this database (a copy of the build, commit 7e70ea3's flow,
`signoff run signoff/tkp_top.toml -j 4`). Every check that had finished when this record was
written:

.. code-block:: none

   PASS  design, size, structure, placement, antenna, equiv, crossings (8 of 8), parasitics,
         corners, grid, bench, constrained, exceptions, sdc, coverage, routing, power (4 of 4),
         macros (15 of 15), gatesim (16 of 16), rtl
   FAIL  electrical   13 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
              u_matcher.u_likelihood_table.u_macro/B_DOUT[10] 85.3 fF (at most 64),
              u_matcher.present[13]$_DFF_PN0_/Q 311.1 fF (at most 300)
   FAIL  slack        29 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.88133 ns, 195 of 8431 endpoints miss, by 51.81 ns in all
         fail hold/func/slow_1p08V_125C: -0.19329 ns, to u_matcher.u_group_finder.ranked[81]/SCD
         fail output_hold/shift/slow_1p08V_125C: -0.16046 ns, u_slice3/scan_out[1] to scan_out[13]
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 203.14 ps (at most 150),
              u_reset_distribution.g_distribution[0].stage$_DFF_PN0_/CLK; 2 of 4250 pins over

The gate-level runs include ``resets`` on the routed netlist, so DR2's release in every phase and
DR7's reset of each domain in mid-record pass there. At each slice's rst_n pin the distribution
register's path has 6.10 ns of setup slack (slow) and 0.118 ns of hold slack (fast) at worst, and
the sample port paths 1.89 ns and 0.306 ns (DR2 and DR11). The floorplan check on the routed top
finds every sample buffer within 13.1 um of its port.

The clock-slew miss comes from hanging the slice reset registers on their slices' branches: the
branch to slice 0 is a long net, and a buffer of their own at each register is the fix. The
output hold miss in shift mode is on scan_out ports behind the slices, which the flow's repairs
do not see since they run in the functional mode.

The project's own checks on the same database:

.. code-block:: none

   check-scan: PASS                         (20 chains, the top's final netlist with the slices')
   CHECK layout_tkp_top_decap_share_pct 5.43 >=5 PASS
   CHECK layout_tkp_top_spare_share_pct 2.21 >=1.5 PASS
   CHECK layout_tkp_top_spare_distance_um 329.52 <=200 FAIL
   CHECK antenna_tkp_top_markers_failing 8 0 FAIL
   CHECK antenna_tkp_top_worst_metal_ratio 235.5 <=220 FAIL
   CHECK flat_func_slow_setup_wns -0.881 >=0 FAIL
   CHECK flat_shift_slow_hold_wns -0.417 >=0 FAIL

The farthest cell from a spare is a hold buffer that global routing's repair put in the bus strip
under slice 0, where no logic stood when the spares were placed. The strict antenna deck finds two
gates at (349.0, 1192.6) and (349.0, 1194.6) um, inside slice 0 just below event buffer 0's pins,
at a ratio of 236 from Metal4 up; the same place in the other three slices is clean, and the
cause is not found yet. Flat timing agrees with the top's own figure for setup; its worst shift
hold (-0.417 ns, scan_in[16] into the decoder) comes from the port budgets, which follow the mean
arrival of every register, the slices' included, once the slices are netlists.

ECO round
---------

The ECO stage (flow/scripts/eco.tcl) repairs on the extracted wiring and routes the level again;
the top now takes it before fill (Makefile). Its repair brought its own estimate to +0.021 ns of
setup and +0.045 ns of hold, and the new routing had no violation and no antenna violation. After
extraction of the new wiring, hold in the functional mode is met and setup is worse at the worst
endpoint but better in total:

.. code-block:: none

   setup: worst -1.080 ns, total negative -27.093 ns               (func, slow)
   hold: worst 0.106 ns, total negative 0.000 ns                   (func, slow)
   hold: worst 0.013 ns, total negative 0.000 ns                   (func, fast)
   hold: worst -0.214 ns, total negative -0.457 ns                 (shift, slow)
     9    0.289    1.477    1.290    9.639 v fanout26749/X (sg13g2_buf_1)

A size-1 fanout buffer that the round itself inserted drives 0.29 pF in the new wiring. Because
the round lays every wire again, its repair works on wiring that it then replaces, so it does not
converge on the group finder's check_index to in_window paths (13 to 20 cell levels). Those paths
missed by 0.55 to 1.1 ns in every routed trial, and they are the top's remaining setup miss.

=====================  ===================  ===================
Slow corner            Routed (R10)         After the ECO round
=====================  ===================  ===================
setup WNS / TNS (ns)   -0.881 / -51.81      -1.080 / -27.09
hold WNS, func (ns)    -0.193               +0.106
hold WNS, shift (ns)   -0.193               -0.214
router violations      0                    0
antenna (router)       0                    0
=====================  ===================  ===================

The ECO database then had the timing, electrical, clock, routing, antenna, placement, corner and
parasitics checks, and a run with --record over design, bench, size, placement, routing, slack,
clocks, power, IR, exceptions, constraints and SDC, which wrote the top's figures to
runs/signoff.csv:

.. code-block:: none

   FAIL  electrical   15 of 19 items passed   (worst 322.4 fF against 300 fF; 65.7 fF against 64 fF)
   FAIL  slack        32 of 39 items passed   (setup -1.080 ns; shift output hold -0.214 ns)
   FAIL  clocks       14 of 16 items passed   (200.4 ps against 150 ps at two reset registers)
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   Total power      : 2.50e-01 W
   Percentage drop  : 0.07 %                  (VDD)
   Percentage drop  : 0.10 %                  (VSS)

The drop is taken with the supply at five taps on each of the 37 TopMetal2 straps of a net.

Not done: the sign-off command's DRC, LVS and mutants on the top were still running when this
record was written (the main DRC deck was still deriving its layers after an hour on the whole
chip), so the top has no complete sign-off verdict yet.
