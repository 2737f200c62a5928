Integration notes
=================

These notes are for the engineer who places ``tkp_top`` in the chip, between the ADC block along
its north edge and the serializer along its south edge. They give what the chip must provide at
the boundary: pins, supply, keep-outs, clocks, resets, scan, port budgets and the exceptions of
each timing mode, with what the GDS already holds. Formats and registers are in the interface
document (Spurwing-TKP interface); the views and reports that come with the level are listed in
the hand-off document (Hand-off to chip integration, section Views).

Every figure names the run that made it. Where no
run has measured a figure yet, the table says so: "from the release build" means that the figure
comes from the final database of the release build and has not been read yet. Positions that
follow from the floorplan scripts' rules are marked as computed; they are not measurements.

The figures that depend on the final database are printed, one corner a session, by:

.. code-block:: none

   env DESIGN=tkp_top LEVEL_DIR=build/tkp_top CORNER=slow \
     openroad -no_init -no_splash -exit flow/scripts/integration_figures.tcl

with ``CORNER`` set to ``slow``, ``typ`` and ``fast`` in turn. It prints three tables: every pin
of the abstract by edge with its layer, centre, size and antenna values; the insertion delay and
skew of each clock in each mode; and every timing exception of each mode with the endpoints that
it covers. It stops with an error when it can't read the database, the abstract, the corner's SPEF
or a mode's SDC, and prints no figure in their place.

Outline and layers
------------------

The outline is fixed (Spurwing-TKP specification, section Floorplan): 7,629.92 um by 1,488.36 um,
origin at the lower-left corner, core from (5.28, 7.56) to (7,624.80, 1,481.76). The sign-off run of
R17 records a die area of 11.356 mm². The block is placed in R0; its pins face the ADC block on
the north edge and the serializer on the south edge.

The top routes signals on Metal2 to TopMetal1 and uses TopMetal2, the kit's top metal, for its
supply straps only. Inside it, computed from the floorplan rules:

=================  ===========================  =======================  ===================
Region             x (um)                       y (um)                   Holds
=================  ===========================  =======================  ===================
slice 0 (R0)       5.28 to 1,637.76             87.56 to 1,455.92        ``u_slice0``
slice 1 (R0)       1,657.76 to 3,290.24         87.56 to 1,455.92        ``u_slice1``
center strip       3,290.24 to 4,340.24         7.56 to 1,481.76         top logic, both tables
slice 2 (MY)       4,340.24 to 5,972.72         87.56 to 1,455.92        ``u_slice2``
slice 3 (MY)       5,992.72 to 7,625.20         87.56 to 1,455.92        ``u_slice3``
bus strip          under the four slices        7.56 to 87.56            repeaters, resets
north band         over the four slices         1,455.92 to 1,481.76     sample buffers
=================  ===========================  =======================  ===================

Pins
----

The top has 231 signal pins and the two supply nets VDD and VSS (233 ports in the LVS of run R10).
Every signal pin is a Metal4 rectangle 0.20 um wide and 1.00 um deep that touches the die edge,
on the Metal4 track grid (0.48 um pitch from x = 0). There are no pins on the west or east edge.
The positions below are computed from the floorplan scripts' rules. The slice pin positions
that the sample and scan pins follow were checked against the slice abstract of the release
build and agree to the nanometre. The final table of the top's pins comes from the release build.

North edge
~~~~~~~~~~

The 124 sample pins, centred at y = 1,487.86 um. Each lies right above the slice pin that it
feeds, so the pitch is that of the slice's sample pins: 28.80 or 29.28 um. Slices 2 and 3 are
mirrored, so their pins run in the opposite order.

