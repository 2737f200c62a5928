Spurwing-TKP specification
==========================

Spurwing-TKP is the tracklet processor of a transition-radiation trigger front-end chip in IHP
SG13G2. One chip serves one pad column of a four-layer detector stack, with 24 pads per layer
sampled at 10 MS/s by the ADC block beside it. Each of four identical layer slices filters its
layer's samples, finds hits, fits straight lines and sends up to four 32-bit tracklets to the
matcher at the top. The matcher projects the tracklets to a reference plane, groups those from
three or more layers, sums an electron likelihood and issues a 16-bit trigger word. Raw filtered
samples wait in each slice's event buffer until the level-1 decision, and accepted events are
drained to the serializer over a 32-bit link.

The algorithms follow "Fast Data Processing in ALICE TRD FEE & GTU": the filter chain and tail
cancellation, the center-of-gravity position and running-sum line fit of the tracklet processor,
the 32-bit tracklet word, and the projection-and-window matching of the global tracking unit.
What is seen at the ports and registers, with every format and all the arithmetic, is in the
interface document (Spurwing-TKP interface). This document gives the structure, the clocking,
the floorplan and the budgets behind it.

Levels and units
----------------

There are two levels. ``tkp_slice`` is hardened once and placed four times. ``tkp_top`` holds
the shared logic and instantiates the four slices with no parameter override. These names are
the module names, the sign-off names and the build folder names.

========  ===================================  ====================================================
Level     Unit (module)                        Job
========  ===================================  ====================================================
slice     input lane (``tkp_input_lane``)      tag check, pedestal, gain, tail cancellation with
                                               per-pad state, two samples a cycle
slice     event buffer (``tkp_event_buffer``)  two 512x32 two-port SRAMs, four event slots
slice     hit finder (``tkp_hit_finder``)      three-pad local maximum, charge, center of gravity
slice     fit entries (``tkp_fit_entries``)    FIT_ENTRIES accumulators of the fit sums and bin
                                               mask
slice     selector (``tkp_selector``)          singles and joined neighbours, up to four kept
slice     solver (``tkp_solver``)              line fit, quality cut, tracklet word
slice     slice control                        registers, slots, decisions, readout
top       matcher (``tkp_matcher``)            projection, window groups, likelihood, trigger word
top       readout merger                       drains the slices, clock-crossing FIFO, link
top       configuration decoder                command packets, registers, tables, replies
top       tracklet collector                   capture of the four slices' tracklet buses
top       reset distribution                   synchronizers and the equal-depth reset registers
========  ===================================  ====================================================

FIT_ENTRIES is the sizing parameter, accepted from 8 to 16. It is set once after the first
synthesis to the value that brings a slice nearest 16,000 placed cells, and the counts that
decided it are kept in the run records. Every slice absorbs two samples a cycle at any value.

The first synthesis put every value of the range far above 16,000 cells, because the solver
alone, with one multiplier for each of its products, maps to about 19,000 cells. FIT_ENTRIES is
therefore 8, the value nearest the plan, and the planned sizes are corrected to the measured
ones:

=======================  ===============  =======================================
Unit                     Planned cells    Synthesized cells (FIT_ENTRIES = 8)
=======================  ===============  =======================================
input lane               3,000            8,800
event buffer             600              240 and two SRAMs
hit finder               1,500            2,500
fit entries              7,500 at 12      3,600 (eight entries, shared adders)
selector and solver      5,000            25,900 (solver 19,100)
slice control            900              3,900
**slice**                **16,000**       **48,800** (6,400 flops)
matcher                  7,500            25,700 (group finder 19,800)
readout merger           3,000            4,700
configuration decoder    2,000            2,200
collector                1,500            150
**top logic**            **14,000**       **32,800** (4,100 flops)
=======================  ===============  =======================================

