Integration notes
=================

These notes are for the engineer who places ``tkp_top`` in the chip, between the ADC block along
its north edge and the serializer along its south edge. The formats and registers are in the
interface document (Spurwing-TKP interface) and the views that come with the level in the hand-off
document (Hand-off to chip integration). The clock arrivals, the exception counts and the
chain lengths, the supply drop, flat timing, decap and spares below come from the final database
of run R28 (commit 1f5ec9f). The other figures come from run R22's (commit 1b21bd4, the flow of
release 1.0.1) unless they name a run, and were not measured again since: the pins and outline, which the same scripts place from the same ports,
the scan_en delays, the fill and the antenna diodes. The pins, clocks and
exceptions were printed by ``flow/scripts/integration_figures.tcl``, and the delays of scan_en by
``flow/scripts/scan_enable_delay.tcl``, one corner a session:

.. code-block:: none

   env DESIGN=tkp_top LEVEL_DIR=build/tkp_top CORNER=slow \
     openroad -no_init -no_splash -exit flow/scripts/integration_figures.tcl

Outline and layers
------------------

The block is 7,629.92 um by 1,488.36 um and is placed in R0. Its core runs from (5.28, 7.56) to
(7,624.80, 1,481.76). Signals are routed on Metal2 to TopMetal1, and TopMetal2 carries the supply
straps only.

=================  =======================  =======================  ===========================
Region             x (um)                   y (um)                   Holds
=================  =======================  =======================  ===========================
slice 0 (R0)       5.28 to 1,637.76         87.56 to 1,455.92        ``u_slice0``
slice 1 (R0)       1,657.76 to 3,290.24     87.56 to 1,455.92        ``u_slice1``
center strip       3,290.24 to 4,340.24     7.56 to 1,481.76         top logic and both tables
slice 2 (MY)       4,340.24 to 5,972.72     87.56 to 1,455.92        ``u_slice2``
slice 3 (MY)       5,992.72 to 7,625.20     87.56 to 1,455.92        ``u_slice3``
bus strip          under the slices         7.56 to 87.56            repeaters, reset registers
north band         over the slices          1,455.92 to 1,481.76     sample port buffers
=================  =======================  =======================  ===========================

Signal pins
-----------

The top has 231 signal pins, 124 on the north edge and 107 on the south edge, and none on the
west or east edge. Every signal pin is a Metal4 rectangle 0.20 um wide and 1.00 um deep at the
die edge, centred at y = 1,487.86 um on the north edge and y = 0.50 um on the south edge. The x
positions below are the centres of the first and last pin of each group, as the abstract gives
them. Each sample pin lies right above the slice pin that it feeds. Slices 2 and 3 are mirrored,
so their pins run the other way.

=================================  =========================  ==================
North edge                         x, west to east (um)       First pin
=================================  =========================  ==================
``smp0_bin[4:0]``                  740.64 to 856.80           bit 0
``smp0_data[19:0]``                886.08 to 1,438.56         bit 0
``smp0_pad[4:0]``                  1,467.36 to 1,584.00       bit 0
``smp0_valid``                     1,612.80
``smp1_bin``, ``data``, ``pad``    2,393.12 to 3,236.48       as for smp0
``smp1_valid``                     3,265.28
``smp2_valid``                     4,365.20
``smp2_pad[4:0]``                  4,394.00 to 4,510.64       bit 4
``smp2_data[19:0]``                4,539.44 to 5,091.92       bit 19
``smp2_bin[4:0]``                  5,121.20 to 5,237.36       bit 4
``smp3_valid``                     6,017.68
``smp3_pad``, ``data``, ``bin``    6,046.48 to 6,889.84       as for smp2
=================================  =========================  ==================

On the south edge each slice's eight scan pins lie right below the slice's own, and the other
pins run across the middle of the center strip at a pitch of 10.08 or 10.56 um.