================================  =========  ==========================  ====================
Pins                              Layer      x, west to east (um)        Order, west to east
================================  =========  ==========================  ====================
``smp0_bin[0]`` to ``[4]``        Metal4     740.64 to 856.80            bin 0 first
``smp0_data[0]`` to ``[19]``      Metal4     886.08 to 1,438.56          data 0 first
``smp0_pad[0]`` to ``[4]``        Metal4     1,467.36 to 1,584.00        pad 0 first
``smp0_valid``                    Metal4     1,612.80
``smp1_bin[0]`` to ``[4]``        Metal4     2,393.12 to 2,509.28        bin 0 first
``smp1_data[0]`` to ``[19]``      Metal4     2,538.56 to 3,091.04        data 0 first
``smp1_pad[0]`` to ``[4]``        Metal4     3,119.84 to 3,236.48        pad 0 first
``smp1_valid``                    Metal4     3,265.28
``smp2_valid``                    Metal4     4,365.20
``smp2_pad[4]`` to ``[0]``        Metal4     4,394.00 to 4,510.64        pad 4 first
``smp2_data[19]`` to ``[0]``      Metal4     4,539.44 to 5,091.92        data 19 first
``smp2_bin[4]`` to ``[0]``        Metal4     5,121.20 to 5,237.36        bin 4 first
``smp3_valid``                    Metal4     6,017.68
``smp3_pad[4]`` to ``[0]``        Metal4     6,046.48 to 6,163.12        pad 4 first
``smp3_data[19]`` to ``[0]``      Metal4     6,191.92 to 6,744.40        data 19 first
``smp3_bin[4]`` to ``[0]``        Metal4     6,773.68 to 6,889.84        bin 4 first
================================  =========  ==========================  ====================

South edge
~~~~~~~~~~

The 107 other pins, centred at y = 0.50 um: each slice's eight scan pins right below the slice's
own, and the command, trigger, clock, reset, test and readout pins in one run across the middle
of the center strip, 150 um in from each side of it, at a pitch of 10.08 or 10.56 um.

=====================================  =========  ==========================  =================
Pins                                   Layer      x (um)                      Order
=====================================  =========  ==========================  =================
``scan_in[0]`` to ``[3]``              Metal4     807.84 to 824.16            west to east
``scan_out[0]`` to ``[3]``             Metal4     829.92 to 846.24            west to east
``scan_in[4]`` to ``[7]``              Metal4     2,460.32 to 2,476.64        west to east
``scan_out[4]`` to ``[7]``             Metal4     2,482.40 to 2,498.72        west to east
``cmd_data[0]`` to ``[7]``             Metal4     3,440.16 to 3,511.20        west to east
``cmd_valid``                          Metal4     3,521.28
``trg_valid``                          Metal4     3,531.36
``trg_word[0]`` to ``[15]``            Metal4     3,541.44 to 3,693.60        west to east
``clk``                                Metal4     3,703.68
``rst_n``                              Metal4     3,713.76
``scan_en``                            Metal4     3,723.84
``scan_in[16]`` to ``[18]``            Metal4     3,733.92 to 3,754.56        west to east
``scan_out[16]`` to ``[18]``           Metal4     3,764.64 to 3,784.80        west to east
``test_mode``                          Metal4     3,794.88
``link_clk``                           Metal4     3,804.96
``link_rst_n``                         Metal4     3,815.04
``scan_in[19]``                        Metal4     3,825.60
``scan_out[19]``                       Metal4     3,835.68
``ro_data[0]`` to ``[31]``             Metal4     3,845.76 to 4,159.68        west to east
``ro_last``                            Metal4     4,169.76
``ro_ready``                           Metal4     4,180.32
``ro_valid``                           Metal4     4,190.40
``scan_out[11]`` to ``[8]``            Metal4     5,131.76 to 5,148.08        west to east
``scan_in[11]`` to ``[8]``             Metal4     5,153.84 to 5,170.16        west to east
``scan_out[15]`` to ``[12]``           Metal4     6,784.24 to 6,800.56        west to east
``scan_in[15]`` to ``[12]``            Metal4     6,806.32 to 6,822.64        west to east
=====================================  =========  ==========================  =================

Supply pins
~~~~~~~~~~~

VDD and VSS are TopMetal2 straps 6 um wide at a 40 um pitch that run the length of the die, from
x = 5.28 um to 7,624.80 um (run R15 gives this extent for the row that the grid stage laid again).
There are 37 of each. VSS straps are centred at y = 17.56 + 40k um and VDD straps at
y = 37.56 + 40k um, for k = 0 to 36; the centres are those of the supply taps in the top's sign-off
configuration. The grid also leaves short TopMetal2 pieces over the slices in the north band,
which carry no tap. Which of these shapes the abstract gives as pin shapes is not yet measured:
from the release build.

Supply taps and the chip's grid
-------------------------------