The whole design is about 228,000 synthesized cells and 10 SRAMs, against the 78,000 planned.
The main growth is in the arithmetic that the plan's latency bounds force to be parallel: the
solver's eleven products, the input lane's ten multipliers for two pads a cycle, and the
matcher's window relation over sixteen tracklets. The run records give the counts of each
synthesis.

Data flow
---------

Samples arrive as pad pairs, one pair a cycle, so a time bin takes 12 cycles at 120 MHz, which
is exactly the 10 MS/s sample period. An event is 20 time bins. Events may follow each other with
no idle cycle, so a slice must take 480 samples in 240 cycles without a pause, and every stage is
pipelined to accept one pair (or one hit) every cycle.

The input lane subtracts the pedestal, applies the gain and cancels the ion tail with two
exponentials whose state is kept for every pad. Each pad's state is revisited once a time bin
during an event, so the recursion has 12 cycles to close. Between events the lane keeps
stepping each pad's state with a zero input once every 12 cycles until it reaches zero, so an
event after a long pause is not corrected for a tail that has already died away. The state
registers are clock-gated and stop once the state is zero.

A hit is a pad above threshold whose filtered value is greater than its left neighbour's and at
least equal to its right neighbour's. Two adjacent pads can never both be hits, so a slice finds
at most one hit a cycle, and a track that saturates two pads still gives one hit. The hit's
position is the center of gravity of the three pads, found with a pipelined divider, and its
charge is their sum.

A hit goes to entry ``floor(pad * FIT_ENTRIES / 24)``. Each entry keeps the running sums of the
line fit and a 20-bit mask of the time bins that hold its hits. At the end of an event the sums
move to a hold copy, so the next event's hits can start accumulating about 12 cycles later while
the selector reads the old ones.

A track that drifts across an entry boundary leaves its hits in two neighbouring entries, so the
selector also forms a candidate from each entry joined with its right neighbour. A joined
candidate is eligible only when the two masks do not overlap: one track crossing a boundary puts
each time bin's hit on one side only, while two separate tracks, or a track and a noise hit,
share bins. The selector keeps up to four non-overlapping candidates with the most hits, ties
going to the lower pad, and the solver turns them into tracklets in pad order.

The solver computes the denominator, the slope and intercept numerators, a normalised
reciprocal of the denominator from a 64-entry table and one Newton step, then the slope, the
position at the reference time bin and a quality figure from the sum of squared positions. It
is fully pipelined at one tracklet a cycle, with one multiplier for each product and at most
one multiply in a stage.

At the top, the collector captures the four tracklet buses at the center strip. The matcher
reads the geometry table (projection offset and scale) and the likelihood table for every
tracklet, two tracklets a cycle on the two ports of each table, forms for each tracklet the
group of tracklets from other layers within the window above it, and issues the trigger word of
the event once all four slices have sent their last tracklet. The two tracklets to look up are
chosen in the cycle a word leaves the collector, first within each layer and then across the
layers, and the choice is registered together with the table addresses. Every address and
enable pin of the tables is therefore driven from a flop. After the read data register, the
partial products of the projection are added in carry-save form in one stage and the single
carry chain follows in the next. Each projection is checked against the stored ones in the
cycle after it arrives. The groups are then formed in two halves of eight, and each half passes
four stages (members, sum, pairwise compares and pick), so that no stage holds more than one
carry chain.

Latency
-------

The bounds are counted from the cycle in which the last sample (pads 22 and 23 of bin 19) is on
the slice's sample port, with nothing queued. They are set by the level-1 trigger deadline.

============================================  ===============  =========
Stage                                         Cycles (target)  Bound
============================================  ===============  =========
input register, pedestal and gain             3
tail cancellation                             3
hit finder and center of gravity              5
fit entry update and hand-over                3
selector                                      3
solver, four tracklets at one a cycle         13
slice output register                         1
**slice, last sample to last tracklet**       **31**           **34**
top capture register                          1
lookup choice and table address register      1
table reads, 16 tracklets at two a cycle      8
read data register and projection             3
window check against the stored projections   1
window groups and likelihood sum              4
trigger word register                         1
**last sample to trigger word**               **50**           **50**
============================================  ===============  =========

