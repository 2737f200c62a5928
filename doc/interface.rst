Spurwing-TKP interface
======================

This document gives what is seen at the ports and registers of both levels, ``tkp_slice`` and
``tkp_top``, closely enough to verify the design from it. The reference model in ``model/``
follows it bit for bit, and where the two disagree the text below is the one to fix first.

A transfer on a valid/ready port takes place in a cycle in which valid and ready are both high
at the rising edge of the port's clock. Every ``valid`` output is registered. Once raised, a
``valid`` with its data holds until the transfer, except where a reset ends it.

Top-level ports
---------------

======================================  ======  =========  =====================================================
Port                                    Dir     Clock      Meaning
======================================  ======  =========  =====================================================
``clk``                                 in                 core clock, 120 MHz
``rst_n``                               in                 core reset, asynchronous assert, active low
``link_clk``                            in                 readout link clock, 125 MHz, unrelated to ``clk``
``link_rst_n``                          in                 link reset, asynchronous assert, active low
``smp{k}_valid`` (k = 0..3)             in      clk        a sample pair for layer k is present
``smp{k}_data[19:0]``                   in      clk        [9:0] even pad, [19:10] odd pad, raw ADC counts
``smp{k}_pad[4:0]``                     in      clk        even pad of the pair (0, 2, .. 22)
``smp{k}_bin[4:0]``                     in      clk        time bin (0 .. 19)
``cmd_valid``                           in      clk        command byte present; a packet is a run of valid bytes
``cmd_data[7:0]``                       in      clk        command byte
``trg_valid``                           out     clk        trigger word present, one cycle per event
``trg_word[15:0]``                      out     clk        trigger word
``ro_valid``                            out     link_clk   readout word present
``ro_data[31:0]``                       out     link_clk   readout word
``ro_last``                             out     link_clk   last word of a record
``ro_ready``                            in      link_clk   the serializer takes the word
``scan_en``                             in                 scan shift enable
``test_mode``                           in                 bypasses reset synchronizers, held at 0 in use
``scan_in[19:0]``, ``scan_out[19:0]``   in/out             scan chains 0 to 15 in slices 0 to 3 (four each),
                                                           16 to 18 in the top core domain, 19 in the link domain
======================================  ======  =========  =====================================================

The sample ports and the command stream have no back-pressure. Layer k is served by slice k.

Slice ports
-----------

=====================================  ======  ==============================================================
Port                                   Dir     Meaning
=====================================  ======  ==============================================================
``clk``, ``rst_n``                     in      core clock, and the reset from the top's distribution register
``smp_valid``, ``smp_data[19:0]``,     in      samples, as at the top
``smp_pad[4:0]``, ``smp_bin[4:0]``
``trk_valid``, ``trk_data[31:0]``,     out     tracklet words of an event, in pad order
``trk_last``
``trk_ready``                          in      the top takes the tracklet word
``rd_valid``, ``rd_data[31:0]``,       out     the slice part of an accepted event's readout record
``rd_last``
``rd_ready``                           in      the top takes the readout word
``cfg_valid``, ``cfg_data[7:0]``       in      configuration bytes from the decoder, packets as on the command stream
``cfg_rvalid``, ``cfg_rdata[7:0]``     out     register read data, one cycle
``evt_valid``, ``evt_accept``,         in      a level-1 decision for event ``evt_number``
``evt_number[7:0]``
``evt_full``                           out     no event slot of the buffer is free
``scan_en``, ``test_mode``,            in/out  scan, as at the top; chains are stitched by the flow
``scan_in[3:0]``, ``scan_out[3:0]``
=====================================  ======  ==============================================================

Every slice output is driven by a register. The inputs are registered at the boundary, except
``trk_ready`` and ``rd_ready``, which act on the output registers of their own port in the
same cycle, so a word offered with ready low is held and never replaced.

The top holds ``trk_ready`` high outside reset. A slice keeps four tracklet words behind its
output register and loses any word that finds them full. ``trk_ready`` may be low for at most
200 cycles at a time, with at least four cycles high between. A longer stall is not allowed,
because a lost ``trk_last`` makes every later event's words be taken as those of the event
before.

Events
------

