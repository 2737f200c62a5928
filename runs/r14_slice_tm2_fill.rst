R14: the slice with TopMetal2 fill in place of TopMetal2 straps
=================================================================

The slice of R13 met the kit's TopMetal2 density with supply straps on TopMetal2, which its
locked limits do not allow (run R13). This run builds the slice again with the grid of R12 and
TopMetal2 fill, from the flow of commit 8943557 (RTL of commit 6c91c91), in a second build folder
that took over R13's slice stages up to scan insertion by their digests. The slice's flow files
are the same at commit 2dc41e5.

TopMetal2 fill
--------------

The top's TopMetal2 straps cross the slice 6 um wide at a 40 um pitch, VSS centred at 10 um and
VDD at 30 um above each multiple of 40 um of the slice's height. fill.tcl lays the slice's
TopMetal2 fill in 8 um bands midway between them (16 to 24 and 36 to 44 um in each 40 um), in
shapes 10 um wide and 3 um apart, 3 um from each strap and 3 um inside the slice's edges, for the
kit's filler rules (TM2Fil.a1 at most 10 um, TM2Fil.b and TM2Fil.c 3 um). write_abstract_lef
leaves fill out, so final_views.tcl adds each row of fill to the abstract as an obstruction.

.. code-block:: none

   metal fill: 8500 TopMetal2 shapes in bands between the top's straps
     TopMetal2      8500 shapes   30.4% of the die                     (7_1_fill)
   abstract: 68 rows of fill added as obstructions                      (8_views_slow)

At the top, pdngen cuts the core grid's TopMetal2 straps at any block with TopMetal2 in its
abstract, so the top's grid script lays the rows over the slices itself, with the core grid's
own TopVia2 array at each crossing of a slice's TopMetal1 pin strap, and checks each strap's
distance to the slices' fill rows. On a trial top floorplan with these rows it gave 5,440 VDD and
5,504 VSS vias, both nets connected, and every strap 3 um or more from the 272 rows of fill. The
top has not yet been built on this slice.

Slice
-----

.. code-block:: none

   decap: 52003 um2, 5.50% of 945547 um2 of cells                      (6_1_grt)
   antenna cells at the SRAMs: 102
   slack 6_1_grt slow setup: worst -0.043 ns, total negative -0.072 ns
   [INFO GRT-0015] Inserted 26 diodes.
   [INFO DRT-0199]   Number of violations = 0.                           (6_2_drt)
   == tkp_slice, func mode, slow corner
   setup: worst 0.221 ns, total negative 0.000 ns
   hold: worst 0.083 ns, total negative 0.000 ns
   == tkp_slice, func mode, fast corner
   hold: worst 0.013 ns, total negative 0.000 ns

   CHECK layout_tkp_slice_utilization_pct 51.94 50..54 PASS
   CHECK layout_tkp_slice_decap_share_pct 5.47 >=5 PASS
   CHECK layout_tkp_slice_spare_share_pct 1.64 >=1.5 PASS
   CHECK layout_tkp_slice_spare_distance_um 155.45 <=200 PASS

Global routing and everything before it read the same as in R13: the grid's TopMetal2 straps
made no difference below TopMetal1.

The strict antenna deck on the slice's GDS (check-antenna with the slice's GDS and top cell):

.. code-block:: none

   0 markers on 0 gates; 0 markers on 0 gates over the limit
   check-antenna: PASS

Sign-off
--------

``signoff run signoff/tkp_slice.toml -j 4 --record`` ran on this build in the second build
folder's checkout (commit 8943557), with the locked limits beside it, in 77 minutes:

.. code-block:: none

   FAIL  drc          3 of 4 items passed
         fail pending/rule/TM2.c: nothing fails under the pending row tkp_slice:drc:rule/TM2.c:
              remove the row
   PASS  lock, design, size, structure, antenna, coverage, crossings, placement, equiv, bench,
         grid, routing (6 of 6), lvs (10 of 10), power, ir, macros, parasitics, electrical,
         corners, slack (42 of 42), gatesim, rtl, clocks, constrained, exceptions, sdc, mutants,
         goals
   N/A   frozen, rebuilt, levels, faults, record (14 figures written to runs/signoff.csv)
   SIGNOFF FAIL tkp_slice (not signed off): 28 passed; failed: drc

Every rule of the kit's decks passes on the slice's own GDS, TM2.c included; the one failed item
is the pending row for TM2.c, which no longer has anything to excuse. The row is removed. The run
was not repeated without it in this session (the decks take over an hour), so the slice has no
SIGNOFF PASS yet. The figures that the run recorded are committed in runs/signoff.csv: setup
+0.221 ns, hold +0.013 ns, 950,766 um² of cells, 52.21 mW.