The top's targets add up to its bound. The solver cannot take more stages without breaking it,
so its multiplies are spread one to a stage with operands no wider than the sums need. The
testbenches measure both figures on every event that met an idle pipeline.

Memories
--------

======================  ================================  ==========  ==========================
Instance                Macro                             Level       Use
======================  ================================  ==========  ==========================
event buffer 0 and 1    RM_IHPSG13_2P_512x32_c2_bm_bist   slice (x4)  slots 0, 1 and 2, 3; port A
                                                                      writes, port B reads
geometry table          RM_IHPSG13_2P_512x32_c2_bm_bist   top         both ports read
likelihood table        RM_IHPSG13_2P_256x16_c2_bm_bist   top         both ports read
======================  ================================  ==========  ==========================

One event is 240 words (12 a time bin), so a 256-word slot holds one event and the two
buffers hold four. Every SRAM sits behind a wrapper that ties the BIST inputs off and A_DLY and
B_DLY to 1. The 512x32 macro's read data comes 6.56 ns after the clock at the slow corner, which
leaves 1.5 ns of an 8.333 ns period, so its output goes straight into a register placed at its
pins with no logic in between, and the tree may clock the macro early.

A decision frees or queues an event's slot, and a slot freed after readout is released in all
four slices together, by a broadcast write, only once every slice has sent its part of the
record. The slices therefore always agree on which events are stored. An event that finds no
free slot still goes through the fit, waits for its decision in a short list, and if accepted
gets a record with headers only, provided that fewer than eight accepted events are pending. An
event is pending from its accept until the release of its number, so every slice counts the same
events and the four slices agree on which accepts get a part. The readout queue has twelve
entries, so that the accept of a stored event, of which at most four are pending, always finds
room. An accept without data beyond the eight is counted in the header of the next accepted event
that gets a part, and the four headers of a record carry the same count.

Clocks, resets and modes
------------------------

==========  ==========  ==================  ===========================================
Clock       Port        Period              Source
==========  ==========  ==================  ===========================================
clk         clk         8.333 ns (120 MHz)  core clock, twelve times the sample rate
link_clk    link_clk    8.0 ns (125 MHz)    serializer's local oscillator, unrelated to clk
==========  ==========  ==================  ===========================================

Both clocks run at 25 MHz (40 ns) in scan shift. Uncertainty is 250 ps for setup and 50 ps for
hold on every clock, with 5% derates early and late, and the SDC clock names are the port names.
There are two modes, each with its own SDC per level. ``func`` holds scan_en and test_mode at 0
by case analysis. ``shift`` holds test_mode at 1 and times scan_en as data, launched by the tester
10 ns after the clock edge at the latest, to every SE and SCE pin, so that it settles between the
last shift edge and the capture edge. Where scan_en launched on one clock is read by the other
clock's flops, it is bounded by the 40 ns shift period instead of the crossings' 8 ns. The
functional SDCs also give scan_en an input delay, which only the flow's repairs see (they free
scan_en), so that its tree is buffered and hold-repaired against one core period. The delay is
0 to 2 ns against clk at the slice pin and 0 ns against each clock at the top port, where the
paths from one clock into the other clock's flops fall under the crossings' 8 ns. The slice has
clk only.

``rst_n`` resets the core domain and ``link_rst_n`` the link domain. Each is synchronized once
at the top by a two-stage synchronizer in its own domain. The core reset then reaches each
slice's rst_n pin, and the top's own core logic, through one register stage of equal depth, so
all four slices and the top leave reset on the same clock edge and see the same first sample.
Inside a slice rst_n is a timed input, checked for recovery and removal. Each slice's
distribution register takes its clock from the branch of the tree that feeds its own slice,
through a clock buffer of its own, so that it launches the slice's reset with the slice's clock.
test_mode bypasses the synchronizers and the distribution registers so that the tester controls
reset.