===========================================  =====================  ================
South edge                                   x, west to east (um)   First pin
===========================================  =====================  ================
``scan_in[3:0]``, ``scan_out[3:0]``          807.84 to 846.24       ``scan_in[0]``
``scan_in[7:4]``, ``scan_out[7:4]``          2,460.32 to 2,498.72   ``scan_in[4]``
``cmd_data[7:0]``                            3,440.16 to 3,511.20   bit 0
``cmd_valid``, ``trg_valid``                 3,521.28 and 3,531.36
``trg_word[15:0]``                           3,541.44 to 3,693.60   bit 0
``clk``, ``rst_n``, ``scan_en``              3,703.68 to 3,723.84
``scan_in[18:16]``                           3,733.92 to 3,754.56   bit 16
``scan_out[18:16]``                          3,764.64 to 3,784.80   bit 16
``test_mode``, ``link_clk``, ``link_rst_n``  3,794.88 to 3,815.04
``scan_in[19]``, ``scan_out[19]``            3,825.60 and 3,835.68
``ro_data[31:0]``                            3,845.76 to 4,159.68   bit 0
``ro_last``, ``ro_ready``, ``ro_valid``      4,169.76 to 4,190.40
``scan_out[11:8]``, ``scan_in[11:8]``        5,131.76 to 5,170.16   ``scan_out[11]``
``scan_out[15:12]``, ``scan_in[15:12]``      6,784.24 to 6,822.64   ``scan_out[15]``
===========================================  =====================  ================

Supply
------

VDD and VSS are TopMetal2 straps 6 um wide at a 40 um pitch along the whole die, VSS centred at
y = 17.56 + 40k um and VDD at y = 37.56 + 40k um (k = 0 to 36). The static drop was analysed with
the supply at five taps on every strap, at x = 762.99, 2,288.98, 3,814.96, 5,340.94 and
6,866.93 um (0.1 to 0.9 of the length), 185 taps a net, each an ideal source:

=====  ===============  =====  ==========================================
Net    Worst drop       Limit  Where
=====  ===============  =====  ==========================================
VDD    0.074%, 0.89 mV  1.0%   hold buffer at (3,901.6, 729.9) um
VSS    0.078%, 0.94 mV  1.0%   clock buffer at (3,306.5, 401.1) um
=====  ===============  =====  ==========================================

The drop is taken at the workload's 256.3 mW (typical corner), with each slice a load of its own
run's 53.4 mW (run R28).

The specification's 2% at the peak draw is already divided, 1.0% to the top and 0.6% to each
slice, so the chip's own grid up to the taps must be budgeted apart. TopMetal2 is the kit's top
metal and the two nets alternate on it every 20 um, so the chip reaches the taps from above,
through pad openings or bumps on the straps, and not by TopMetal2 wiring across the block. A grid fed
only at the west and east ends is not the case that was analysed.

The abstract gives every strap whole as a pin of its net, 37 for VDD and 37 for VSS, each
7,619.52 um long, which are exactly the straps that the analysis fed. Its TopMetal2 obstruction is
cut back around them, so the chip can land on any strap anywhere along it. The hand-off's
abstract check counts each net's pin shapes and their length against the final database. The
slice's abstract does the same for its own TopMetal1 straps (40 VDD and 41 VSS), on which the
top's TopMetal2 straps land.

Keep-outs
---------

The abstract obstructs Metal1 to TopMetal2 from x = 5.28 to 7,625.20 um over the full height, so
the two edge margins of 5.28 and 4.72 um are open in the abstract. The GDS may hold fill in them,
so chip wiring and fill should keep off the whole outline, margins included. The GDS carries
Activ and GatPoly fill up to the outline, so the chip's own front-end fill must keep the kit's
spacing from it. Nothing enters the block from the west or east.

Clocks
------

=========  ==========  ========  =========  ==============================================
Clock      Port        Period    Shift      Sinks
=========  ==========  ========  =========  ==============================================
clk        clk         8.333 ns  40 ns      the top's core registers, both tables and the
                                            four slices' clk pins
