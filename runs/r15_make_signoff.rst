R15: make signoff on the R14 slice, and the top's routing stage
================================================================

``make signoff`` of commit 5a08928 ran on the build folder of R14. Every slice stage and the top's
stages up to global routing were found unchanged by their digests (flow of commit 5a08928, RTL of
commits 6c91c91 and 13e2bcf), so the slice's sign-off ran beside the top's detailed routing.

Slice sign-off
--------------

``signoff run signoff/tkp_slice.toml -j 3 --record`` on the R14 database and GDS took 101
minutes and passed:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 5914 s
   PASS  lvs          10 of 10 items passed, 1466 s
   PASS  slack        42 of 42 items passed, 1639 s
   PASS  mutants      2 of 2 items passed, 6040 s
   figures: ... power_mw=52.21 period_ns=8.333 setup_slack_ns=0.22101 hold_slack_ns=0.013202
   SIGNOFF PASS tkp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its notes say what the command left out or estimated: equivalence compares with scan_en and
test_mode at 0, and 11 of 20,311 compare points (u_hit_finder.found_charge3[10] and ten more)
rest on 20,000 random cycles rather than a proof; the event buffers are black boxes to lvs; the
extraction deck is nominal only. The figures in runs/signoff.csv are those of R14, which this run
wrote again unchanged.

Three mutants of the slice's draw survived this run. A steeper case now kills survivor 22 (a bit
of the solver's residual product that only matters for slopes below -32768, which no case had):
slice/tracks gained four events of steep joins either side of the quality limit (commit 5592286).
``signoff run --only lock,design,bench,mutants`` on that commit caught 28 of 30 in the main draw
and 20 of 20 in control logic. Survivors 11 and 12 cannot be shown at the slice's ports by any
legal stimulus:

* 11 clocks port A of event buffer 1 on the falling edge, so each word is written half a cycle
  early from the same registered address and data. Only a port-B read of the same word at that
  edge could see it, and every word is read more than 200 cycles after it is written.
* 12 loads the pedestal of pad 8 half a cycle early. Only a sample of pad 8 in the cycle of the
  register write's data byte would see it, and writes during an open event are undefined in the
  interface document. A read-back comes two cycles or more after the data byte.

The slice's bench changed after the sign-off run, so the run above used the earlier slice/tracks.

Top: detailed routing
---------------------

The top is built on the R14 slice's views at twelve threads. Its grid script lays the TopMetal2
straps over the slices with the core grid's TopVia2 array at each crossing of a slice's TopMetal1
pin strap of the same net:

.. code-block:: none

   TopMetal2 VDD: 34 straps across the slices, 5440 vias to their TopMetal1 pins      (3_pdn)
   TopMetal2 VSS: 34 straps across the slices, 5504 vias to their TopMetal1 pins
   TopMetal2: every strap 3 um or more from the 272 rows of slice fill
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   slack 4_place slow setup: worst 0.302 ns, total negative 0.000 ns
   slack 5_1_cts slow setup: worst -0.568 ns, total negative -11.270 ns
   slack 5_1_cts fast hold: worst -0.038 ns, total negative -0.038 ns
   Total          1938905        409842           21.14%             0 /  0 /  0   (6_1_grt)
   [INFO GRT-0015] Inserted 40 diodes.
   slack 6_1_grt slow setup: worst -0.091 ns, total negative -0.144 ns
   slack 6_1_grt fast hold: worst 0.068 ns, total negative 0.000 ns

Detailed routing took 214 minutes, against 63 in R13. The first pass ended clean after 66
minutes and the first antenna round (26 diodes) after 12 more. The second round's reroute then
ran three guides-tile iterations of 33, 43 and 44 minutes, each on one thread, which left 42, 37
and 37 markers on Metal4 and TopMetal1; the stubborn-tile iteration after them cleared 30 of them
in 39 seconds on twelve threads, and the stage ended with 0 markers and 0 antenna violations:

.. code-block:: none

   [INFO DRT-0195] Start 5th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 37.
   [INFO DRT-0267] cpu time = 00:43:29, elapsed time = 00:43:44, ...
   [INFO DRT-0195] Start 6th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0267] cpu time = 00:03:59, elapsed time = 00:00:39, ...
   [INFO ANT-0002] Found 0 net violations.
   detailed routing: 0 violations

