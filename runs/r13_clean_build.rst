R13: both levels built anew, with a slice that carried TopMetal2 straps (not kept)
==================================================================================

The machine was replaced between sessions and the build folder was empty. Both levels were built
from the flow of commit d7970d8 (RTL unchanged since the freeze: slice 6c91c91, top 13e2bcf), the
slice by ``make final-tkp_slice views-final-tkp_slice`` and everything after it by ``make signoff``
of commit dd49186, which found the slice's stages unchanged by their digests. Every figure below
is the flow's own report or the sign-off command's, as each line says.

The slice's TopMetal2 straps break the requirements, which keep the slice's grid on TopMetal1,
and its locked limits (top supply layer TopMetal1): the slice's sign-off run failed
routing:top_supply_layer on them and was stopped. The straps are not kept. Run R14 builds the
slice with TopMetal2 fill in their place. The top of this run stands on the slice with straps
and is kept only as a trial of the top's flow at twelve threads from a clean start.

Changes against R12
-------------------

* (Not kept.) The slice's grid carries TopMetal2 straps as supply pins, 6 um wide at a 40 um pitch across its
  whole width, VSS centred at 10 um and VDD at 30 um above each multiple of 40 um of its height,
  joined to its TopMetal1 straps. They lie where the top's straps run over it, so the slice's own
  GDS meets TM2.c (29% against 25%) and the top's straps land on them, strap on strap. The
  slice's power grid script checks each strap's centre and width.
* (Not kept.) pdngen stopped the top's TopMetal2 straps at every slice once the slices had TopMetal2 pins,
  and dropped the pieces in the channels (a trial on the slice's grid before placement: the
  straps were left only in the center strip, and the grid check found the slices and the edge
  rows unconnected). The top's power grid script lays each strap row that crosses the slices
  again the length of the die and stops unless every TopMetal2 pin shape of every slice lies
  under a strap of its own net (792 shapes). The top adds no vias over the slices.
* A diode beside every SRAM input that a cell drives (102 in the slice, 92 at the top), for the
  event buffer address pin that the strict antenna deck read at 235.5 against 220 (R10).
* The slice's views stamp holds the digest of its LEF and Liberty files, so that the top's stages
  rerun when the views change and only then.
* The top's patch round repairs with 25% capacitance and 20% slew margin (15% and 10% before),
  and its reroute runs up to five antenna rounds with a margin of 10% a round.
* The top runs at twelve threads, the slice at eight.

Slice
-----

.. code-block:: none

   decap: 52003 um2, 5.50% of 945547 um2 of cells                      (6_1_grt)
   antenna cells at the SRAMs: 102
   slack 6_1_grt slow setup: worst -0.043 ns, total negative -0.072 ns
   [INFO GRT-0015] Inserted 26 diodes.
   [INFO DRT-0199]   Number of violations = 0.                           (6_2_drt, 6 diodes more)
   == tkp_slice, func mode, slow corner
   setup: worst 0.220 ns, total negative 0.000 ns
   hold: worst 0.084 ns, total negative 0.000 ns
   == tkp_slice, func mode, fast corner
   hold: worst 0.013 ns, total negative 0.000 ns

The project's checks on the slice's final database and GDS:

.. code-block:: none

   CHECK layout_tkp_slice_utilization_pct 51.94 50..54 PASS
   CHECK layout_tkp_slice_decap_share_pct 5.47 >=5 PASS
   CHECK layout_tkp_slice_spare_share_pct 1.64 >=1.5 PASS
   CHECK layout_tkp_slice_spare_distance_um 155.45 <=200 PASS
   CHECK antenna_tkp_slice_markers 0 none PASS                      (strict deck, slice GDS)
   CHECK antenna_tkp_slice_worst_metal_ratio 0 <=220 PASS

With the diodes beside the SRAM inputs, the strict deck finds no marker in the slice, where R10
found two gates at 235.5. The slice took 81 minutes from synthesis to its views.

Sign-off of the slice
---------------------