link_clk   link_clk    8.0 ns    40 ns      the link side of the readout FIFO
=========  ==========  ========  =========  ==============================================

The clocks are unrelated. Uncertainty is 0.25 ns for setup and 0.05 ns for hold, with 5% derates
early and late, and the SDC drives each clock port with sg13g2_buf_2.

Insertion delay is the arrival of the clock edge at each sink's clock pin from the port, with
the derates: min is the earliest early arrival and max the latest late arrival over the sinks.
The shift mode gives the same arrivals. The slices' sinks are their clk pins, and each slice adds
its own tree inside (its timing views carry it).

======================  ==================  ==================  ==================
Sinks (min to max, ns)  slow                typical             fast
======================  ==================  ==================  ==================
clk, top registers      1.716 to 4.603      1.130 to 2.925       0.785 to 2.027
clk, tables             3.595 to 3.978      2.262 to 2.505       1.553 to 1.720
clk, slices' clk pins   1.560 to 2.307      1.027 to 1.468       0.716 to 1.005
link_clk, registers     0.614 to 0.701      0.387 to 0.445       0.249 to 0.291
======================  ==================  ==================  ==================

The top's own registers spread over 2.9 ns at the slow corner (run R28). The earliest is a reset
distribution register in the bus strip, which takes the clock from the branch of its slice, and
the latest a projection register of the group finder in the center strip. Timing is closed on this tree,
so the spread asks nothing of the chip beyond the budgets below.

Port budgets
------------

Every input is driven by sg13g2_buf_2 and every output loaded with 20 fF, the wire included. The
budgets count from the mean clock arrival at the top's own registers (the SDC takes the register
nearest that mean as reference).

======================================  =========  =====================  ===================
Ports                                   Clock      Functional mode        Shift mode
======================================  =========  =====================  ===================
``smp{k}_*``                            clk        input 0 to 3.3 ns      input 10 ns
``cmd_valid``, ``cmd_data``             clk        input 0 to 4.2 ns      input 10 ns
``trg_valid``, ``trg_word``             clk        output 0 to 4.6 ns     output 10 ns
``ro_valid``, ``ro_data``, ``ro_last``  link_clk   output 0 to 3.2 ns     output 10 ns
``ro_ready``                            link_clk   input 0 to 3.2 ns      input 10 ns
``rst_n``, ``link_rst_n``               own clock  8.333 and 8.0 ns to    8.333 and 8.0 ns to
                                                   the synchronizer       every register
``scan_in``, ``scan_out``               clk;       false path             10 ns
                                        link_clk
                                        for 19
``scan_en``                             clk and    constant 0             input 0 to 10 ns
                                        link_clk
``test_mode``                           none       constant 0             constant 1
======================================  =========  =====================  ===================

An input budget of 3.3 ns means that the data must be at the pin at most 3.3 ns after the clock
edge has reached the top's registers, and a minimum of 0 that it must not change before that.
The flow repairs the command, sample and scan inputs for hold as if their data came 0.25 ns
sooner, because flat, with the slices' registers in the mean, the reference comes up to 0.175 ns
earlier. Flat timing across the hierarchy passed in R28 (setup +0.089 ns at the slow corner, hold +0.052 ns at the fast corner). A chip driver weaker than
sg13g2_buf_2 or a load above 20 fF needs the top's timing checked again with its own values.

Resets
------

