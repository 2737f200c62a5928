Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the
requirements and the plan. Each row below is a fault they showed with a worked case, what was
done about it, and the test or run that covers it. A second reading of the plan against the
requirements added rows DR13 to DR16. Reading release 1.0 as an integrator reads a hand-off
added rows RR1 to RR3. Rows E1 to E4 are the review of the plan for the layer mask
(Spurwing-TKP specification, Layer mask), which was first drawn as a metal-only ECO on the spare
cells of release 1.0.1. E2 to E4 concern that ECO alone, whose stage and checks stay in ``eco/``
and run at commit 37eae98. Rows F1 to F4 are faults of the RTL found after release 1.0.1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - Events 0 to 3 fill every slot and no port carries a level-1 decision, so no slot is ever
       freed. Decisions matched by order would shift by one after a single lost decision.
     - high
     - Decision packets on the command stream with an 8-bit event number, broadcast on the evt
       ports. Slices and top number events with one counter from reset. A decision for an
       unknown number is counted and ignored, and a decision also rejects every older event that
       still waits, so a lost decision frees its slot at the next one.
     - slice bench run ``slots`` (accept and reject over more than four events, an unknown
       number, a lost decision, rd_ready low until every slot is full); top bench run
       ``workload`` (decisions through the command stream)
   * - DR2
     - Separate core synchronizers 2 mm apart release the slices on edges n and n+1, so two
       slices miss the first pair of an event and the matcher pairs layers of different events
       from then on.
     - high
     - rst_n is synchronized once at the top and reaches every slice through one register stage
       of equal depth; inside the slice it is timed for recovery and removal; test_mode bypasses
       both.
     - top bench run ``resets`` (release in every phase against an event's first sample), also
       on the routed top's netlist; the routed top's timing at each slice's rst_n pin, setup
       6.10 ns and hold 0.118 ns of slack at worst (run R10)
   * - DR3
     - Pads 6 and 7 both clip at 1023. With "greater or equal" on both sides both are hits in
       one cycle, and with "strictly greater" a clipped track has none.
     - medium
     - A hit is greater than its left neighbour and at least equal to its right one, so adjacent
       pads are never both hits.
     - slice bench run ``tracks`` (saturated adjacent pads in every bin), against the model
   * - DR4
     - At FIT_ENTRIES = 12 a track from 3.3 to 3.7 pads leaves 10 hits in entry 1 and 10 in
       entry 2, doubling the slope error and taking two of the four tracklet places.
     - medium
     - The selector also forms a candidate from each entry joined with its right neighbour.
     - slice bench run ``tracks`` (tracks across entry boundaries)
   * - DR5
     - In the central-collision workload every entry ends with 20 hits, so "the four with the
       most hits" has 495 answers and model and RTL may differ.
     - medium
     - Ties go to the lower pad, then to a single entry before a joined pair.
     - slice and top bench runs ``workload``, bit-exact against the model
   * - DR6
     - An entry with hits at pads 3 and 5 in bin 7 only has D = 0, and the solver would send a
       tracklet at position 0.
     - medium
     - A candidate is eligible only with hits in two or more time bins, which is exactly D > 0.
     - slice bench run ``tracks`` (one-bin and single-hit entries)
   * - DR7
     - link_rst_n falls while words 100 to 115 of a record are in the FIFO; the serializer then
       receives words 116 to 239 with no header and no error mark.
     - medium
     - A reset of either domain drops the rest of the record under way, and the first word on
       the link after it is an abort word.
     - top bench run ``resets`` (each domain alone in mid-record, and an access in the first
       cycle after each reset), on RTL and on the routed top's netlist (run R10)
   * - DR8
     - rst_n is released after the second byte of a six-byte table write, and the decoder takes
       the third byte as a header.
     - medium
     - A packet is a run of bytes with cmd_valid high, and after reset the decoder waits for
       cmd_valid low for one cycle.
     - top bench run ``resets`` (release inside a packet, then reads back)
   * - DR9
     - The solver needs about ten products a tracklet; four shared multipliers stretch it past
       its latency row, and ten do not fit the first area estimate.
     - medium
     - A fully pipelined solver with one multiplier for each product; FIT_ENTRIES is set after
       the first synthesis.
     - cell counts per unit at the first synthesis (run records); slice latency figure
   * - DR10
     - The plan's units need at least 2,800 flops; at 64 um² each they take 55% of the planned
       area before the tree and repairs.
     - medium
     - The slice is sized from about 3,000 flops plus 15% for tree and repair, at about
       1.10 mm².
     - flop count at the first synthesis and placed utilization (run records)
   * - DR11
     - Every digital port needs a buffer; the nearest top rows were 890 um from the sample
       ports, so each bit would arrive at the slice pin at about 4.6 ns against 3.7 ns.
     - medium
     - A 30 um band along the north edge holds each sample port's buffer above its slice pin.
     - floorplan check on the placed and the routed top (every buffer within 13.1 um of its
       port, limit 50 um); the sample port paths on the routed top, setup 1.89 ns and hold
       0.306 ns of slack at worst (run R10)
   * - DR12
     - The sign-off command's utilisation_pct counts SRAMs and cells over the core, so 52% by
       that figure needs a larger slice.
     - not adopted
     - That figure counts the SRAMs' area; with two SRAMs taking a third of the slice, 52% by it
       puts the standard cells at about 36% density. The plan holds the density that routing
       sees to 52% and reports the command's figure beside it.
     - floorplan check on every placed slice, which prints both figures
   * - DR13
     - FIT_ENTRIES = 12: two tracks in entries 2 and 3 give 20 hits each, so the joined pair
       (40) wins and one false tracklet between them replaces two good ones. A noise hit in the
       next entry also wins a join (21 against 20).
     - high
     - Each entry keeps a mask of its hit bins, and a joined pair is eligible only if the two
       masks do not overlap.
     - slice bench run ``tracks`` (two tracks in neighbouring entries, noise hit beside a track)
   * - DR14
     - All slots hold events 0 to 3 and event 4 opens during the drain of event 0: slice 0 has
       freed its slot and stores event 4, slices 1 to 3 do not, and the merger waits for words
       that never come or mixes events.
     - high
     - A drained slot is freed in all four slices together, by a broadcast release once every
       slice has sent its part. An accepted event without a slot gets a record with headers
       only.
     - slice bench run ``slots`` (every slot full, the no-data list, release); top bench runs
       ``workload`` and ``resets`` (every record checked per event against the model, releases
       sent by the merger). A top run that fills every slot while the link drains is not in the
       cases yet.
   * - DR15
     - A pad ends an event with a tail estimate of 200 counts; the next event starts 50 sample
       periods later, when the real tail is about 1 count, but the held state still subtracts
       about 180 and hides a 150-count signal.
     - medium
     - Between events the lane keeps stepping each pad's state with a zero input once every 12
       cycles, and stops the state's clock once it is zero.
     - slice bench run ``tracks`` (idle gaps of several lengths between events), against the
       model
   * - DR16
     - With the ready inputs registered at the slice boundary, rd_ready high in cycle 0 and low
       in cycle 1 lets the slice replace a word that the merger has not taken, so it is lost.
     - high
     - trk_ready and rd_ready are not registered at the boundary; they act on the output
       registers directly, within the 2.08 ns left by their 6.0 ns budget. A transfer is valid
       and ready in the same cycle.
     - protocol assertions in both benches (valid and data held until the transfer) with ready
       toggling in the slice runs ``slots`` and ``workload``
   * - RR1
     - Both SDCs held scan_en constant in the shift mode, so its net from the port to every SE and
       SCE pin, across 7.6 mm and through the slices' pins, was timed nowhere. A tester that drops
       scan_en after the last shift edge has no figure for how soon it may pulse the capture
       clock.
     - high
     - The shift SDCs time scan_en as data from its port, with the tester's 10 ns, at both levels
       (40 ns where one clock launches it and the other reads it). The slice's timing views leave
       it free, so they carry its arcs to the top. The functional SDCs give it 2 ns at the slice
       pin and 0 ns at the top port, which only the flow's repairs see, so its tree is buffered and
       hold-repaired against one core period.
     - sign-off slack in the shift mode at both levels and flat timing in the shift mode (run
       R22); insertion delays at three corners in the integration notes
   * - RR2
     - The top's abstract gave VDD 3 whole TopMetal2 straps and 34 pieces over the center strip,
       and hid the rest under the TopMetal2 obstruction, so a chip grid that taps the straps at
       the five analysed places finds no pin over most slices.
     - medium
     - The abstract gives every strap that runs the level's length (the top's TopMetal2) or height
       (the slice's TopMetal1) whole as a pin of its net, and the obstruction of that layer is cut
       back around the pins.
     - hand-off abstract check, which counts each net's pin shapes and their length against the
       database's straps and was seen to fail on the slice's abstract with one strap cut out
   * - RR3
     - The README put the top's surviving mutants in a run record that does not list them, and the
       slice survivors' reason was not written down.
     - low
     - Each survivor of both draws was worked through against the interface document. None has a
       stimulus with a defined outcome that shows it, so each has its reason in the
       specification.
     - specification, Verification, Surviving mutants; the mutants check at both levels
   * - E1
     - Register 1 at 0x84 (layer 3 masked, min_layers 4) and four tracklets with equal P in one
       cycle. With only the matcher's ``present`` bits gated, the masked word still waits, is
       looked up and sets ``in_window`` through the pair check, and the trigger word reports
       layers 1111 where no group may be valid.
     - high
     - The mask acts at the null-word decision, one gate a layer, which feeds both the arrival
       slots and the store enable. The paths through that gate are timed at the slow and fast
       corners.
     - top bench runs ``mask`` and ``mask_traffic``, with each layer masked alone while all four
       layers send tracklets with equal P in one cycle, at min_layers 3 and 4, bit-exact against
       the model; the lookup paths through the gates in the sign-off timing of every run since
       R26
   * - E2
     - Every free site of the final database holds a filler, so a diode on a changed net would
       move or replace cells of the base layers.
     - high
     - Antennas on the changed nets are mended by routing only, with a jump to a higher metal near
       the gate, and never by a diode.
     - sign-off antenna and frozen checks of the changed top; the strict antenna deck on its GDS
       (R25: no antenna after the first route, so no jumper was needed)
   * - E3
     - The project's checks read the base top's files (``scan_shift.py`` the placement's chain
       report, ``flat_timing.py`` the base final database, ``reset_sim.py`` the base synthesis
       netlist), and on the changed top they would judge release 1.0.1.
     - medium
     - Each check takes the level's database, netlist, chain report and RTL as arguments, and the
       ECO stage writes its own chain report.
     - the checks on the changed top's files (R25), each seen to fail once when given the base
       top's chain report or netlist
   * - E4
     - The layout check counts every instance named ``spare*``, and spares that the ECO has used
       still count toward the 1.5% share and the 200 um distance.
     - low
     - The ECO stage writes the list of spares that it used, and the layout check counts them
       out.
     - layout check on the changed top, with the used spares listed in its output (R25: 23 used,
       964 left, farthest cell 112.7 um)
   * - F1
     - Events 0 to 2 accepted, read out and not released. Event 3 is stored and its header held
       by rd_ready low, and events 4 to 8 find no slot and are accepted. The readout queue took an
       accept without data only while fewer than four such entries were queued, so event 8 got no
       part and its record never reached the link, with no counter showing it.
     - high
     - The queue has twelve entries. An accept without data enters while fewer than eight events
       are pending, and a stored accept always does, since at most four are pending. An accept
       without data beyond that is counted in the next header.
     - slice bench run ``queue`` (eight pending events, the ninth counted in the next header, and
       eleven pending), whose first form failed on the RTL before this repair and whose present
       form fails on the RTL before the repair of F4; model tests of the limit
   * - F2
     - Events 0 to 4 accepted in five cycles, event 4 without data. Event 1's header counted event
       4's accept and event 4's own header had 0, since one running count went into whichever
       header was formed next.
     - medium
     - ``nodata_count`` counts the accepts without data that got no part since the previous
       accept that entered the queue, plus the header's own event when it has no data.
     - slice bench run ``queue`` (headers of both cases), failing on the RTL before the repair
   * - F3
     - ``link_rst_n`` falls while a record is written into the crossing FIFO. The link reset
       cleared the FIFO's core side asynchronously, so ``space_ok`` changed between clk edges and
       could leave the merger's ``rd_ready`` metastable, which pairs one slice's part with other
       slices' parts of another event until a core reset. A core reset likewise cleared
       ``ro_valid`` and ``ro_data`` between link_clk edges.
     - high
     - Each side of the FIFO is reset by its own domain's reset and clears itself on its own clock
       edges from a synchronized level of the other's. The link side takes the write pointer
       through a third stage and loads nothing for eight link_clk cycles after either reset.
     - FIFO unit bench (``make bench-fifo``, 400 resets of one domain, edge assertions on both
       sides and a scoreboard) and the top bench's edge assertion on the ro ports, both failing on
       the RTL before the repair
   * - F4
     - Events 0 to 7 accepted, the link stalled in record 0 at slice 1, then events 8 and 9
       accepted without data. Each slice counted only its own queue, which an event left when that
       slice started its part, and slice 0 starts its parts up to three parts ahead of slice 3. At
       event 9 slice 0 held seven events and slices 1 to 3 eight, so only slice 0 sent a part for
       it, and the merger waited for ever for slice 1's part. The headers' counts also ran from
       each slice's own previous header.
     - high
     - An accepted event is pending from its accept until the release of its number, which all four
       slices see in the same cycle, and the choice counts pending events. The queue entry keeps
       the dropped accepts before it for its header.
     - top bench run ``queue_agreement`` and the bench's assertion that the four headers of a
       record carry the same event number and count, failing on the RTL before the repair
