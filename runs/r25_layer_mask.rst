R25: layer mask drawn on the released top, recorded sign-off of the changed top
===============================================================================

R25 is the first build and sign-off of release 1.1's changed top. ``make final-tkp_top_mask`` of
commit eed388b (branch ``layer-mask``) ran in a fresh clone whose build folder took ``tkp_slice``
and ``tkp_top`` from R24's build (the released database, unchanged) and built
``build/tkp_top_mask`` from empty, from 15:26 to 15:34. ``signoff run signoff/tkp_top_mask.toml
--record`` then gave SIGNOFF PASS from 15:38 to 16:28, beside R24's own top sign-off. Every
project check passed on the changed top's own files.

.. code-block:: none

   PASS  equiv        6 of 6 items passed, 159 s
   PASS  frozen       5 of 5 items passed, 309 s
   PASS  antenna      1 of 1 items passed, 125 s
   PASS  lvs          12 of 12 items passed, 1873 s
   PASS  drc          3 of 3 items passed, 2995 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.086557 hold_slack_ns=0.072506 timed_endpoints=29408
            exceptions=23 excepted_endpoints=20762 power_mw=251.01 ...
   SIGNOFF PASS tkp_top_mask: 31 passed; not applicable: rebuilt, faults, record

   check-scan-mask, check-reset-mask, check-layout-mask, check-antenna-mask, check-flat-mask: PASS

The change
----------

``eco/layer_mask.py`` found register 1's write select (``_02678_``, a nand2 of the write strobe
and the address decode), the read path of bits [7:4] and each layer's null-word term by query,
and wired 23 spares in 19 seconds. The stage's report lists each spare with its role and distance.

======================  ==============================  =====================================
Role                    Spares                          Distance from its point
======================  ==============================  =====================================
write select buffer     spare_84_7 (buf_4)              67 um
load multiplexers       spare_74_10, 93_10, 82_10,      188 to 310 um from the registers
                        64_10 (mux2_1)
mask flops              spare_74_0, 93_0, 92_8, 64_0    11 to 134 um from their multiplexer
read-back               spare_84_5, 83_5, 93_5, 94_5    100 to 159 um
null-word gates         5 inv_2 and 5 nor2_2 in         7 to 116 um
                        clusters 52, 62, 81, 82, 92
======================  ==============================  =====================================

Multiplexer spares are the rarest kind (one in a cluster of 11 or more), so each is taken first
and its flop beside it. Reset and scan enable come from the nearest branch of their trees with
room under the fanout limit of 8. A first draft hung all four flops on ``min_layers``'s own
reset and scan-enable nets, and the stage's report of the estimate then showed a buffer driving
12 loads. The
mask flops follow ``min_layers[0]`` in chain 18, now 1,348 flops long.

Routing of the 74 changed nets (51 of which had wires) took 4 minutes 18 seconds at 12 threads.
Detailed routing ended with no marker and ``check_antennas`` found no violation, so no jumper was
needed. The sign-off command counts 84 nets rerouted, since the router also moved some
neighbours' wires. Fill was put back (522,355 shapes against 522,553 in the released database).

A trial of the same change on R23's database (the same spares, routed at 3 threads) was signed
off first with the 23 used spares listed under the frozen table's ``except``. The frozen check
failed that list, because base layers and placement see no change in a spare that only takes new
connections:

.. code-block:: none

   FAIL  frozen       5 of 6 items passed, 268 s
         fail listed: 23 frozen.except names that match no change: spare_84_7, spare_74_10, ...

The table now lists no exception, with the reason in ``signoff/tkp_top_mask.toml``. That trial's
lvs and levels also failed, since its build held no slice sign-off report. R25 takes the slice's
report from R24.

Timing
------

The changed top's worst slacks equal release 1.0.1's within a picosecond at both corners and in
both modes. Through the new gates (final database, extracted parasitics):

=========================  ============  ===========  ============  ===========
Gate                       setup, slow   hold, slow   setup, fast   hold, fast
=========================  ============  ===========  ============  ===========
layer 0 (spare_62_2)       +0.814        +0.658       +5.370        +0.183
layer 1 (spare_52_2)       +1.421        +0.917       +5.661        +0.296
layer 2 (spare_82_2)       +0.705        +0.925       +5.291        +0.286
layer 2 (spare_81_2)       +1.376        +1.166       +5.511        +0.353
layer 3 (spare_92_2)       +0.542        +0.742       +5.252        +0.206
mask flops, worst          +1.205        +1.051       +5.534        +0.331
=========================  ============  ===========  ============  ===========

Layer 3's term had +0.789 ns in release 1.0.1 and has +0.542 ns behind the two new gates. The
group finder's paths (+0.087 ns) see nothing new.

Checks seen failing
-------------------

Each project check was run once on the base top's files with the changed top's others (on R23's
build and a trial of the change with the same spare choice): the scan check with the base chain
report failed on chain 18 (1,348 clocks where 1,344 were due, 682 wrong bits), the reset check on
the base netlist with the register 1 step failed (``register1_written 0x03`` where 0xF3 was due),
and flat timing with the base netlist and the changed top's parasitics failed on 33 nets without
parasitics. The layout check was seen failing on a list that names a missing cell.

Not done
--------

``make signoff`` with the changed top (three levels from an empty folder) has not run as one
piece: R25's stages ran from ``make final-tkp_top_mask`` on R24's build. ``make handoff`` does not
yet build the changed top's views or checklist. No release 1.1 is named.