The only crossings are in the readout path: a 16-entry asynchronous FIFO with Gray pointers
from clk to link_clk, and the reset handshake between its two sides. Each side is reset by its
own domain's reset alone. It learns of the other's reset as a level through a two-stage
synchronizer and then clears itself on its own clock edges, so no register of one domain changes
between its clock edges because of the other domain's reset. A pointer cleared on one side may
cross as a mix of its old and new Gray bits for a cycle. The link side therefore takes the write
pointer through a third stage, one more than the core reset's level has, and loads nothing for
eight link_clk cycles after either reset. Each reset must stay low for two cycles of its own
clock so that the other side sees it. Crossing paths are bounded by set_max_delay 8.0 ns with
-ignore_clock_latency and have no hold check.

Full scan uses muxed scan flops inserted by the flow. Chains never mix clocks and never end on a
synchronizer's first stage. The slice has four chains, and the top three core chains and one
link chain (scan_in and scan_out 16 to 19). Clock gates are sg13g2_slgcp_1 cells behind a
wrapper, with SCE driven by scan_en, on the per-pad state, the fit entries, the configuration
registers, the collector and the solver stages.

Port budgets
------------

The top's budgets are the specification's and are locked. Every top port is driven by
sg13g2_buf_2 and loaded with 20 fF.

====================  =============================  ========  ========================
Interface             Ports                          Clock     Budget
====================  =============================  ========  ========================
samples               smp{k}_*                       clk       input 3.3 ns
command stream        cmd_valid, cmd_data            clk       input 4.2 ns
trigger word          trg_valid, trg_word            clk       output 4.6 ns
readout link          ro_valid, ro_data, ro_last     link_clk  output 3.2 ns
readout link          ro_ready                       link_clk  input 3.2 ns
test                  scan_*                         either    10 ns in and out in shift
====================  =============================  ========  ========================

Minimum input delays are zero, counted like the budgets from the mean clock arrival at the
registers. Flat, with the slices' registers in that mean, it comes up to 0.175 ns earlier at the
fast corner than at the top alone, so the flow repairs the command, sample and scan inputs for
hold as if their data came 0.25 ns sooner. Flat timing checks the result.

The slice budgets follow from one core period across the die. An outer slice's bus runs about
1.4 mm from its south pins to the center strip. The slice's outputs come from registers and are
valid 2.0 ns after the clock, and with 0.25 ns of uncertainty that leaves the top about 6.0 ns
for the wire, its repeaters and the capture register. The ready and configuration inputs come
the other way and get the same 6.0 ns at the slice pin, which leaves 2.08 ns inside the slice.
trk_ready and rd_ready act on the slice's output registers directly (see the interface
document), so their 2.08 ns covers one multiplexer into those registers. The 3.7 ns at the
sample pins is the top's 3.3 ns plus 0.4 ns of top-level wire from the north edge.

====================  =================================================  ================
Interface             Ports                                              Budget at the pin
====================  =================================================  ================
samples               smp_valid, smp_data, smp_pad, smp_bin              input 3.7 ns
tracklets, readout,   trk_valid, trk_data, trk_last, rd_valid, rd_data,  output valid
configuration         rd_last, cfg_rvalid, cfg_rdata, evt_full           2.0 ns after clk
inputs from the top   trk_ready, rd_ready, cfg_valid, cfg_data,          input 6.0 ns
                      evt_valid, evt_accept, evt_number
reset                 rst_n                                              input 2.0 ns
====================  =================================================  ================

rst_n comes from the slice's distribution register, which sits in the bus strip right below the
slice's reset pin. Its 2.0 ns leaves the slice about 5.8 ns to spread the reset to its 6,400
flops through a balanced buffer tree and meet recovery, where 6.0 ns left too little.

