Integration notes
=================

These notes are for the chip team that places Spurwing-TKP between the ADC block and the
serializer. Formats and registers are in the interface document; this page lists what the
neighbours must do for the design to work.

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

Resets
------

rst_n and link_rst_n are asynchronous and may be asserted and released in any order and in any
cycle. Each is synchronized at the top, so the release takes effect two to three cycles of its
own clock later. The sample ports and the command stream take nothing while the core reset is
in effect, and the decoder ignores the rest of any packet under way at the release.

Test
----

With test_mode at 1 the reset synchronizers and distribution registers are bypassed, so the
tester drives reset directly. Scan chains 0 to 15 run through the slices (four each, scan_in and
scan_out 4k to 4k+3 for slice k), 16 to 18 through the top's core domain, and 19 through the
link domain. Both clocks run at 25 MHz in shift. The SRAMs' BIST ports are tied off in the
wrappers and are not reachable from the chip pins.

Power and floorplan
-------------------

Supply enters at five taps per rail on TopMetal2, at 0.1, 0.3, 0.5, 0.7 and 0.9 of the die's length.
The static drop budget is 1.0% from the taps to the slice pins and 0.6% inside each slice, at the
peak-draw workload. The slice's abstract has its supply pins on TopMetal1 and TopMetal2 obstructions
over its TopMetal2 fill, in 8 um bands between the places of the top's TopMetal2 straps (VSS at 10
um and VDD at 30 um above each multiple of 40 um of the slice's height). A slice placed at another
height must keep that phase to the top's straps. The ADC block sits against the north edge, and the
sample ports' buffers are placed in the top's north band right above each slice, so the ADC block's
drivers should sit opposite the slice that they feed.
