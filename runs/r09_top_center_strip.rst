R9: the top's global routing, a wider center strip, and the slice at its utilization target
===========================================================================================

R8 left the top with a global route that had no overflow but read -35 ns of setup before
repair. This run found the cause in the center strip's density, widened the strip, changed the
top's placement settings, took the slices' reset registers off the register tree, and grew the
slice to its utilization target. The trials ran on the routed slice of R6 (1,600 x 1,338 um);
the slice and the top were then built again from the flow of commit b56ee08.

Cause
-----

The R8 placement (850 um strip, target density 0.65) was routed globally again and saved before
repair. Global routing needed 48 of its 50 extra rounds and 12 minutes to clear its overflow,
and ended with 4.8 m of wire. More than 70 nets then carried over 1 pF, against 0.3 pF allowed,
while their placement estimate was a tenth of that:

=================================================  ======  ===============  ==========  ============
Driver pin                                         Pins    Pin box (um)     Placement   Global route
=================================================  ======  ===============  ==========  ============
fanout23307/X                                      6       135 x 250        0.089 pF    1.36 pF
u_matcher.u_group_finder.in_window[109]/Q          5       106 x 246        0.079 pF    1.36 pF
fanout21366/X                                      9       395 x 87         0.118 pF    1.33 pF
u_matcher.present[10]/Q                            5       14 x 344         0.083 pF    1.23 pF
u_matcher.geometry_read_data[28]/Q                 5       116 x 631        0.156 pF    1.01 pF
=================================================  ======  ===============  ==========  ============

A 1.3 pF net is about 7 mm of wire, so these nets were detoured many times over to clear the
overflow. The strip held 594,000 um² of cells in about 1.0 mm² of free area (0.59), and in
50 um bins the cells covered 0.6 to 0.9 of the area from the south edge to the geometry table.
The slices leave the top no layer above them, so the strip has nowhere to spread its wiring.

Fixes
-----

* The center strip is 1,050 um wide (flow/tkp_top.mk). The top's cells then take about 0.45 of
  its free area. The die grows to 7,630 um by 1,488 um with the regrown slice below.
* Placement. The placer's virtual timing-driven rounds count their buffers in its density: with
  543,500 um² of cells it reported 690,000 um² of movable area, 0.55 of the free strip. At a
  target of 0.55 it never converged (the wirelength went to 37 m), and wirelength-only placement
  at 0.50 went back to a snapshot at an overflow of 0.25. At 0.62 with a smaller step
  (max_phi_coef 1.03) it stopped at an overflow of 0.18, and legalization moved cells by 3.3 um on
  average and 130 um at most. The routability rounds are left out: over the slices every layer is
  blocked, and they counted half of the die's routing tiles as overflowed, going back to a
  snapshot seventeen times without reaching their target.
* Clock tree. The four slice reset registers in the bus strip, up to 3.6 mm from the strip,
  are taken off the clock before the tree is built and hung on the branch that feeds their own
  slice afterwards (flow/scripts/cts_tkp_top.tcl). On the R8 placement this took setup after
  the tree from -0.78 ns (total -6.77 ns) to -0.35 ns (total -0.60 ns). The register tree is
  still delayed by about 4.3 ns, because the tree builder balances it against the slices'
  insertion delay from their timing views.
* Long wires. scan_en reached the outer slices through one sg13g2_buf_2 with 3.6 ns of slew
  (limit 2.51 ns), since the SDC holds it constant. At placement every wire over 1 mm now gets
  repeaters with scan_en and test_mode free (flow/scripts/place_tkp_top.tcl).
* Timing repair cloned the collector's clock gate after the tree. The top's clock gates are now
  dont_touch once the tree is built.

Trials on the old slice (die 7,501 um by 1,458 um), slow corner:

=======================================  ==========  ===========  ==============  ================
Trial                                    Placed      After tree   Global route,   Global route,
                                                                  before repair   end of stage
=======================================  ==========  ===========  ==============  ================
R8: 850 um, 0.65, timing-driven          -0.02       -0.78        -35.1 (4.8 m)   stopped
850 um, R8 placement, reset registers    --          -0.35        --              --
on their slices' branches
1,050 um, 0.50, wirelength only          -0.43       -0.96        -1.54 (4.2 m)   -0.55
1,050 um, 0.62, timing-driven, 1.03      -0.06       -0.03        -0.93 (0 ovf)   -0.04, hold +0.10
=======================================  ==========  ===========  ==============  ================

Global routing of both 1,050 um trials took 36 s with no overflow left, against 12 minutes for
the 850 um strip. The last row's settings are the top's from commit b56ee08 on.

The slice
---------

Routed on 1,600 x 1,338 um the slice read 54.8% by the specification's definition (R6). It is
now 3,401 sites by 362 rows, 1,632.48 x 1,368.36 um, and was built again with the same RTL:

.. code-block:: none

   detailed routing: 0 violations                                    (6_2_drt, 56 minutes)
   setup: worst 0.226 ns, total negative 0.000 ns                    (func, slow)
   hold: worst 0.007 ns, total negative 0.000 ns                     (func, fast)
   CHECK layout_tkp_slice_utilization_pct 51.91 50..54 PASS
   CHECK layout_tkp_slice_decap_share_pct 5.47 >=5 PASS
   CHECK layout_tkp_slice_spare_share_pct 1.64 >=1.5 PASS
   CHECK layout_tkp_slice_spare_distance_um 106.76 <=200 PASS

The slice_utilization row has left signoff/pending.