Floorplan
---------

The die is long and narrow, 7,630 um by 1,488 um (5.1:1), with the ADC block along the north
edge and the serializer along the south. The four slices stand in one row, two on each side of the
center strip, with plain channels of 20 um between slices 0 and 1 and between slices 2 and 3.
A bus strip 80 um tall runs along the south edge under the slices and carries their buses to the
center on Metal3 and Metal5, with repeaters, the reset distribution registers and spare cells
only. A band 30 um tall along the north edge holds the top-level buffer of each sample port,
right above the slice pin that it drives, and a spare cluster above each slice.

A slice is 1,632 um by 1,368 um. Event buffer 0 sits in the north-west corner in R0 with its
pins on its south edge, and event buffer 1 in the south-west corner in MX with its pins on its
north edge. The two pin edges face a middle band about 460 um tall, which holds the fit entries
and the buffer control. The input lane sits in the north-east under the sample pins, and the
selector, solver and output registers in the south-east above the south pins. Slices 0 and 1 are
placed R0 and slices 2 and 3 MY, so that every slice's logic side and its south pins face the
center. No SRAM is turned by 90 degrees.

The slice size follows from its cells. The plan sized it from about 3,000 scan flops and
13,000 other cells, 340,000 um² at placement, which at 52% gave 1.10 mm² with the two SRAMs
(301,300 um²) and their keep-outs. The first synthesis at FIT_ENTRIES = 8 has 6,400 flops and
42,000 other cells, and after placement with its repairs the standard cells take 822,900 um².
At 52% that needed 1.58 mm² outside the SRAMs and their 25 um keep-outs, so the slice first
grew to 1,530 um by 1,281 um. Routed at that size (run R4), the clock tree, the repair and hold
buffers and the spares had brought the cells to 896,400 um², 57.5% of the free core. Another
4.6% in each direction gives 1.74 mm² outside the SRAMs and keep-outs, about 51.5% for the same
cells, with the plan's proportions and the die still about 5:1. Routed at that size (run R6) the
cells came to 953,300 um², 54.8%, because the tree, the repairs and the hold buffers grew with the
slice. Another 67 sites in width and 8 rows in height (32 um and 30 um) give 1.83 mm² outside the
SRAMs and keep-outs, 52.1% for the same cells.

The outline is fixed at RTL freeze. Sizes are in um, with the origin at the die's lower-left
corner; the core is on the placement grid (0.48 um sites, 3.78 um rows).

=========  ======================  ========================================  ===========
Level      Die                     Core                                      Core margin
=========  ======================  ========================================  ===========
tkp_slice  1,632.48 x 1,368.36     (4.80, 7.56) to (1,627.68, 1,360.80)      4.80
tkp_top    7,629.92 x 1,488.36     (5.28, 7.56) to (7,624.80, 1,481.76)      5.00
=========  ======================  ========================================  ===========

The top's width is two edges of 5 um, four slices, two channels of 20 um and the center strip of
1,050 um. Its height is two edges, the north band of 30 um, a slice and the bus strip of 80 um.

The center strip is 1,050 um wide. The plan's 850 um held the top's cells at 59% of the strip's
free area and up to 90% in places, and global routing could clear its overflow only with long
detours (run R9). At 1,050 um they take about 45%. The geometry and likelihood tables sit in its northern
half with their pins facing the matcher, the configuration decoder and readout merger in its
southern half next to the south ports, and the link-domain logic at the south edge beside the
``ro_`` pins.

Utilization is the placed standard-cell area without fill and decap, over the core area less the
SRAMs and their keep-outs, because that is the density that routing sees. The slices are held to
52%, within two points, on the routed database. The sign-off command's utilisation_pct counts
the SRAMs too and is reported beside it.

Power, fill and spares
----------------------

