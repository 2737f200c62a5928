R26: both levels laid out again after three repairs of the RTL
==============================================================

R26 is ``make signoff`` (recording) of commit 303b281 in a fresh clone with an empty build folder,
from 03:37 to 06:15 (2 hours and 38 minutes). The commit holds the layer mask in the top's RTL
and the repairs of the readout queue, the header count and the crossing FIFO's reset (review rows
E1 and F1 to F3). It has the testbenches of before the repairs: the tests of the repairs came two
commits later and change no RTL, flow or constraint. The slice gave SIGNOFF PASS. The top passed
29 checks and failed electrical on one net, and check-flat missed hold at the fast corner. The
other project checks passed.

.. code-block:: none

   SIGNOFF PASS tkp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  electrical   17 of 19 items passed, 109 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout21241/X 318.7 fF (at most 300)
   SIGNOFF FAIL tkp_top (not signed off): 29 passed; failed: electrical
   CHECK flat_func_fast_hold_wns -0.027 >=0 FAIL
   CHECK flat_func_fast_hold_tns -3.129 >=0 FAIL
   check-scan, check-reset, check-layout, check-antenna: PASS

Causes
------

The load miss is a sg13g2_buf_1 made by an earlier repair, whose net the patch round's reroute
made longer. The sizing round after it sizes for setup alone and keeps every net in place, and the
final timing report already listed the pin. repair_design, tried on this database, judges
estimated wires and saw no violation.

The flat miss is a removal check inside slice 0, from the top's reset distribution register
through the slice's reset tree to its input lane:

.. code-block:: none

   Startpoint: u_reset_distribution.g_distribution[0].stage$_DFF_PN0_
   Endpoint: u_slice0/u_input_lane.g_pair[10].pair_long_even[6]$_DFF_PN0_
             (removal check against rising-edge clock clk)
      1.525   data arrival time
      1.552   data required time
     -0.027   slack (VIOLATED)

The slice's timing view gives its rst_n pin a single hold constraint of 0.197 ns at the fast
corner, and the top read +0.062 ns of hold at ``u_slice0/rst_n``. Flat, with the derates on the
slice's own reset and clock trees, the same paths had 0.087 ns less. Slices 1 to 3 passed flat.
In R22 this path was not the worst, and flat hold passed at +0.012 ns elsewhere.

Fix
---

A last round on the top's rerouted database (stage ``6_7_last``, ``flow/scripts/eco_last.tcl``)
puts a delay cell in front of each slice's rst_n pin, the smallest of sg13g2_dlygate4sd1, sd2 and
sd3 that leaves the top 0.2 ns of hold there at the fast corner, and gives each driver that the
extraction puts over its capacitance or slew limit the next size of its own cell. On R26's
database it chose:

.. code-block:: none

   reset hold: u_slice0/rst_n 0.062 ns, then 0.291 ns with sg13g2_dlygate4sd3_1
   reset hold: u_slice1/rst_n 0.189 ns, then 0.257 ns with sg13g2_dlygate4sd1_1
   reset hold: u_slice2/rst_n 0.103 ns, then 0.207 ns with sg13g2_dlygate4sd2_1
   reset hold: u_slice3/rst_n 0.246 ns, then 0.315 ns with sg13g2_dlygate4sd1_1
   loads: fanout21241/X, sg13g2_buf_1 to sg13g2_buf_2

A first version of the round with the delay cells alone took flat fast hold to +0.018 ns in both
modes on R26's database. Run R27 signs off the round's result.

Figures
-------

==============================  ===============  ===============
Figure                          R22 (1.0.1)      R26
==============================  ===============  ===============
slice setup, ns                 +0.145           +0.061
slice hold (fast), ns           +0.009           +0.016
slice synthesis, cells          48,954           49,306
slice utilization (plan's)      51.94%           52.83%
top setup, ns                   +0.087           +0.112
top hold (fast), ns             +0.073           +0.051
top synthesis, cells            32,620           32,693
flat setup (slow), ns           +0.087           +0.076
flat hold (fast), ns            +0.012           -0.027
==============================  ===============  ===============

The slice's worst setup path is now ``rd_ready`` to ``u_readout_reader.fifo_count[1]``, the
readout FIFO's pop behind the port's 6.0 ns input budget, which the repairs did not change. The
top's worst setup path is still the group finder's ``in_window`` to ``partial_sum``. Both levels'
mutants left the survivors of R22 (the top's numbered 21 and 23 where R22 had 22 and 24), and the
slice's coverage and mutants were those of the benches before
the repairs' tests.

The top's chains are now 1,345, 1,345 and 1,344 flops in the core domain and 66 in the link
domain, and each slice's four chains 1,642 flops, so test patterns must be made again.
