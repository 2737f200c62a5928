R11: the top's wire estimates set to what extraction finds
=========================================================

The top was built again from synthesis to filled GDS on the slice of R9, with the group finder of
commit 13e2bcf and the flow of commit d07449a. Figures are the flow's own reports unless a line
names the sign-off command.

Cause
-----

In R10 the top met setup at global routing (-0.005 ns) and missed it by 0.88 ns once the routed
wires were extracted. The group finder's worst path there ran through a 4-to-16 decode of the
slot index and then through fanout trees of size-1 buffers, five levels of them, each driving 60
to 290 fF. We read the same nets with the placement estimate and with the extracted SPEF on the
routed R10 database:

.. code-block:: none

   net        estimate (pF)   extracted (pF)
   net21218   0.2581          0.2791
   net21446   0.0561          0.0731
   net20873   0.1197          0.1535
   _20398_    0.0889          0.1047

Extraction gives 1.08 to 1.30 times the platform's wire capacitance, so every repair before
routing sized those trees for loads a quarter lighter than they are. Weak buffers on long nets
lose the most, which is why the group finder alone fell apart.

Fixes
-----

* RTL (commit 13e2bcf): the slot index is decoded to one-hot ahead of the check register, so the
  matrix, projection and likelihood writes select on registered bits. Cycle behaviour is the
  same, the top bench passes with the trigger latency at 46 cycles, and the top's mutants pass
  at the same count with the same survivors (CI set, ``signoff run --only
  lock,design,bench,coverage,mutants``).
* The top's tree and global-routing stages estimate wire capacitance 25% above the platform's
  figures, on top of the corners' spread (flow/scripts/cts_tkp_top.tcl, grt_tkp_top.tcl).
* Placement repairs the top against a 0.85 ns setup margin (flow/scripts/place_tkp_top.tcl). The
  repair reached +0.611 ns, and legalization and the tree took most of it back.
* Each slice reset register takes its clock through a buffer of its own, for the 200 ps of clock
  slew at two of them in R10.
* The ECO round lifts the scan ports' false paths and repairs their hold (shift mode had been
  left out), asks repair_design for 15% of capacitance and 10% of slew margin, and adds a cluster
  of four spare gates wherever a sampled row point is more than 160 um from a spare.

Flow
----

.. code-block:: none

   slack 4_place slow setup: worst 0.128 ns, total negative 0.000 ns
   slack tree slow setup: worst -1.462 ns, total negative -145.154 ns     (scaled estimate)
   slack 5_1_cts slow setup: worst -0.457 ns, total negative -8.309 ns
   slack 5_1_cts fast hold: worst 0.031 ns, total negative 0.000 ns
   Total          1938632        403454           20.81%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:00:31
   slack 6_1_grt_before_repair slow setup: worst -0.962 ns, total negative -90.411 ns
   slack 6_1_grt slow setup: worst -0.323 ns, total negative -0.348 ns
   slack 6_1_grt fast hold: worst 0.098 ns, total negative 0.000 ns
   [INFO DRT-0199]   Number of violations = 0.                           (6_2_drt, 97 minutes)
   [INFO ANT-0002] Found 0 net violations.

The estimate is now pessimistic where it used to be optimistic. After detailed routing, the
extracted wiring reads:

.. code-block:: none

   slack routed slow setup: worst -0.096 ns, total negative -0.144 ns
   slack routed slow hold: worst -0.243 ns, total negative -2.546 ns
   slack routed fast hold: worst -0.150 ns, total negative -3.634 ns

against -0.881 ns and -51.8 ns of setup in R10. The ECO round then resized two cells for setup,
added 100 hold buffers (50 in the functional mode, 50 with the scan ports timed) and 26 spare
clusters, and routed the level again:

.. code-block:: none

   slack scan_ports_before_repair slow hold: worst -0.232 ns, total negative -0.665 ns
   slack scan_ports_after_repair slow hold: worst 0.212 ns, total negative 0.000 ns
   eco: 26 spare clusters added for reach

After the new routing and fill, the final timing reports (flow/scripts/final_timing.tcl, one
corner a session):

.. code-block:: none

   == tkp_top, func mode, slow corner
   setup: worst -0.276 ns, total negative -1.064 ns
   hold: worst 0.220 ns, total negative 0.000 ns
   == tkp_top, func mode, fast corner
   hold: worst 0.087 ns, total negative 0.000 ns
   == tkp_top, shift mode, slow corner
   setup: worst 0.589 ns, total negative 0.000 ns
   == tkp_top, shift mode, fast corner
   hold: worst 0.079 ns, total negative 0.000 ns

The ECO round had repaired setup to +0.023 ns against the extracted wiring of detailed routing,
and the new routing moved the worst endpoint by 0.3 ns. Ten group-finder endpoints miss, the
worst from check_onehot[30] to in_window[231].

A second trial of the round asked its setup repair for 0.35 ns in hand, the swing just measured.
The repair stopped at +0.164 ns, the hold repairs took it to +0.101 ns, and after the new routing
the slow corner read -0.519 ns (-3.387 ns in all). The reroute moves these paths by 0.3 to 0.6 ns
either way, so a margin in the repair does not close them, and the flow keeps 0.02 ns. The
database of this record is the first trial's. What the round needs is routing that keeps the
untouched nets' wires, so that the repair sees the wiring it will get.

