R12: a patch round that routes only what it changes
====================================================

The top's ECO round of R11 was followed by a patch round (stages 6_4_patch and 6_5_reroute,
flow/scripts/eco_patch.tcl and eco_route.tcl) on the same database, with the flow of commit
54fff0d. RTL, slice and everything up to the ECO round are those of R11. Figures are the flow's
own reports unless a line names the sign-off command.

Cause
-----

The ECO round of R11 repaired setup to +0.023 ns against the extracted wiring and then routed the
whole level again, which moved the group finder's paths by 0.3 to 0.6 ns and left -0.276 ns. The
repair has to see the wiring it will get, so the patch round keeps every wire that it doesn't
need to change.

The round
---------

1. The read registers of both tables that stand more than 30 um from their read data pin are
   moved to the rows under the pin (23 registers, the likelihood table's up to 217 um away), and
   their nets lose their wires.
2. The database is extracted in a session of its own and the SPEF read back.
3. repair_design (15% capacitance and 10% slew margin), setup repair with a 0.1 ns margin, hold
   repair, and a second hold repair with the command port's earliest input 0.25 ns sooner, for
   the flat hold miss of R11.
4. Only new, resized and moved cells are free in legalization. Every net on such a cell, every
   net whose pins changed, and every net with an extended wire end loses its wires.
5. Incremental global routing gives those nets guides, and detailed routing in a new session
   lays them on the wires of the rest, followed by antenna rounds.

.. code-block:: none

   slack routed slow setup: worst -0.274 ns, total negative -1.036 ns
   [INFO RSZ-0038] Inserted 2 buffers in 5 nets.
   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 4 instances.
   [INFO RSZ-0032] Inserted 9 hold buffers.                (command port)
   slack repaired slow setup: worst 0.107 ns, total negative 0.000 ns
   eco: 1485 nets to route again, 1378 of them had wires
   [INFO DRT-0199]   Number of violations = 1794.          (first pass; 0 after the fourth)
   [INFO GRT-0015] Inserted 8 diodes.                      (then 1 and 1)
   slack rerouted slow setup: worst 0.121 ns, total negative 0.000 ns
   slack rerouted fast hold: worst 0.040 ns, total negative 0.000 ns

Four resized cells and four pin swaps on the group finder's fanout trees took setup from -0.274
to +0.107 ns, and after the new routing it reads +0.121 ns. The stage took 44 minutes, most of it
in pin access and the antenna rounds, against 77 for the ECO round.

Three traps of the router
-------------------------

The first trials of the round failed in ways that the scripts now work round:

* A path that starts beside an extended wire end, where the router wired an off-track port or
  SRAM pin, stops the router when it reads the database back (DRT-1010, 40 nets). Every net with
  an extended point (1,382 of them) is routed again on its old guides.
* Extraction in the session reorders the wires it reads. The router then read them as 115,303
  Metal2 area faults and 188,244 Metal3 shorts in its first pass (510,301 markers). Extraction
  now runs in a separate openroad session (eco_extract.tcl) on a copy of the database. With that
  alone, the same first pass ended at 1,241 markers in a trial.
* Read back, the clock nets' non-default rule gave 85 Metal1 spacing markers against the rails
  where the router had laid them clean. The rule is taken off for the reroute, so those wires
  are held to the technology's spacing, as sign-off holds them.

Results
-------

The flow's final reports (flow/scripts/final_timing.tcl, one corner a session):

.. code-block:: none

   == tkp_top, func mode, slow corner
   setup: worst 0.121 ns, total negative 0.000 ns
   hold: worst 0.221 ns, total negative 0.000 ns
   == tkp_top, func mode, fast corner
   hold: worst 0.040 ns, total negative 0.000 ns
   == tkp_top, shift mode, slow corner
   setup: worst 0.477 ns, total negative 0.000 ns
   == tkp_top, shift mode, fast corner
   hold: worst 0.040 ns, total negative 0.000 ns

=====================  ===================  ====================
Slow corner            R11, ECO round       R12, patch round
=====================  ===================  ====================
setup WNS / TNS (ns)   -0.276 / -1.064      +0.121 / 0
hold WNS, func (ns)    +0.220 (slow)        +0.221 (slow), +0.040 (fast)
hold WNS, shift (ns)   +0.079 (fast)        +0.040 (fast)
router violations      0                    0
antenna (router)       0                    1 net, ratio 200.70 against 200
cell area (um²)        635,641              635,866
=====================  ===================  ====================

Sign-off
--------

The sign-off command ran on a copy of this database in two parts, since DRC takes about four
hours at the top: every check but drc and lvs (``--only``, -j 4), and drc on its own (-j 6). A
third run gave lvs alone with the slice's netlist entry taken out of a copy of the
configuration, because with it the command flattens the slice's GDS to 2.8 GB for Magic, which
was still reading it 3 hours 40 minutes after the start on R11's database and was stopped.

.. code-block:: none

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: rd_data[3] on Metal3 at wire24192/A
              (ratio 200.70, at most 200.00)
   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout23154/X 301.3 fF
              (at most 300)
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  design, size, placement, structure, equiv, crossings, grid, bench, parasitics,
         corners, power, rtl, coverage, exceptions, constrained, sdc, routing, macros,
         gatesim, ir, mutants, goals
   FAIL  record       12 of 16 items passed
   SIGNOFF FAIL tkp_top (not signed off): 24 passed; failed: antenna, electrical, record;
         not applicable: lock, frozen, rebuilt, levels, faults; not run: drc, lvs

The run's own verdict was SIGNOFF FAIL with 24 checks passed, failed antenna, electrical and
record (its figures against those recorded for R10: setup -1.080 ns then, +0.121 ns now), and
levels not applicable. That last one, and a power figure of 42.0 mW where R10 had 250.4 mW, came
from the slice's netlist entry in the configuration: with it, the slice is no hardened block with
a report of its own, so the top's power and IR checks left the slices' 52.2 mW each out. The
entry is removed again, and the slice's report is what vouches for it.

Setup and hold pass in both modes at every corner. The likelihood table's read data pins no
longer break their 64 fF. The two new misses are small and both come from the reroute: a
group-finder buffer whose net came out 1.3 fF over the SDC's limit, and one slice output net
0.35% over the antenna ratio after three antenna rounds at a fixed 10% margin.

The project's checks on the same database:

.. code-block:: none

   CHECK layout_tkp_top_decap_share_pct 5.41 >=5 PASS
   CHECK layout_tkp_top_spare_share_pct 2.44 >=1.5 PASS
   CHECK layout_tkp_top_spare_distance_um 156.63 <=200 PASS
   check-scan: PASS                                  (20 chains)
   CHECK flat_func_slow_setup_wns 0.121 >=0 PASS
   CHECK flat_func_slow_hold_wns 0.093 >=0 PASS
   CHECK flat_func_typ_hold_wns 0.040 >=0 PASS
   CHECK flat_func_fast_hold_wns 0.008 >=0 PASS
   check-flat: PASS                                  (shift mode alike)

With the command port's hold repaired against an input 0.25 ns sooner, its flat hold miss of R11
(-0.090 ns) is gone. The flat fast-corner figure is the slice's own event buffer write data path
(+0.007 ns in the slice's run).

The slice's full run of this session gives SIGNOFF OPEN with 28 checks passed and drc open on
its pending TopMetal2 density row (TM2.c).

Not done
--------

The strict antenna deck was not run again; its two markers are inside the slice, which did not
change. The lock check is not applicable in the copy, which has no lock beside it; the limits there are
the committed copies. The top's drc (-j 6) and lvs (without the slice's netlist) on
this database were still running when the machine they ran on was stopped, and gave no result.
They were not run again on R12: the slice changed after it (run R13), so both levels were built
anew.
