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

The ECO stage (flow/scripts/eco.tcl) repairs on the extracted wiring and routes the level again;
the top now takes it before fill (Makefile).