The router's marker report for that round was not written (it writes one every ten
iterations), so the markers' places were not read. A run of the stage with one antenna round,
started beside it as a fallback, was stopped once this one had ended.

The ECO round then stopped in repair_design at RSZ-3006, as the patch round of R13 had: at its
15% load margin it would have buffered the SCE pin of u_readout_fifo.u_storage_gate, which is
dont_touch once the tree is built. The ECO round now holds the nets into dont_touch cells while
repair_design runs, as the patch round does (commit add4f33, 718 nets held), and was run again:

.. code-block:: none

   slack routed slow setup: worst -0.079 ns, total negative -0.189 ns      (6_3_eco, extracted)
   slack routed slow hold: worst -0.283 ns, total negative -3.207 ns
   slack routed fast hold: worst -0.143 ns, total negative -3.097 ns
   eco: 718 nets into dont_touch cells held during repair_design
   slack scan_ports_after_repair slow setup: worst 0.035 ns, total negative 0.000 ns
   slack scan_ports_after_repair fast hold: worst 0.080 ns, total negative 0.000 ns
   eco: 26 spare clusters added for reach
   eco: wires of 39086 nets cleared
   detailed routing: 0 violations                                   (after two antenna rounds)
   slack 6_3_eco slow setup: worst 0.969 ns, total negative 0.000 ns        (route estimate)
   eco: 39 read registers moved to their pins                               (6_4_patch)
   slack routed slow setup: worst -0.791 ns, total negative -5.112 ns       (extracted)
   slack routed slow hold: worst 0.185 ns, total negative 0.000 ns
   slack routed fast hold: worst 0.078 ns, total negative 0.000 ns
   eco: 718 nets into dont_touch cells held during repair_design
   slack repaired slow setup: worst 0.117 ns, total negative 0.000 ns
   slack repaired fast hold: worst 0.078 ns, total negative 0.000 ns
   eco: 1548 nets to route again, 1379 of them had wires

The ECO round took 76 minutes. After its full reroute the extracted setup read -0.791 ns, worse
than R13's -0.247 ns at the same point; the patch round's repair brought its own estimate to
+0.117 ns, and its reroute of the 1,548 nets that it changed then ran.

.. code-block:: none

   detailed routing: 0 violations                                   (6_5_reroute, 39 minutes)
   [INFO ANT-0002] Found 0 net violations.                          (after one antenna round)
   slack rerouted slow setup: worst 0.052 ns, total negative 0.000 ns
   slack rerouted slow hold: worst 0.199 ns, total negative 0.000 ns
   slack rerouted fast hold: worst 0.074 ns, total negative 0.000 ns

The patch round's reroute met setup and hold on its own extraction, with no router violation
and no antenna violation by the router's count.

Fill and final files followed (fill: 570,553 metal shapes; 48,154 removed from the slices'
outlines). The final timing on the filled database, one corner a session:

.. code-block:: none

   func  slow   setup: worst 0.052 ns    hold: worst 0.199 ns
   func  fast   setup: worst 2.989 ns    hold: worst 0.074 ns
   shift slow   setup: worst 0.313 ns    hold: worst 0.199 ns
   shift fast   setup: worst 5.037 ns    hold: worst 0.074 ns

The top's stage times: detailed routing 214 minutes, ECO round 76, patch round 2, its reroute
39, and about 8 for fill, final files and timing.

Top sign-off and the project's checks
-------------------------------------

``signoff run signoff/tkp_top.toml -j 12 --record`` ran on this build for 32 minutes and was then
stopped, since its drc and lvs take about four hours at the top and the database was to change
(below). Every group but drc and lvs had ended:

.. code-block:: none

   PASS  lock, design, size, placement, bench, structure, grid, parasitics, crossings, rtl,
         slack (39 of 39), corners, equiv, macros, coverage, clocks, constrained, exceptions,
         sdc, gatesim, power, routing, mutants
   FAIL  antenna      1 of 2 items passed
         fail pending/nets: nothing fails under the pending row tkp_top:antenna:nets: remove the row
         note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of tkp_slice
   FAIL  electrical   19 of 21 items passed
         fail pending/capacitance/func/slow_1p08V_125C: nothing fails under the pending row ...
         fail pending/capacitance/shift/slow_1p08V_125C: nothing fails under the pending row ...
   ERROR ir           1 of 2 items passed
         error drop/VSS: power.sources: ['TopMetal2', 762.99, 1457.56] lies on no wire of VSS
   VDD: Worstcase IR drop: 7.96e-04 V, Percentage drop: 0.07 %           (ir/VDD.log)