The top's power analysis takes the supply at five taps on each TopMetal2 strap, at 0.1, 0.3, 0.5,
0.7 and 0.9 of the die's length: x = 762.99, 2,288.98, 3,814.96, 5,340.94 and 6,866.93 um. That is
185 taps on each net, 370 in all, each an ideal source (Spurwing-TKP specification, section Power,
fill and spares). With them, the static drop from the taps to the slice pins was:

=====  ==========================================  ==================  =====
Net    Worst drop                                  Limit               Run
=====  ==========================================  ==================  =====
VDD    0.066%, 0.796 mV at delaybuf_9_clk          1.0% (top's share)  R15
VSS    0.088%, 1.06 mV at clkbuf_1_0_2_clk         1.0% (top's share)  R15
=====  ==========================================  ==================  =====

The sign-off run of R17 passed its IR check (2 of 2 items) on the final database; its drop
figures are not in the record, and come from the release build.

The chip's grid must join the straps as the analysis assumed:

* Each strap must be held at the supply at its five tap positions. The specification's 2% (at
  1.25 times the peak draw, 1.6% at the workload's power) is already divided, 1.0% to the top
  and 0.6% to each slice, so no part of it is left for the chip's own grid between the supply and
  the taps. The chip team must budget that drop apart.
* TopMetal2 is the kit's top metal, and the VDD and VSS straps alternate every 20 um on it along
  the whole die. A chip strap on TopMetal2 can't cross the top without shorting them, so the taps
  in the middle of the die can be reached only from above the straps, not by TopMetal2 wiring
  across the block.
* A grid that feeds the straps only at their west and east ends (at x = 5.28 and 7,624.80 um) is not
  the case that was analysed, and its drop over 7.6 mm of strap has not been measured.

Inside the top, each TopMetal2 strap lands on every slice's TopMetal1 supply straps of its net
with one via array per crossing (5,440 VDD and 5,504 VSS vias in run R15), and every strap stands
3 um or more from the slices' TopMetal2 fill. A slice placed at another height would have to keep
that phase (VSS at 10 um and VDD at 30 um above each multiple of 40 um of the slice's height).

Keep-outs and routing blockages
-------------------------------

* The abstract obstructs each layer that the top uses over its outline (it is written with
  ``write_abstract_lef -bloat_occupied_layers``). No chip wiring crosses the block; the pins are
  reached from outside the outline on Metal4.
* The slice's abstract in the release build obstructs Metal1 to TopMetal1 only between x = 4.80
  and 1,627.68 um, leaving its 4.80 um side margins open, while its GDS holds metal fill in those
  margins (run R10 found 27,000 of the top's fill shapes there before the top's fill stage kept
  clear of them). The top's abstract is written by the same step, so its own side margins may be
  open in the abstract too, while its GDS holds fill there: its obstruction extents are not yet
  measured, from the release build. Until they are, keep every chip wire and fill shape off the
  whole outline, margins included, and 1 um clear of it, as the top's fill stage keeps its own
  fill 1 um clear of each slice.
* The top's GDS holds Activ and GatPoly fill up to its outline (below), so the chip's front-end
  fill must keep the kit's fill-to-fill spacing from the outline.
* Signal pins lie only on the north and south edges; nothing enters from the west or east.

Clocks
------

==========  ==========  ==========  ============================================  ============
Clock       Port        Period      Sinks                                         Shift period
==========  ==========  ==========  ============================================  ============
clk         clk         8.333 ns    the top's core registers, the geometry and    40 ns
                                    likelihood tables, the four slices' clk pins
link_clk    link_clk    8.0 ns      the link-domain registers of the readout      40 ns
                                    FIFO and link
==========  ==========  ==========  ============================================  ============

The two clocks are unrelated; the only crossings are those of the readout FIFO (below, and the
specification's section Clocks, resets and modes). Uncertainty is 0.25 ns for setup and 0.05 ns
for hold, with 5% derates early and late. The SDC drives every input with sg13g2_buf_2, the clock
ports included, so the insertion delay counts from a sg13g2_buf_2 driving each clock pin.

Insertion delay is the arrival of the active clock edge at each sink's clock pin from the clock
port, with the SDC's derates: min is the earliest early arrival, max the latest late arrival, and
skew the spread of the late arrivals over the sinks. Each cell holds min / max / skew in ns.

======================  =====  ======================  ======================  ======================
Clock, sinks            Mode   slow                    typical                 fast
======================  =====  ======================  ======================  ======================
clk, registers          func   from the release build  from the release build  from the release build
clk, registers          shift  from the release build  from the release build  from the release build
clk, tables (SRAMs)     func   from the release build  from the release build  from the release build
clk, tables (SRAMs)     shift  from the release build  from the release build  from the release build
clk, slices' clk pins   func   from the release build  from the release build  from the release build
clk, slices' clk pins   shift  from the release build  from the release build  from the release build
link_clk, registers     func   from the release build  from the release build  from the release build
link_clk, registers     shift  from the release build  from the release build  from the release build
======================  =====  ======================  ======================  ======================

The only committed clock figures are means. Run R16 measured the mean arrival of clk at the top's
own registers at the fast corner as 1.684 ns, and at the flat netlist with the slices' registers
in it as 1.509 ns, 0.175 ns earlier, so the slices' registers take the clock earlier than the
top's own. That was the database of run R15; R17's is the same after one more patch round, which
added 11 hold buffers (run R16).

The top's timing views carry the tree's latency in their arcs and cover the functional mode only
(Hand-off to chip integration, section Views). Shift timing at the chip needs the netlist and
SPEF of the top.

Port budgets
------------

The budgets are the specification's (Spurwing-TKP specification, section Port budgets) and the
sign-off configuration's timing ports. Every input is driven by sg13g2_buf_2 (pin X) and every
output loaded with 20 fF. Input and output delays count from the mean clock arrival at the top's
registers: the SDC takes as reference the register whose arrival is nearest the mean of the
standard-cell registers (the tables and slices left out).

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 18 14 14 8

   * - Ports
     - Clock
     - Mode
     - Input delay (ns)
     - Output delay (ns)
     - Driver
     - Load
   * - ``smp{k}_*``
     - clk
     - func
     - 0 to 3.3
     -
     - sg13g2_buf_2
     - none (inputs)
   * - ``cmd_valid``, ``cmd_data``
     - clk
     - func
     - 0 to 4.2
     -
     - sg13g2_buf_2
     - none (inputs)
   * - ``trg_valid``, ``trg_word``
     - clk
     - func
     -
     - 0 to 4.6
     - none (outputs)
     - 20 fF
   * - ``ro_valid``, ``ro_data``, ``ro_last``
     - link_clk
     - func
     -
     - 0 to 3.2
     - none (outputs)
     - 20 fF
   * - ``ro_ready``
     - link_clk
     - func
     - 0 to 3.2
     -
     - sg13g2_buf_2
     - none (inputs)
   * - ``rst_n``
     - clk
     - func
     - 0; set_max_delay 8.333 to its synchronizer, no hold check
     -
     - sg13g2_buf_2
     - none (inputs)
   * - ``link_rst_n``
     - link_clk
     - func
     - 0; set_max_delay 8.0 to its synchronizer, no hold check
     -
     - sg13g2_buf_2
     - none (inputs)
   * - ``scan_in``, ``scan_out``
     - clk; link_clk for chain 19
     - func
     - 0, false path
     - 0, false path
     - sg13g2_buf_2
     - 20 fF
   * - ``scan_en``, ``test_mode``
     - none
     - both
     - constant, not timed
     -
     - sg13g2_buf_2
     - none (inputs)
   * - ``rst_n``, ``link_rst_n``
     - clk, link_clk
     - shift
     - 0; set_max_delay 8.333 and 8.0 to every register of the domain, no hold check
     -
     - sg13g2_buf_2
     - none (inputs)
   * - every other port
     - its own
     - shift
     - 0 to 10.0
     - 0 to 10.0
     - sg13g2_buf_2
     - 20 fF

In the shift mode the core ports and chains 0 to 18 count from clk and the ``ro_`` ports and
chain 19 from link_clk.

What they ask of the chip:

* An input budget of 3.3 ns means that the data must be at the pin at most 3.3 ns after the
  clock edge has reached the top's registers (their mean arrival), and a minimum of 0 that it
  must not change before that. The flow repaired the command, sample and scan inputs for hold as
  if their data came 0.25 ns sooner, and flat timing across the hierarchy passed at every corner
  and mode in run R17, the worst being +0.014 ns of hold at the fast corner.
* An output budget of 4.6 ns (3.2 ns on the link) is the time that the top leaves to the chip's
  wire and capture register before the next edge, counted at the top's mean arrival; the
  minimum of 0 means that an output may change as soon as the edge reaches the top's registers.
* The chip must drive each input at least as hard as sg13g2_buf_2 would at the pin, and load
  each output with no more than 20 fF, wire included; otherwise the top's timing must be checked
  again with the chip's own driver and load.
* The mean arrival against which the budgets count is from the release build at each corner
  (the fast-corner mean of run R16 above is the only committed one).

Resets
------

``rst_n`` resets the core domain (the slices and the top's core logic) and ``link_rst_n`` the link
domain. Both are asynchronous, active low, and may be asserted and released in any order and any
cycle. Each asserts at once. The release is synchronized at the top by a two-stage synchronizer in
its own domain; the core reset then passes one distribution register for each slice and one for
the top's own logic, so the whole core leaves reset on the third clk edge after ``rst_n`` rises,
and the link domain on the second link_clk edge after ``link_rst_n`` rises (Spurwing-TKP interface,
section Reset of one clock domain alone). In the functional SDC each reset need only reach its
synchronizer within one period of its clock (8.333 ns and 8.0 ns), with no hold check, so the chip
has no timing to meet on either beyond a clean edge.

What each reset does at the ports when it is low alone, from the interface document's section on
resets and the RTL of the readout FIFO and merger:

=================  =======================================  =======================================
Port or path       ``rst_n`` low, ``link_rst_n`` high       ``link_rst_n`` low, ``rst_n`` high
=================  =======================================  =======================================
``smp{k}_*``       not taken                                taken as usual
``cmd_*``          not taken; the rest of a packet under    taken as usual
                   way at the release is ignored
``trg_valid``      low                                      trigger words as usual
``ro_valid``       low, since the link side of the FIFO is  low
                   reset through its synchronizer of the
                   core reset
``ro_ready``       ignored                                  ignored
records            the record under way is cut without      no record starts; the rest of a record
                   its ``ro_last``                          under way is drained from the slices
                                                            and dropped; replies wait
after release      first word on the link: abort word,      first word on the link: abort word,
                   bit 1 (core reset) set                   bit 0 (link reset) set
=================  =======================================  =======================================

The abort word is ``{4'b1010, 26'b0, core_reset, link_reset}`` and is a record of its own. The
serializer should drop a partial record when it sees it. A slice on its own has no synchronizer:
its ``rst_n`` comes from its distribution register in the bus strip right below the slice.

With ``test_mode`` at 1 the synchronizers and distribution registers are bypassed: ``rst_n``
drives the reset of every core register directly and ``link_rst_n`` every link register, and
each side of the FIFO takes only its own domain's reset. The shift SDC bounds each reset to every
register of its domain by one period (set_max_delay 8.333 ns and 8.0 ns), which the sign-off run
of R17 met.

ADC block
---------

The four sample ports must present an event's first sample (bin 0, pads 0 and 1) in the same
clk cycle, and keep the four layers in step for the whole event. The slices number events and
allocate buffer slots independently, and they stay in agreement only because they see the same
events in the same cycles. The top's ``slot_mismatch`` register flags a cycle in which the
slices' ``evt_full`` outputs differ, which is the first sign of layers out of step.

Samples come one pad pair a cycle with no back-pressure. An event may follow the previous one
with no idle cycle. A pause inside an event (valid low) is allowed and simply delays the
event. Tags are checked, and a sample that breaks the order counts as a tag error and is taken
as zero, so a glitch costs one sample rather than the framing of every following event.

The sample pins stand right above the slice that they feed, and their buffers sit in the top's
north band right under each pin (run R10 found every sample buffer within 13.1 um of its port),
so the ADC block's drivers should sit opposite the slice that they feed.

Command stream and decisions
----------------------------

Packets are runs of bytes with cmd_valid high, and a gap of one cycle is needed between two
packets. Registers are written between events: a write while an event is in flight may apply to
part of that event. Level-1 decisions carry the 8-bit event number, counted from 0 after reset
by every slice and the matcher. A decision for event n also rejects every older event that is
still waiting, so a lost decision costs one event and frees its slot at the next decision.
Decisions should come in the order of the events. Never write a slice's ``release`` register
from the command stream: the readout merger writes it when every slice has sent its part of a
record, and an early release lets the slices disagree on which events are stored.

Readout link
------------

The link is a 32-bit valid/ready interface on link_clk, with ro_last closing each record. An
event record has four slice parts, each opened by a slice header whose bit 25 tells whether
240 sample words follow. A configuration reply is two words. After a reset of either clock
domain the first word is an abort word, a record of its own, and any record under way at the
reset is cut short without its ro_last. The serializer should drop the partial record when it
sees the abort word.

Scan and test
-------------

Full scan with muxed scan flops, 20 chains. Chains never mix clocks and never end on a
synchronizer's first stage. The shift simulation through all 20 chains passed in run R17
(check-scan, the top with its slices).

========  ========================================  ========  =================================
Chains    Flops                                     Clock     Length (flops)
========  ========================================  ========  =================================
0 to 3    slice 0                                   clk       from the release build
4 to 7    slice 1                                   clk       from the release build
8 to 11   slice 2                                   clk       from the release build
12 to 15  slice 3                                   clk       from the release build
16 to 18  the top's core domain                     clk       from the release build
19        the top's link domain                     link_clk  from the release build
========  ========================================  ========  =================================

Each slice has about 6,400 flops at synthesis and the top's logic about 4,100 (Spurwing-TKP
specification, section Levels and units); the slice's four chains held about 1,600 flops each in
run R2. The flow splits each clock's flops into as many vertical stripes as it has chains, west
to east in the level's own coordinates (so in slices 2 and 3, which are mirrored, chain 4k runs
through the eastmost stripe in the chip's coordinates), and each chain runs north through the west half of its stripe and
back south through the east half in 20 um bands, so that both its ends lie near the south edge
and its scan pins. Spare flops are in no chain.

* Shift: ``scan_en`` = 1 and ``test_mode`` = 1, both clocks at 25 MHz (40 ns). Every port has a
  budget of 10 ns in and out of its own clock.
* ``test_mode`` at 1 bypasses the reset synchronizers and distribution registers, so the tester
  drives reset directly. Clock gates take ``scan_en`` on their scan enable and pass the clock in
  shift.
* Neither SDC times ``scan_en`` or ``test_mode``: both are constants in both modes. No mode times
  a capture cycle (``scan_en`` at 0 with ``test_mode`` at 1) or the change of ``scan_en``, so a
  capture must leave ``scan_en`` time to settle across the die; its delay has not been measured.
* In the functional mode the scan ports are false paths, with ``scan_en`` holding every scan
  multiplexer on its functional input.
* The SRAMs' BIST ports are tied off in the wrappers and are not reachable from the chip pins.

What the GDS already holds
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Content
     - Figure
     - Run
   * - metal fill, Metal1 to TopMetal2
     - 570,553 shapes at the top; 48,154 removed from the slices' outlines, which hold their own
     - R15; the final count from the release build
   * - TopMetal2 fill in each slice
     - 8,500 shapes in 8 um bands between the top's straps, 30.4% of the slice
     - R14
   * - Activ and GatPoly fill
     - tiles on a 5 um pitch everywhere outside the cells and macros, up to the outline
     - count from the release build
   * - decap cells, top
     - 5.39% of the standard-cell area (at least 5%)
     - R17
   * - decap cells, each slice
     - 5.47% of the standard-cell area
     - R16
   * - spare cells, top
     - 2.44% of the instances; every logic cell within 156.63 um of one (at most 200 um)
     - R16 (share), R17 (distance)
   * - spare cells, each slice
     - 1.64% of the instances; every logic cell within 155.45 um of one
     - R14
   * - antenna diodes at the SRAMs
     - a diode beside every SRAM input that a cell drives: 102 in each slice; at the top 92 in
       the trial of run R13
     - R14 (slice); the top's count from the release build
   * - antenna repair diodes
     - those of the router's antenna rounds, with no net over the rule by the router's count
     - R15; count from the release build

Spares are clusters of tied-off cells placed after the clock tree at the centre of the logic in
each 130 um square that holds some: in the center strip, in the bus strip under the slices and
in the north band above each slice. A quarter of each cluster are scan flops (sg13g2_sdfrbpq_1)
clocked from a nearby leaf of the tree, the rest sg13g2_nand2_2, nor2_2, inv_2, a21oi_1,
o21ai_1, buf_4, xor2_1, mux2_1 and nand3_1, every input tied low through an sg13g2_tielo of its
own; they are named ``spare_<cluster>_<k>``. The ECO round adds a cluster of four gates (nand2_2,
nor2_2, inv_2, a21oi_1, named ``spare_reach_*``) wherever a row lies more than 160 um from a
spare: 26 clusters in run R15. The place of every spare is in the final database; the count and
places of the release build are from the release build.

Antenna state of the pins
-------------------------

The abstract gives each signal pin the antenna values of what stands behind it inside the level:
an input pin the gate area of the cell inputs on its net (ANTENNAGATEAREA), and any pin the
diffusion area of the drivers and diodes on its net (ANTENNADIFFAREA). An input pin with no gate
behind it gets no gate area. At the top every signal port but the two clocks has a buffer of its own
(sg13g2_buf_2) at the pin, so each such input pin shows one buffer's gate and each output pin one
buffer's diffusion; the clock pins show the gates of the clock tree's first stage. The hand-off checks
that every pin carries the values that its net calls for (Hand-off to chip integration, section
Views).

The slice's abstract carries these values from the release build on. The top's abstract is
written by the same step, but no committed run has written one with them: an abstract of run R17
or earlier has none. The top's pin values are therefore from the release build. The chip's
antenna check must read them, and a chip wire into an input pin that breaks the kit's ratios
(a cumulative ratio of 200 on Metal4, for instance) needs a diode on the chip's side.

Inside the top, the strict antenna deck on the top's GDS found 10 markers on 2 gates, with a worst
metal ratio of 217.955, which the project's check takes up to 220 against the rule's 200 (run
R17). The records do not say where these two gates stand. The sign-off run of R17 left the slices'
inputs out of its antenna check for want of their gate areas; with the slice's new abstract, that
check is from the release build.

Timing exceptions
-----------------

The sign-off command counts what each path exception covers on its own (the endpoints of the
constrained paths that its ``-from``, ``-to`` and ``-through`` select, with the delay limits in
place and before any false path) and sums this over the exceptions and the modes. Constants
(set_case_analysis) count as exceptions but cover no endpoint in that sum. No SDC of either level
has a set_multicycle_path or a set_disable_timing.

=========  ==========  ==================  =================  =============================
Level      Exceptions  Excepted endpoints  Timed endpoints    Run
=========  ==========  ==================  =================  =============================
tkp_slice  4           0                   39,714             R14 (written unchanged by
                                                              R15 and R16)
tkp_top    22          8,442               25,281             R17
=========  ==========  ==================  =================  =============================

Functional mode of the top:

.. list-table::
   :header-rows: 1
   :widths: 5 45 30 20

   * - No.
     - Exception
     - Reaches
     - Endpoints
   * - 1
     - ``set_case_analysis 0 [get_ports scan_en]``
     - every scan multiplexer and clock gate
     - none (a constant)
   * - 2
     - ``set_case_analysis 0 [get_ports test_mode]``
     - the reset bypasses
     - none (a constant)
   * - 3
     - ``set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]``
     - the core reset synchronizer
     - from the release build
   * - 4
     - ``set_false_path -hold -from [get_ports rst_n]``
     - the same as 3
     - from the release build
   * - 5
     - ``set_max_delay 8.0 -ignore_clock_latency -from [get_ports link_rst_n]``
     - the link reset synchronizer
     - from the release build
   * - 6
     - ``set_false_path -hold -from [get_ports link_rst_n]``
     - the same as 5
     - from the release build
   * - 7
     - ``set_false_path -from [get_ports {scan_in[*]}]``
     - the first flop of chains 16 to 19 and the slices' scan inputs
     - from the release build
   * - 8
     - ``set_false_path -to [get_ports {scan_out[*]}]``
     - the 20 scan outputs
     - from the release build
   * - 9
     - ``set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks link_clk]``
     - the readout FIFO's crossings into the link domain
     - from the release build
   * - 10
     - ``set_max_delay 8.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks clk]``
     - the readout FIFO's crossings into the core domain
     - from the release build
   * - 11
     - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks link_clk]``
     - the same as 9
     - from the release build
   * - 12
     - ``set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]``
     - the same as 10
     - from the release build