=====================  ==================  ===================  ====================  ====================
Slow corner            R10, ECO round      R11, routed          R11, ECO round        second trial (0.35)
=====================  ==================  ===================  ====================  ====================
setup WNS / TNS (ns)   -1.080 / -27.09     -0.096 / -0.144      -0.276 / -1.064       -0.519 / -3.387
hold WNS, func (ns)    +0.106              -0.243               +0.220                +0.208
hold WNS, shift (ns)   -0.214              --                   +0.220                +0.208
router violations      0                   0                    0                     0
antenna (router)       0                   0                    0                     0
=====================  ==================  ===================  ====================  ====================

Sign-off of the routed top
--------------------------

The sign-off command ran in full on a copy of this database (commit ab69ab0's configuration,
`signoff run signoff/tkp_top.toml -j 4`). When this record was written these checks had
finished:

.. code-block:: none

   PASS  design, size, placement, structure, grid, antenna, crossings (8 of 8), equiv,
         coverage, bench, parasitics, corners, power, constrained, sdc, exceptions
   FAIL  electrical   17 of 21 items passed
         fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
              u_matcher.u_likelihood_table.u_macro/A_DOUT[11] 69.87 fF (at most 64)
   FAIL  slack        38 of 45 items passed
         fail setup/func/slow_1p08V_125C: -0.27595 ns, check_onehot[30] to in_window[231];
              11 of 8479 endpoints miss, by 1.064 ns in all
   FAIL  clocks       16 of 18 items passed

The clocks check failed only on the two pending rows for the reset registers' clock slew, which
no longer miss, and the slack and electrical checks likewise named the shift-mode hold rows and
the typical-corner load rows as met; those rows are gone. The likelihood table's read registers
stand about 150 um south of its pins (A_DOUT[11] at y 881.5 um, its register at y 729.5 um),
where the plan puts every SRAM read register at the pins; placing them there is the fix.

The project's own checks on the same database:

.. code-block:: none

   CHECK layout_tkp_top_decap_share_pct 5.41 >=5 PASS
   CHECK layout_tkp_top_spare_share_pct 2.44 >=1.5 PASS
   CHECK layout_tkp_top_spare_distance_um 156.63 <=200 PASS
   check-scan: PASS                                  (20 chains)
   CHECK flat_func_slow_setup_wns -0.276 >=0 FAIL
   CHECK flat_func_slow_hold_wns -0.090 >=0 FAIL
   CHECK flat_func_typ_hold_wns -0.023 >=0 FAIL
   CHECK flat_func_fast_hold_wns -0.014 >=0 FAIL     (shift alike)

Flat setup is the top's own figure. The flat hold misses are all from cmd_data and cmd_valid to
the decoder's first flops: with the slices as netlists, the mean clock arrival that the port
budgets count from includes the slices' registers and comes later than at the top alone, so
those input budgets tighten by about 0.1 ns.

Run R10's complete sign-off
---------------------------

The full run on run R10's ECO database (started in the previous record) finished after 3.9
hours. DRC passes with no marker (590 rules and the density deck, the kit's extra rules left out
above 10,000 cells), LVS compares 142,928 instances, 40,596 nets and 233 ports of the top with no
open, short or port fault, and the mutants pass:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 13946 s
   ERROR lvs          12 of 13 items passed, 3176 s
         error inside/tkp_slice: nothing shows that this macro is clean: give its SPICE as
               netlist, or give its gds and sign that off first
   FAIL  levels       0 of 1 items passed
         fail tkp_slice: build/signoff/tkp_slice/report.json says FAIL
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL tkp_top (not signed off): 25 passed; failed: lvs, levels; open: slack,
         clocks, electrical

The slice's own run can't vouch for its GDS while TM2.c stays open, so the top's configuration
now gives the slice's SPICE netlist (make build/tkp_slice/6_final.cdl, written by
flow/scripts/cdl.tcl with the SRAMs as port-only subcircuits), and LVS compares each slice at
transistor level. The slice report that levels read was an older run whose record check had
failed on the slice's earlier outline; a new run of the slice's sign-off was started in this
session.

Strict antenna markers
----------------------

The two markers of the strict deck are in the slice itself and so in all four copies. On the
slice's GDS alone the deck gives the same two gates, at ratio 235.5 on Metal4 up to TopMetal2.
They are the gates of event buffer 0's A_ADDR[4], 51 um inside the macro. The net runs 159 um on
Metal4 from the pin and climbs to Metal5 only at its driver, so the driver's diffusion protects
nothing on the gate side. OpenROAD's check_antennas reads 160.9 for it, because it leaves out the
macro's own pin metal (74.3 by the macro's LEF); the two together give the deck's 235.2. No other
SRAM input net is over 200 with that metal counted (the next is 183.8). A diode beside the pin,
or SRAM gate areas scaled for that metal in a run-time copy of the macro's LEF, is the fix; both
need the slice routed again.

Not done
--------

The sign-off run on this database was still in DRC, LVS, the mutants and the gate-level runs
when this record was written, and the strict antenna deck was not run again (its markers are in
the unchanged slice).