The three pending rows from R12 had nothing left under them and are removed. The top's mutants
check passed with the survivors that the README lists (2, 22, 24, 25 and 103).

The VSS drop check could not run: one of its supply taps lies on no wire. The grid stage lays
again only the TopMetal2 rows that lie within the slices' height, and the VSS row at 1457.56 um
overlaps the slices' north edge (1455.92 um) by 1.36 um, so pdngen stopped it at every slice and
it stood only in the two channels and the center strip. A new stage on the routed database
(6_6_straps, before fill) lays such rows again the length of the die and checks their distance to
the slices' fill and the grid's connectivity:

.. code-block:: none

   TopMetal2 VSS: row at 1457.56 um laid again from 5.28 to 7624.8 um
   TopMetal2: 1 rows across the slices' edges laid again
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The fix belongs in the grid stage too, where it would route the whole top again; the stage after
routing stands until the top is next built from its floorplan for another reason.

The project's checks on the same build (before the new stage):

.. code-block:: none

   check-scan: PASS                       (routed top with its slices, 20 chains)
   CHECK flat_func_slow_setup_wns 0.052 >=0 PASS
   CHECK flat_func_slow_hold_wns 0.096 >=0 PASS
   CHECK flat_shift_slow_hold_wns 0.020 >=0 PASS
   CHECK flat_func_typ_hold_wns 0.045 >=0 PASS
   CHECK flat_shift_typ_hold_wns -0.001 >=0 FAIL
   CHECK flat_func_fast_hold_wns -0.006 >=0 FAIL
   CHECK flat_shift_fast_hold_wns -0.016 >=0 FAIL

The flat hold misses are slice 2's sample register u_input_lane.smp_pad_q[3] from its port
(func, fast) and the scan input of the readout FIFO's storage[288] from scan_in[18] (shift). Both
are input ports, whose delay counts from the mean clock arrival of the flat netlist:

.. code-block:: none

   1.509    1.509   clock network delay (propagated)
   0.000    1.509 v input external delay
   0.043    1.555 v input19189/X (sg13g2_buf_2)
   0.106    1.661 v u_slice2/input11994/X (sg13g2_buf_2)
   0.039    1.700 v u_slice2/u_input_lane.smp_pad_q[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
   1.777    1.777   clock network delay (propagated)                  (capture)
  -0.006   slack (VIOLATED)

The top's own sign-off slack, with the slices' Liberty views, passes on the same build. The
misses stand in signoff/pending under flat_timing.

After the new stage, fill and the final files were written again; the final timing is the same to
the picosecond, and the TopMetal2 fill count is unchanged, since fill over the slices is removed
at the top. ``signoff run signoff/tkp_top.toml --only power,ir,grid`` (its own --out) on the new
final database:

.. code-block:: none

   PASS  grid         7 of 7 items passed, 89 s
   PASS  power        4 of 4 items passed, 197 s
   PASS  ir           2 of 2 items passed, 426 s
   drop/VSS: 0.088167 % (at most 1), 1.06 mV at clkbuf_1_0_2_clk (3306.48, 416.189)
   drop/VDD: 0.066333 % (at most 1), 0.796 mV at delaybuf_9_clk (5004.24, 72.327)
   figures: power_mw=250.71

The full sign-off run at the top, with drc and lvs, has not been run on this database.

check-antenna read the top's GDS from before the new stage (the stage adds only a TopMetal2
supply row) with the strict deck, in 47 minutes:

.. code-block:: none

   Ant.b_Metal3: 2 markers  (and 2 each on Metal4, Metal5, TopMetal1, TopMetal2)
   10 markers on 2 gates; 0 markers on 0 gates over the limit
   CHECK antenna_tkp_top_worst_metal_ratio 218.916 <=220 PASS
   check-antenna: PASS

Where R10 found two gates at 235.5 inside every slice, no gate is now over 220, so the pending
row top_antenna_strict is removed.