Samples come as pad pairs (0,1), (2,3) up to (22,23), one pair per cycle, and 20 time bins make
an event of 240 sample cycles. Each slice tracks the next expected position (bin, pad).

* With no event open, a valid sample tagged bin 0, pad 0 opens an event. Any other valid
  sample is dropped and counts one tag error.
* With an event open, every valid cycle takes the expected position. If the tags differ, the
  tag error count goes up and the sample is taken as raw value 0 for both pads. Invalid cycles
  inside an event are skipped and the event waits.
* The sample taken at the expected position bin 19, pad 22 closes the event, even with a tag
  error. A sample tagged bin 19, pad 22 at another position is only a tag error.

Events are numbered from 0 after reset by an 8-bit counter that wraps, incremented when an
event opens. Every slice and the matcher count the same events, because all four sample
ports present an event's first sample in the same cycle. The integration notes state that
requirement.

Input lane arithmetic
---------------------

All arithmetic is on integers. ``>>`` is an arithmetic shift to the right (floor), and
``clamp(v, lo, hi)`` limits v to the range. For pad p of a taken sample with raw value x:

.. code-block:: none

   a  = max(0, x - ped[p])                        10 bits
   c  = min(4095, (a * gain[p]) >> 7)             12 bits, gain 128 is unity
   t  = sL[p] + sS[p]
   y  = clamp(c - t, 0, 4095)                     the filtered sample
   sL[p] = min(4095, ((sL[p] + ((alphaL * y) >> 8)) * lambdaL) >> 8)
   sS[p] = min(4095, ((sS[p] + ((alphaS * y) >> 8)) * lambdaS) >> 8)

``sL`` and ``sS`` are the long and short tail estimates of each pad, zero after reset. With
``tail_enable`` at 0 the lane gives ``y = c`` and every update writes 0 to the state.

The tail state of a pad must decay between events as well. The lane keeps a pair counter q
(0 to 11). A cycle that takes a sample of pair j sets q to j + 1 (modulo 12). Every other cycle
in which no event is open is an idle step: pair q is stepped with ``c = 0`` (both pads), unless
its four state values are all zero, and q advances by one, whether the step updated the pair or
not. A cycle that drops a stray sample counts as idle. An idle step of pair q is skipped when
the lane takes a sample at pair q in any of the next three cycles (the pair at which it is
taken, which for a sample with a tag error is the expected one), because the lane's pipeline
would otherwise update that pair twice at once.

Hits and center of gravity
--------------------------

Within one time bin, pad i (0 to 23) is a hit if

.. code-block:: none

   y[i] > threshold  and  y[i] > y[i-1]  and  y[i] >= y[i+1]

with ``y[-1] = y[24] = 0``. Two adjacent pads are never both hits. A hit has

