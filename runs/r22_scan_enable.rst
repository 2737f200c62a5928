R22: scan_en timed in the shift mode, whole supply pins, recorded run
======================================================================

R22 is ``make signoff`` (recording) of commit 1b21bd4 in a fresh clone with an empty build folder,
from 07:46 to 10:20 (2 hours and 34 minutes). The commit times scan_en in the shift mode at both
levels, lets the slice's timing views carry its arcs, gives every supply strap of the abstracts
whole as a pin, and gives scan_en a budget in the functional SDCs that only the flow's repairs see.
The slice gave SIGNOFF PASS. The top passed 28 checks and failed crossings and clocks, both for the
same reason, and every project check passed.

.. code-block:: none

   SIGNOFF PASS tkp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  crossings    9 of 10 items passed, 110 s
         fail unlisted/shift: 4094 crossings with no [[crossing]] entry: link_rst_n (asynchronous) to
         u_readout_fifo.u_link_alive_sync.q (clk), ...
   FAIL  clocks       14 of 16 items passed, 166 s
         fail port_skew/shift/slow_1p08V_125C/clk: 2.0752 ns (at most 1.2),
         u_reset_distribution.g_distribution[0].stage$_DFF_PN0_/CLK at 1.813, mean 3.889; 4 of 4032 port registers over
   SIGNOFF FAIL tkp_top (not signed off): 28 passed; failed: crossings, clocks
   check-scan, check-reset, check-layout, check-flat, check-antenna: PASS

Two starts came before it in the working build. The first had 2 ns of scan_en in the top's
functional SDC. After the clock tree the repair stopped at -1.106 ns on ``u_slice3/scan_en``, with
1,765 endpoints left, because the branches through the outer slices' own trees do not fit in one
core period behind 2 ns. The top's SDC now gives scan_en 0 ns, which the tree meets (the slice
keeps 2 ns at its pin, which stand for the top's tree). The second start showed that only the
floorplan stage counted the SDC in its digest: every later stage kept its database, although most
of them read the SDC. Every stage's digest now counts the level's functional SDC, and R22 was
started from an empty folder.

Cause of the two failures
-------------------------

With scan_en held at 1 the shift mode had no functional path, so the raw resets, which reach
every register through test_mode's bypass, crossed nothing there. With scan_en timed as data the
functional paths are open in the shift mode too. The resets' crossings in that mode are now listed
as scheme ``other`` for the shift mode, with the reason that the tester holds both resets steady
through shift and capture. scan_en also makes every scan flop a port register, so the four reset
distribution registers, clocked from their slices' branches about 2 ns before the mean by design,
broke the port skew bound of 1.2 ns at 40 ns. They are listed under ``[[timing.offset]]``. Both
entries are in ``signoff/tkp_top.toml`` (commit f19cb02), and ``signoff run --only
crossings,clocks`` on R22's build then passed (11 of 11 and 16 of 16).

Figures
-------

==============================  ===============  ===============
Figure                          R20/R21 (1.0)    R22
==============================  ===============  ===============
slice setup, ns                 +0.210           +0.145
slice hold (fast), ns           +0.013           +0.009
slice timed endpoints           39,714           46,339
top setup, ns                   +0.080           +0.087
top hold (fast), ns             +0.059           +0.073
top timed endpoints             25,277           29,380
top excepted endpoints          8,434            20,742
top exceptions                  22               23
flat setup (slow), ns           +0.080           +0.087
flat hold (fast), ns            +0.016           +0.012
top power, mW                   251.4            251.0
==============================  ===============  ===============

The slice's worst hold stays at event buffer 1's A_DIN[4], the pin that limited release 1.0, and
is 3.9 ps lower. The flat fast hold is the same path seen through the top, 4 ps lower. The slice's
netlist changed where the flow buffered and hold-repaired scan_en's tree against its new budget,
and the placement and wires around that SRAM pin moved with it. We did not try to win the 4 ps
back, since any change to the grt stage's repair would need another recorded run. The slice's
setup fell by 65 ps and stays positive.

The shift mode now times scan_en: at the slice +24.30 ns of setup at the slow corner and +0.489 ns
of hold at the fast corner on its paths, and flat timing in the shift mode passed at every corner.
Its insertion delays are in the integration notes. The slice's abstract gives 40 VDD and 41 VSS
TopMetal1 straps whole, and the top's 37 and 37 TopMetal2 straps of 7,619.52 um. The hand-off's
abstract check passed on both, and failed as it should on a copy of the slice's abstract with one
VDD strap cut out (39 pin shapes for 40 straps).

Times: the slice's flow took 28 minutes and the top's 79, with the slice's sign-off beside it; the
top's sign-off took 49 minutes. The run shared the machine with two mutant runs at its start.