``rst_n`` resets the core domain (the slices and the top's core logic) and ``link_rst_n`` the link
domain. Both are asynchronous and active low, and may be asserted and released in any order.
Each asserts at once. The release passes a two-stage synchronizer in its own domain, and the core
reset then one distribution register for each slice and one for the top's logic, so the whole
core leaves reset on the third clk edge after ``rst_n`` rises and the link domain on the second
link_clk edge after ``link_rst_n`` rises. In the functional SDC each reset need only reach its
synchronizer within one period, with no hold check. So that the other domain's side of the readout
FIFO sees a reset, ``rst_n`` must be held low for at least two clk cycles, and ``link_rst_n`` for at
least 16 ns (two link_clk periods), whether or not link_clk runs. ``link_clk`` may be stopped while
``link_rst_n`` is held low.

=================  =======================================  =======================================
Port               ``rst_n`` low alone                      ``link_rst_n`` low alone
=================  =======================================  =======================================
``smp{k}_*``       ignored                                  taken as usual
``cmd_*``          ignored; the rest of a packet under      taken as usual
                   way at the release is dropped
``trg_valid``      low                                      trigger words as usual
``ro_valid``       words that the crossing FIFO holds when  low
                   ``rst_n`` falls may still be offered
                   and taken at the first four link_clk
                   edges after it falls; low after that
                   until the abort word
``ro_ready``       ignored                                  ignored
records            the record under way is cut without      no record starts; the rest of a record
                   ``ro_last``                              under way is drained and dropped
after release      abort word with bit 1 (core reset) set   abort word with bit 0 (link reset) set
=================  =======================================  =======================================

The abort word is ``{4'b1010, 26'b0, core_reset, link_reset}`` and is a record of its own, so the
serializer should drop a partial record when it sees it. With ``test_mode`` at 1 the synchronizers
and distribution registers are bypassed and each reset port drives every register of its domain
directly.

The sample ports must present an event's first sample in the same clk cycle at all four layers
and keep them in step for the whole event, since the slices number events and allocate buffer
slots independently. The top's ``slot_mismatch`` register flags a cycle in which the slices'
buffer-full flags differ.

Scan
----

Full scan with muxed scan flops in 20 chains. Chains never mix clocks and never end on a
synchronizer's first stage, and spare flops are in no chain. check-scan shifted through all 20
chains of the routed top with its slices' netlists in R28.

==========  ======================  ========  ======================
Chains      Flops                   Clock     Length (flops)
==========  ======================  ========  ======================
0 to 3      slice 0                 clk       1,672, 1,672, 1,672, 1,670
4 to 15     slices 1 to 3           clk       the same, four a slice
16 to 18    the top's core domain   clk       1,345, 1,345, 1,344
19          the top's link domain   link_clk  66
==========  ======================  ========  ======================

In shift, ``test_mode`` is 1 and both clocks run at 40 ns. ``scan_en`` is timed as data: the
tester may change it up to 10 ns after a clock edge (0 ns at the earliest), and it must settle at
every SE and SCE pin before the next edge, so that the tester can drop it after the last shift
edge and pulse the capture clock one shift period later. Where scan_en launched against one clock
is read by the other clock's flops, it is held to the 40 ns period. Clock gates take ``scan_en``
on their scan enable. The SRAMs' BIST ports are tied off inside.

The insertion delay of ``scan_en`` from the top's port, with the SDCs' derates and driver, is
below (early is the earliest early arrival, late the latest late arrival). The slices' pins are
reached first; each slice adds its own tree from its pin to its 6,625 SCE pins.

==============================  ===============  ===============  ===============
Pins (early to late, ns)        slow             typical          fast
==============================  ===============  ===============  ===============
top, 4,098 SCE pins             0.853 to 5.835   0.509 to 3.433   0.320 to 2.044
top, the four slices' pins      0.864 to 1.555   0.522 to 0.955   0.339 to 0.617
slice, from its own pin         1.512 to 4.595   0.856 to 2.746   0.526 to 1.667
==============================  ===============  ===============  ===============

The latest flop of a slice thus sees ``scan_en`` about 6.2 ns after the top's port at the slow
corner. In the shift mode the slice's own sign-off leaves +24.30 ns of setup (slow) and +0.489 ns
of hold (fast) on these paths, and flat timing across the hierarchy passed in both modes (R22).

What the GDS holds
------------------

===============================  =================================================================
Content                          Figure
===============================  =================================================================
metal fill                       522,553 shapes on Metal1 to TopMetal2 at the top, kept off the
                                 slices' outlines (each slice holds its own)
TopMetal2 fill in each slice     8 um bands between the top's straps, about 30% of the slice (R14)
Activ and GatPoly fill           tiles everywhere outside cells and macros, up to the outline
decap                            5.43% of the standard-cell area at the top, 5.46% in each slice
                                 (R28)
spare cells                      2.41% of the top's instances, every cell within 96.1 um
                                 of one; 1.63% in each slice, within 99.5 um (R28)
antenna diodes                   a diode beside every SRAM input that logic drives (92 at the top,
                                 102 in each slice), and those of the router's antenna rounds
===============================  =================================================================

Spares are clusters of tied-off cells named ``spare_<cluster>_<k>``, a quarter of them scan flops
(sg13g2_sdfrbpq_1) on a nearby clock leaf and the rest small gates with every input tied low
through its own sg13g2_tielo. The ECO round adds clusters of four gates (``spare_reach_*``)
wherever a row lies more than 160 um from a spare. Their places are in the final database.

Antenna state of the pins
-------------------------

The abstract gives each input pin the gate area behind it (ANTENNAGATEAREA) and each output pin
the diffusion area of its driver (ANTENNADIFFAREA). Every signal port but the clocks has a buffer
of its own at the pin, so the values are small: 0.1092 or 0.2132 um² on the inputs, 0.7068 um² on
the outputs, 0.3146 um² on ``test_mode``, and the clock tree's first stage on ``clk``
(2.9016 um²) and ``link_clk`` (1.4508 um²). No input pin has a diode, so a long chip wire into one
that breaks the kit's ratio needs a diode on the chip's side.

Inside the top the sign-off command's antenna check found no violation, with the slices' input
gate areas in its count, and the stricter deck of the project's check-antenna found no marker on the
top's GDS.

Timing exceptions
-----------------

Each path exception covers the endpoints of the constrained paths that its ``-from``, ``-to`` and
``-through`` select, counted on its own with the delay limits in place. No SDC has a
set_multicycle_path or a set_disable_timing.

========================================================================  ==========  ==========
Exception                                                                 Functional  Shift
========================================================================  ==========  ==========
``set_case_analysis`` on ``test_mode``                                    constant    constant
``set_case_analysis`` on ``scan_en``                                      constant    --
``set_max_delay 40.0 -ignore_clock_latency``, through ``scan_en``,        --          66
clk to link_clk
``set_max_delay 40.0 -ignore_clock_latency``, through ``scan_en``,        --          4,046
link_clk to clk
``set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]``     4           3,512
``set_false_path -hold -from [get_ports rst_n]``                          4           3,512
``set_max_delay 8.0 -ignore_clock_latency -from [get_ports link_rst_n]``  3           67
``set_false_path -hold -from [get_ports link_rst_n]``                     3           67
``set_false_path -from [get_ports {scan_in[*]}]``                         20          --
``set_false_path -to [get_ports {scan_out[*]}]``                          20          --
``set_max_delay 8.0 -ignore_clock_latency``, clk to link_clk              39          105
``set_max_delay 8.0 -ignore_clock_latency``, link_clk to clk              7           4,053
``set_false_path -hold``, clk to link_clk                                 39          105
``set_false_path -hold``, link_clk to clk                                 7           4,053
total                                                                     146         19,586
========================================================================  ==========  ==========

The sign-off command records 19,732 excepted endpoints over both modes for the top (run R28) and none
for the slice, whose SDCs hold only constants. Almost all of the top's come from the shift mode,
where ``test_mode`` bypasses the reset synchronizers, so that ``rst_n`` reaches the reset pin of
every core register of the top and each slice's ``rst_n``, and ``link_rst_n`` every link register.
With ``scan_en`` timed there, its paths from one clock's launch into the other clock's flops add
the SE pins of both domains to the crossings' bounds, where the 40 ns bound through ``scan_en``
takes them. The maximum delays and the hold false paths each count every one of them. The
script's sum is the same.