A slice routes signals on Metal1 to Metal5. Its grid is the Metal1 rails, TopMetal1 straps that
are also its supply pins, and Metal5 straps over each SRAM that cross the macro's Metal4 supply
pins. The top routes signals up to TopMetal1 and uses TopMetal2 for power only. Its TopMetal2
straps run the length of the die and land on the slices' TopMetal1 pins, and TopMetal1 straps
serve the center strip, channels and bus strip. Over a slice the top's straps lie 6 um wide at a
40 um pitch, VSS centred at 10 um and VDD at 30 um above each multiple of 40 um of the slice's
height (the slice stands 87.56 um above the die's edge). The slice has no TopMetal2 wiring, but
its own GDS must meet the kit's TopMetal2 density of 25% (TM2.c), which it missed at 0% (run R8):
it carries TopMetal2 fill in 8 um bands midway between the places of the top's straps, 3 um from
each, about 30% of its area, and its abstract gives each band as an obstruction. The top's power
grid script lays its straps over the slices itself, with a via at each crossing of a slice's
TopMetal1 pin strap, and stops if a strap comes within 3 um of a band. Supply enters at five taps per rail on TopMetal2,
at 0.1, 0.3, 0.5, 0.7 and 0.9 of the die's length, which are the sources for IR analysis.

The static drop must stay within 2% per rail at 1.25 times the peak draw. The power workload is
the peak-draw case, so the limit at the workload's power is 1.6%, shared as 1.0% for the top
(taps to slice pins) and 0.6% for each slice (its pins to its cells), since the drops add.

Every level gets decap cells of at least 5% of its standard-cell area, inserted before detailed
routing, and spare cells of 1.5% of its instances (gates and flops, inputs tied) in clusters
such that no cell is farther than 200 um from one. The clusters are placed after the clock tree,
where the logic stands. At the top, cells that the later repairs add can land in empty stretches
of the bus strip or the north band, so the top's ECO round adds a cluster of four gates wherever
a row lies more than 160 um from a spare. Metal fill is added to the routed database
before extraction, so timing is closed on the filled database, and active fill is added to the
GDS.

Layer mask
----------

The layer mask lets the host take any of the four layers out of matching. The register and the
matching rule as the host sees them are in the interface document (Spurwing-TKP interface, Top
registers, and Layer mask under Matcher and trigger word).

The mask is four flops, ``layer_mask``, in the top registers. A write to register 1 loads them
from bits [7:4] with the same enable that loads ``min_layers`` from bits [2:0], and the core
reset clears them as it sets ``min_layers``. They are clocked from the settings clock gate beside
``min_layers``.

In the matcher, bit k acts where a word of layer k is found to be null. The term
``word_data[k] != 0`` feeds both the layer's arrival slots and the enable of its store, and one
gate per layer clears it while the layer is masked. A masked word therefore takes no slot, never
enters the waiting set or the lookup choice, and is never projected or checked against the
window. Clearing only the ``present`` bits would not be enough. The word would still wait, be
looked up and set its ``in_window`` bits through the pair check, and would then join groups. A
masked layer's ``trk_last`` still completes the layer, and the matcher waits for that slice as
for any other. The slices do not see the mask at all.

Verification
------------

The reference model in ``model/`` is bit-exact and produces every tracklet, trigger word and
readout word from the stimulus. It also writes the testbenches' stimulus and expected outputs
into ``tests/cases/``. Each level has a self-checking testbench written from the interface
document. The benches print the figures that the sign-off limits hold:

=================================  ==========  ==========================================
Figure line                        Bench       Bound
=================================  ==========  ==========================================
FIGURE samples_per_cycle           both        at least 2.0 in the slice, 8.0 at the top
FIGURE tracklet_latency_cycles     tkp_slice   at most 34 in every run that prints it
FIGURE trigger_latency_cycles      tkp_top     at most 50 in every run that prints it
=================================  ==========  ==========================================

samples_per_cycle counts the samples of events whose outputs were all checked against the
model, over the cycles from the first to the last sample of a stretch of back-to-back events.
The latency figures are the worst over events that met an idle pipeline. The workload is the
peak-draw case (central-collision events back to back, every pad above threshold in every time
bin, all fit entries busy, and the buffer writing while readout drains), and it gives the
activity for power.

The project's own scripts cover what the sign-off command does not: a scan shift simulation
through every chain, a four-state reset simulation in Icarus, flat timing across the hierarchy,
slice utilization, channel widths, decap share, spare share and distance, and the antenna rules
at the slice boundary on the final GDS.

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutants check of the sign-off command leaves two survivors in the slice's draw and five in
the top's, numbered as in its mutants report. We worked each one through against the interface
document and found no stimulus with a defined outcome that changes an output, so each has a
reason here instead of a test. We also ran them in simulation with a core reset that falls in
the second half of a clock cycle, placed while sample words are written or while the matcher
looks tracklets up, and their outputs matched the unmutated design's.

In the slice:

* 11 (main draw), ``tkp_sram_512x32`` line 15, the clock at A_CLK of event buffer 1 inverted.
  Port A then writes each word half a cycle early, on the falling edge, with the same registered
  enable, address and data. A read could only see this at the next rising edge, but a slot is
  written only after it has been freed and read only after the lane has closed its event. A reset
  that falls between the two edges adds one write, to a slot that the next event stored there
  rewrites in full before it is read.
* 12 (main draw), ``tkp_clock_gate`` line 9, the clock at CLK of pad 8's pedestal gate inverted.
  The pedestal of pad 8 is then loaded half a cycle early, on the falling edge of the write
  strobe's cycle. Only a pad-8 sample taken in the cycle of the data byte would see this (a
  register read cannot, because no read byte is parsed in the cycle of a write strobe). Such a
  write falls inside an open event, where the interface document leaves its effect undefined
  (Spurwing-TKP interface, Slice registers), and the generator refuses lane register writes within
  12 cycles of a taken sample.