.. code-block:: none

   charge   = y[i-1] + y[i] + y[i+1]
   d        = y[i+1] - y[i-1]
   frac     = sign(d) * ((128 * |d|) // charge)  (integer division, toward zero)
   position = 128 * i + 64 + frac                 in 1/128 pad, 0 .. 3135
   bin      = the time bin

A sample taken with a tag error has y = 0 at both pads for the hit finder too.

Fit entries
-----------

There are FIT_ENTRIES entries (a parameter, 8 to 16). A hit at pad i goes to entry
``floor(i * FIT_ENTRIES / 24)``. Over one event each entry accumulates

==========  ==========================================================
Sum         Meaning
==========  ==========================================================
N           number of hits (at most 40)
Q           sum of charge
St, Stt     sum of bin and of bin squared
Sy, Syy     sum of position and of position squared
Sty         sum of bin times position
mask        20-bit set of time bins that hold at least one hit
==========  ==========================================================

Selector
--------

The candidates of an event are every entry e alone, and every pair (e, e+1) joined, whose sums
are added and whose masks are ORed. A candidate is eligible when

* N is at least ``min_hits``, and its mask has at least two bits set (so the fit's
  denominator below is positive), and
* for a joined pair, both entries have hits and their masks do not overlap. A track that
  crosses an entry boundary leaves its hits in different bins on either side, while two tracks
  or a track and a noise hit share bins.

Eligible candidates are ranked by N (more first), then by first entry (lower first), then by
length (a single entry first). Going down the ranking, a candidate is kept if it shares no
entry with one already kept, until four are kept. The kept candidates go to the solver in
order of first entry.

Solver
------

For a kept candidate with sums N, Q, St, Stt, Sy, Syy, Sty:

.. code-block:: none

   D   = N*Stt - St*St                     0 < D < 2**20
   Bn  = N*Sty - St*Sy                     slope numerator
   An  = Stt*Sy - St*Sty                   intercept numerator
   s   = 20 - bit_length(D)
   Dn  = D << s                            2**19 <= Dn < 2**20
   i   = (Dn >> 13) & 63
   R0  = 2**23 // (129 + 2*i)              reciprocal table, 64 entries
   T   = (2**36 - Dn*R0) >> 18             Newton step
   R1  = (R0 * T) >> 17                    R1 / 2**35 * 2**s is about 1/D
   bf  = (Bn * R1 << s) >> 29              slope in 1/8192 pad per bin
   P   = ((An + t_ref*Bn) * R1 << s) >> 35 position at bin t_ref, in 1/128 pad
   E   = N*Syy - Sy*Sy - ((Bn * bf) >> 6)  N times the residual sum of squares

The slope keeps six more fraction bits than the word needs so that E, which subtracts two
large and nearly equal numbers, is not swamped by the rounding of the slope. The tracklet is
dropped if ``E > (rss_limit * N) << 8``. Otherwise its word is

=========  ========================================================
Bits       Field
=========  ========================================================
[31:24]    charge, ``clamp(Q >> charge_shift, 1, 255)``
[23:20]    pad row, from the register ``pad_row``
[19:13]    deflection, ``clamp(bf >> 7, -64, 63)``, in 1/64 pad per bin
[12:0]     position, ``clamp(P, -4096, 4095)``, in 1/128 pad
=========  ========================================================

A slice sends an event's tracklets in pad order, with ``trk_last`` on the last. An event
without tracklets sends the null word (all zero) with ``trk_last``. A real tracklet never has
charge 0, so the null word is unique.

Event slots and decisions in a slice
------------------------------------

The event buffer has four slots of 256 words: slots 0 and 1 in buffer 0, slots 2 and 3 in
buffer 1. Sample word w = 12 * bin + pair of an event in slot s is at address
``256 * (s & 1) + w`` of buffer ``s >> 1``. A slot is free, waiting (for a decision), queued
(accepted, for readout) or drained.

* An event that opens takes the lowest free slot and is waiting. With no free slot, its
  number goes into a list of up to four events waiting without data. If that list is full,
  the event is lost and counts in ``lost_count``.
* Every decision (evt_valid) for event n, known or not, first rejects every older waiting
  event, with or without data, since its decision was lost (``missed_count`` goes up for each).
  Older means opened earlier, which for numbers is ``(n - m) mod 256`` in 1 .. 127.
* An accept for a waiting event queues it for readout, with or without data. A reject frees
  its slot or drops it from the list. A decision for any other number counts in
  ``unknown_count`` and changes nothing else.
* After its readout, a slot is drained. It becomes free only when the decoder writes its
  event number to the register ``release``, which the readout merger asks for once every slice
  has sent the record. All four slices are released in the same cycle, so their slots stay
  the same.
* ``evt_full`` is high while no slot is free. It is registered and shows the slots three cycles
  after the port cycle of the opening sample, of the decision or of the release's data byte
  that changed them.

The readout queue holds accepted events in the order of their accepts until their parts
start. An accepted event is pending from its accept until the release of its number, which the
decoder writes to all four slices once the merger has taken the record's last word from slice 3.
The choice below therefore depends only on decisions and releases, which every slice sees in the
same cycle, and the four slices give every accepted event a part or none together.

* An accept with data always enters the queue and gets a part.
* An accept without data enters the queue only while fewer than eight events are pending.
  Otherwise it gets no part and counts in ``nodata_count`` of the header of the next event that
  enters the queue.
* A release ends the pending state of the oldest pending event whose part has started, and only
  when it names that event's number. It still frees a drained slot of the number it names.
* A decision sees a release whose data byte came at the configuration port in an earlier cycle
  than the decision's evt port cycle, and no later one.

At most twelve events are pending, at most four of them with data, and the queue has twelve
entries. The reader holds at most four words in its FIFO and in flight behind ``rd_data``, so a
part may start while the last words of the part before it wait there. When a part starts has no
effect on which events get one.

A decision and an event opening in the same cycle see the state before each other: the
decision cannot match the opening event, and the opening event cannot take a slot that the
decision frees. An event that opens in the cycle after a release's data byte, or later, can
take the slot that the release frees, and one that opens in the cycle of the data byte cannot.

Readout words
-------------

A slice sends one part for each queued event: a slice header, then the event's 240 sample
words if it was stored, with ``rd_last`` on the part's last word.

=========  ==============================================================
Bits       Slice header
=========  ==============================================================
[31:28]    4'b1000
[27:26]    slice index, sent as 0 and filled in by the merger
[25]       1 if the event's samples follow
[24]       0
[23:16]    ``nodata_count``: accepts without data that got no part of their own
           since the previous accept that entered the queue, plus one if this
           header's event has no data, saturating at 255; the same in all four
           headers of a record
[15:8]     tag errors since the last header, saturating at 255
[7:0]      event number
=========  ==============================================================

=========  ==============================================================
Bits       Sample word
=========  ==============================================================
[31]       0
[30]       even parity of the odd pad's filtered sample
[29]       even parity of the even pad's filtered sample
[28:24]    time bin
[23:12]    odd pad's filtered sample y
[11:0]     even pad's filtered sample y
=========  ==============================================================

Sample words are in the order of the event, bin 0 pair 0 first.

Readout link
------------

The link carries records, each ending with ``ro_last``:

* An event record is the four slice parts of one event, slice 0 first, with the slice index
  in each header.
* A configuration reply is two words: ``{4'b1100, target[3:0], 8'h00, address[15:0]}`` and
  then the data, zero-extended.
* An abort word is ``{4'b1010, 26'b0, core_reset, link_reset}``, a record of its own.

Records never interleave. A reply that is waiting when a record ends goes before the next
event record. The merger moves to the next slice only when the current one has sent its
``rd_last``, so a slice part is never cut.

Reset of one clock domain alone
-------------------------------

* While ``rst_n`` is low, the sample, command and slice ports take nothing, ``trg_valid`` is
  low, and the core side of the clock-crossing FIFO is empty. Words that the crossing FIFO holds
  when ``rst_n`` falls may still be offered and taken at the first four ``link_clk`` edges
  after it falls. ``ro_valid`` is low after that until the abort word.
* A core reset drops the trigger word of every event whose word has not been issued. It leaves
  the geometry and likelihood tables as they are, except that a table write under way when
  ``rst_n`` falls may be lost or leave one word wrong.
* While ``link_rst_n`` is low, ``ro_valid`` is low and ``ro_ready`` is ignored. The core side
  sees the link in reset, empties its side of the FIFO and holds its next record.
  ``link_clk`` may be stopped while ``link_rst_n`` is held low, and must run when ``link_rst_n``
  rises.
* A reset of either domain drops the rest of any record under way. The first word on the link
  after that reset is an abort word with the cause bits set.
* A link reset empties the crossing FIFO (16 words), so every reply and record already passed
  to it is lost with the rest of the record under way. Later records and replies wait and
  follow the abort word.
* Each domain learns of the other's reset through a two-stage synchronizer in its own clock
  and clears its side of the FIFO on its own clock edges, so no register of one domain is
  cleared or disturbed by the other domain's reset. The link side loads no word until eight
  ``link_clk`` cycles after its own reset has ended and the core domain is seen out of reset.
  So that the other domain sees a reset, ``rst_n`` must be held low for at least two clk
  cycles, and ``link_rst_n`` for at least 16 ns (two ``link_clk`` periods), whether or not
  ``link_clk`` runs.
* Either reset may be released in any cycle. Each is synchronized at the top in its own
  domain, and the core reset then passes the distribution register, so the core domain leaves
  reset on the third clk edge after ``rst_n`` rises: samples and command bytes in the first
  three cycles with ``rst_n`` high are still taken as in reset. An access in the first cycle
  after that is served as in any later cycle, except that the command decoder ignores bytes
  until it has seen ``cmd_valid`` low for one cycle. A slice on its own has no synchronizer: its
  ``rst_n`` comes from the distribution register, and the slice takes a sample in the first
  cycle with ``rst_n`` high.

Command stream
--------------

A packet is a run of bytes with ``cmd_valid`` high, so a cycle with ``cmd_valid`` low ends it.
The first byte is the header.

==========  ========================  ==================================================
Header      Packet                    Bytes after the header
==========  ========================  ==================================================
``0x0T``    write to target T         address high, address low, data (MSB first)
``0x1T``    read from target T        address high, address low
``0x20``    reject                    event number
``0x21``    accept                    event number
==========  ========================  ==================================================

========  ================================  ===========  ==============
Target    What                              Data bytes   Address range
========  ================================  ===========  ==============
0 .. 3    slice k registers                 1            0 .. 127
4         top registers                     1            0 .. 255
5         geometry table                    4            0 .. 511
6         likelihood table                  2            0 .. 255
7         all four slices, write only (a    1            0 .. 127
          read is dropped and counts in
          ``cmd_error_count``)
========  ================================  ===========  ==============

A packet whose length does not fit its header, or with another header, is dropped and counts
in ``cmd_error_count``. An address beyond its target's range is unused. A write to a read-only
or unused address is ignored, and a read of an unused address returns 0.

A decision goes to all four slices in one cycle on the evt ports. A slice register access goes
over that slice's cfg port: a write is two bytes ``{1, address[6:0]}`` and the data, and a read
is one byte ``{0, address[6:0]}``, answered by ``cfg_rvalid`` with the data four cycles after
the byte. The decoder handles one packet at a time, in order, and a reply to a read is queued
for the link behind any reply still waiting. A packet that ends while the decoder still holds
the previous one is dropped and counts in ``cmd_error_count``.

The decoder holds up to four replies that have not yet been written into the crossing FIFO,
counting those still waiting for their data. A read that finds them full is dropped, counts in
``cmd_error_count`` and is not carried out, so a clear-on-read counter keeps its count. An
in-range table read that also finds the table queue full counts in ``table_drop_count`` alone.
The command stream cannot be held, and replies wait while an event record is sent, so a host
keeps at most four reads unanswered.

Table accesses share the tables with the matcher. The decoder puts each table access in a
four-entry queue. The head of the queue is taken in a cycle in which the matcher chooses no
lookup, and it reaches port A of its table in the next cycle, as a lookup does. The data of a
table read is in its reply three cycles after the access is taken, and replies keep the order
of their packets. An access that finds the queue full is dropped and counts in
``table_drop_count``. A matcher read and a table write to the same address in one event: the
matcher sees the old or the new value, whichever comes first.

Slice registers
---------------

==========  ==================  =====  =======  =================================================
Address     Name                Bits   Reset    Meaning
==========  ==================  =====  =======  =================================================
0 .. 23     ``ped[p]``          8      0        pedestal of pad p
32 .. 55    ``gain[p]``         8      128      gain of pad p, 128 is unity
64          ``threshold``       8      16       hit threshold on y
65          ``lambdaL``         8      240      long tail decay per bin, /256
66          ``lambdaS``         8      128      short tail decay per bin, /256
67          ``alphaL``          8      32       share of y fed to the long tail, /256
68          ``alphaS``          8      64       share of y fed to the short tail, /256
69          ``tail_enable``     1      1        tail cancellation on
70          ``min_hits``        6      4        hits a candidate needs
71          ``pad_row``         4      0        pad row in the tracklet word
72          ``t_ref``           5      10       time bin of the tracklet position
73          ``charge_shift``    4      4        charge scaling in the tracklet word
74          ``rss_limit``       8      255      fit quality limit
96          ``tag_errors``      8      0        tag errors, saturating (read only)
97          ``lost_count``      8      0        events lost with the list full (read only)
98          ``missed_count``    8      0        events whose decision was lost (read only)
99          ``unknown_count``   8      0        decisions for no waiting event (read only)
100         ``slot_state``      8      0        two bits a slot, slot 0 lowest: 0 free, 1 waiting,
                                                2 queued, 3 drained (read only)
101         ``event_count``     8      0        number of the next event (read only)
127         ``release``         8      --       a write frees the drained slot of this event
                                                number, and a read returns 0
==========  ==================  =====  =======  =================================================

A write takes effect in the cycle after its data byte. A read returns the register's value
after every write whose data byte came before the read byte, and before any later one. A write
to a register that the pipeline is using while an event is in flight may apply to part of that
event, and which part is not defined, so a register is written between events. ``release`` acts
at once. It is written by the decoder at the end of each record. A command that writes it as
well can free a slot, or end an event's pending state, in some slices only, after which the
slices may disagree on which accepts get a part, so commands should leave it alone. The
counters of addresses 96 to 99 clear when read. A count caused in the cycle of the read byte, or
whose cause came at the ports up to two cycles before it (one for tag errors), is kept for the
next read.

Top registers
-------------

==========  ====================  =====  =======  ==================================================
Address     Name                  Bits   Reset    Meaning
==========  ====================  =====  =======  ==================================================
0           ``window``            8      32       window width, in 8/128 pad
1           ``min_layers``        3      3        bits [2:0], layers a group needs (3 or 4; other
                                                  values act as 3)
1           ``layer_mask``        4      0        bits [7:4], layers taken out of matching
                                                  (bit 4 + k for layer k)
2, 3        ``ll_threshold``      16     0xffff   electron threshold on the likelihood sum, high byte
                                                  at 2
16          ``cmd_error_count``   8      0        command packets dropped (read only)
17          ``table_drop_count``  8      0        table accesses dropped (read only)
18          ``slot_mismatch``     1      0        the slices' evt_full differed in some cycle
                                                  (read only)
19          ``event_count``       8      0        number of the next trigger word (read only)
==========  ====================  =====  =======  ==================================================

The counters and ``slot_mismatch`` clear when read.

A read of register 1 returns both of its fields, with bit 3 at 0.

Matcher and trigger word
------------------------

The matcher waits until all four slices have sent an event's ``trk_last``, and numbers events
from 0 after reset like the slices. Null words take no part, and neither do the
words of a masked layer (see Layer mask below). Tracklet j of layer k has index
``4k + j``, where j counts the slice's tracklets of that event from 0.

.. code-block:: none

   g      = geometry word at address {k[1:0], clamp(position, 0, 4095)[11:5]}
   offset = g[31:16], scale = g[15:0]           both signed
   P      = position + offset + ((deflection * scale) >> 8)
   L      = likelihood at address {k[1:0], charge[7:2]}

For every tracklet a, its group holds, for each layer, the lowest-index tracklet of that layer
with ``0 <= P - P_a <= 8 * window``. The group is valid if it spans at least ``min_layers``
layers, and its sum is the sum of L over its members. The best group is the valid one with the
largest sum, ties going to the lower index of a.

=========  ==============================================================
Bits       Trigger word
=========  ==============================================================
[15]       electron: a valid group exists and the best sum >= ll_threshold
[14:11]    layers of the best group, bit k for layer k (0 with no valid group)
[10:8]     number of tracklets whose group is valid, saturating at 7
[7:0]      event number
=========  ==============================================================

One trigger word is issued for every event, in order, with ``trg_valid`` high for one cycle.

Layer mask
~~~~~~~~~~

The matcher takes layer k out of matching while bit k of ``layer_mask`` (bit 4 + k of top
register 1) is set. The matcher then treats every word of that layer as a null word. Its
tracklets get no index, are never stored, looked up or projected, join no group, count in no
group and add nothing to a sum, and the layers field [14:11] of the trigger word never holds the
masked layer's bit. The rule for groups above is applied to the tracklets of the other layers.

Nothing else changes for a masked layer. Its slice still processes, stores and reads out the
data, the matcher still waits for its ``trk_last`` before the groups are formed, and the trigger
word keeps its format. ``min_layers`` keeps its meaning, and a group can only span layers that
are not masked. With one layer masked and ``min_layers`` at 4, no group is valid and bit 15 is 0.

As an example, take an event with one tracklet in each layer, all four with the same P. With
register 1 at 0x04 (no mask, ``min_layers`` 4) the trigger word has layers 1111 and a count of 4.
At 0x84 (layer 3 masked) bits [15:8] are all 0, and at 0x83 (layer 3 masked, ``min_layers`` 3)
the word has layers 0111 and a count of 3.

As for every register, a write while an event is in the matcher may apply to part of that event.