Shift mode of the top:

.. list-table::
   :header-rows: 1
   :widths: 5 45 30 20

   * - No.
     - Exception
     - Reaches
     - Endpoints
   * - 1
     - ``set_case_analysis 1 [get_ports scan_en]``
     - every scan multiplexer and clock gate
     - none (a constant)
   * - 2
     - ``set_case_analysis 1 [get_ports test_mode]``
     - the reset bypasses
     - none (a constant)
   * - 3
     - ``set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]``
     - the reset of every core register of the top, and each slice's ``rst_n``
     - from the release build
   * - 4
     - ``set_false_path -hold -from [get_ports rst_n]``
     - the same as 3
     - from the release build
   * - 5
     - ``set_max_delay 8.0 -ignore_clock_latency -from [get_ports link_rst_n]``
     - the reset of every link register
     - from the release build
   * - 6
     - ``set_false_path -hold -from [get_ports link_rst_n]``
     - the same as 5
     - from the release build
   * - 7
     - ``set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks link_clk]``
     - the readout FIFO's crossings into the link domain
     - from the release build
   * - 8
     - ``set_max_delay 8.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks clk]``
     - the readout FIFO's crossings into the core domain
     - from the release build
   * - 9
     - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks link_clk]``
     - the same as 7
     - from the release build
   * - 10
     - ``set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]``
     - the same as 8
     - from the release build