``make signoff`` ran the slice's sign-off (-j 3, --record) beside the top's build. It was
stopped after 81 minutes, once routing had failed, with drc, mutants, ir and the checks after
them still running:

.. code-block:: none

   FAIL  routing      5 of 6 items passed
         fail top_supply_layer: 2 nets above TopMetal1: VDD on TopMetal2 at 816.240 70.000 um,
              VSS on TopMetal2 at 816.240 50.000 um
   PASS  lock, design, size, structure, antenna, coverage, crossings, placement, equiv, bench,
         grid, lvs (10 of 10), power, macros, parasitics, electrical, corners, slack (42 of 42),
         gatesim, rtl, clocks, constrained, exceptions, sdc

Nothing was recorded: the run did not end.

Top (trial on the slice with straps)
------------------------------------

The top was built by ``make signoff`` at twelve threads from its synthesis on. Stage times:
placement 6.3 minutes, clock tree 3.4, global routing with its repair 45, detailed routing 63,
the ECO round 60.

.. code-block:: none

   slack 5_1_cts slow setup: worst -0.597 ns, total negative -52.444 ns
   slack 6_1_grt_before_repair slow setup: worst -1.683 ns, total negative -153.131 ns
   slack 6_1_grt slow setup: worst -0.387 ns, total negative -0.599 ns
   slack 6_1_grt fast hold: worst -0.014 ns, total negative -0.014 ns
   Total          1894494        406686           21.47%             0 /  0 /  0   (no overflow)
   [INFO DRT-0199]   Number of violations = 0.                          (6_2_drt, 1 diode)
   slack routed slow setup: worst -0.335 ns, total negative -1.947 ns   (6_3_eco, extracted)
   slack routed slow hold: worst -0.381 ns, total negative -6.795 ns
   slack scan_ports_after_repair slow setup: worst 0.025 ns, total negative 0.000 ns
   slack scan_ports_after_repair fast hold: worst 0.082 ns, total negative 0.000 ns
   eco: 25 spare clusters added for reach
   [INFO DRT-0199]   Number of violations = 0.                          (reroute, 12 diodes)
   eco: 33 read registers moved to their pins                           (6_4_patch)
   slack routed slow setup: worst -0.247 ns, total negative -0.811 ns
   slack routed fast hold: worst 0.071 ns, total negative 0.000 ns
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net24770

These follow R11 and R12 closely: R12's patch round started from -0.274 ns and ended at
+0.121 ns. Here the patch round stopped in repair_design, at the margins of 25% on load and 20%
on slew that this run introduced: it would have put a buffer in front of the SCE pin of a clock
gate (u_readout_fifo.u_storage_gate), which is dont_touch once the tree is built. The round now
holds every net into a dont_touch cell while repair_design runs (commit ebe33a9), and is run again
on this database below. ``make signoff`` went on with the project's checks, which failed where
the top had no final database (check-layout: no decap or spares at placement; check-antenna:
no final GDS), and its exit status was 2.

The patch round with that change, run again on the same ECO database (on the slice with straps,
stage by stage in a checkout of commit ebe33a9):

.. code-block:: none

   eco: 719 nets into dont_touch cells held during repair_design
   [INFO RSZ-0038] Inserted 13 buffers in 37 nets.
   [INFO RSZ-0051] Resized 9 instances: 9 up, 0 up match, 0 down, 0 VT
   slack repaired slow setup: worst 0.108 ns, total negative 0.000 ns
   eco: 1546 nets to route again, 1402 of them had wires
   [INFO DRT-0199]   Number of violations = 0.                          (6_5_reroute, 39 minutes)
   [INFO GRT-0015] Inserted 23 diodes.                                  (antenna rounds)
   [INFO ANT-0002] Found 0 net violations.
   slack rerouted slow setup: worst 0.103 ns, total negative 0.000 ns
   slack rerouted slow hold: worst 0.226 ns, total negative 0.000 ns
   slack rerouted fast hold: worst 0.057 ns, total negative 0.000 ns

So the top's flow closes setup and hold at the routed level from a clean start, and its antenna
rounds end with no net over the rule. Fill, final files and sign-off were not run on this trial.