In the top:

* 2 (main draw), ``tkp_fit_entry`` line 90 in entry 0 of slice 1, the write condition of
  sum_event stuck at 1. The entry's sum_event then follows the event parity of the shared sum
  register in every cycle instead of only when the entry is written. The two values differ only
  from the fifth cycle after event_end, once a hit of the new event has passed the sum register,
  and hold_load has marked the entry stale in the fourth, so a hit of entry 0 takes none of the
  entry's sums with either value.
* 21 (main draw), ``tkp_tracklet_collector`` line 39, word_data never reset. The matcher reads a
  layer's word only while its word_valid is high. word_valid is reset and is set only at an edge
  that also loads word_data, so a word kept through a reset is replaced before it is read.
* 23 (main draw), ``tkp_sram_512x32`` line 15, the clock at A_CLK of event buffer 0 of slice 0
  inverted. This is slice mutant 11 in another instance, with the same reason. The top's core
  reset is asserted asynchronously, so the extra write at a reset can happen here too, and it is
  overwritten in the same way.
* 25 (main draw), ``tkp_table_512x32`` line 19, A_REN of the geometry table stuck at 1. A table
  write then also puts the written word on port A's read data, where the design leaves the last
  read word. The matcher's read data register behind port A is used only in the cycle after it
  takes the result of a port-A read (by the projection of a lookup, or by the reply of a table
  read three cycles after the access is taken), and a write taken in the next cycle reaches it
  one edge later.
* 103 (control draw), ``tkp_matcher`` line 306, table_b_enable never reset. The flop then keeps
  its value after a core reset falls only until the next clock edge, where it loads lookup_b,
  which is 0 in reset because pending and word_valid are reset. The port-B read of address 0 that
  this may add changes only the port-B read data registers, which only the projection stage of a
  port-B lookup uses, and such a lookup always reads its own word first.