Why the top counts 8,442 excepted endpoints and the slice none:

* The slice's SDCs have no path exception at all. Its four exceptions are the constants on
  ``scan_en`` and ``test_mode`` in each mode, and its ``rst_n`` is an ordinary timed input with a
  budget of 2.0 ns (Spurwing-TKP specification, section Port budgets), checked for recovery and
  removal inside the slice.
* The top's reset ports are asynchronous, so each is bounded by a set_max_delay and freed from
  hold by a set_false_path. In the functional mode they reach only their synchronizers. In the
  shift mode ``test_mode`` at 1 bypasses the synchronizers and the distribution registers, so
  ``rst_n`` reaches the reset pin of every core register of the top and the ``rst_n`` pin of each
  slice, and ``link_rst_n`` every link register. Exceptions 3 and 4 of the shift mode then each
  cover every one of those endpoints, and 5 and 6 every link register. The count takes each
  exception on its own, so every register of the top with an asynchronous reset counts twice.
  With about 4,100 flops in the top's logic, that accounts for up to about 8,200 of the 8,442.
* The remainder should be the crossings of the readout FIFO in both modes (four exceptions in
  each) and, in the functional mode, the reset synchronizers and the scan ports. The split is not
  yet measured.

The endpoints of each exception are from the release build; the figures script prints them. The
sign-off run of R17 also records the sum of the distinct set_max_delay values, 16.333 ns (8.333 and
8.0).

Power
-----

The top's workload power is 250.7 mW at the typical corner, with each slice's own 52.21 mW in it
(runs R17 and R14), about 209 mA at 1.2 V. The static drop budget is 1.0% from the taps to the
slice pins and 0.6% inside each slice, at the peak-draw workload. The slice's abstract has its
supply pins on TopMetal1 and TopMetal2 obstructions over its TopMetal2 fill, in 8 um bands
between the places of the top's TopMetal2 straps (VSS at 10 um and VDD at 30 um above each
multiple of 40 um of the slice's height). A slice placed at another height must keep that phase
to the top's straps.

Figures still to come from the release build
--------------------------------------------

* the final table of the top's pins, with their antenna values, and the abstract's obstruction
  extents, in particular whether the side margins are open;
* which TopMetal2 shapes the abstract gives as supply pins;
* the insertion delay and skew of clk (registers, tables, slices) and link_clk in both modes at
  the three corners, and the mean arrival that the port budgets count from;
* the static drop of each net on the final database;
* the scan chain lengths;
* the Activ and GatPoly fill count, the final metal fill count and the spare count and places;
* the endpoints of each timing exception of the top;
* the top's antenna check with the slices' input gate areas.
