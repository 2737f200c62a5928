R24: release 1.0.1, one uninterrupted sign-off in the release mode
===================================================================

``make signoff RELEASE=1`` of commit 644b890 ran in a fresh clone with an empty build folder, next
to the locked limits, from 13:24 to 16:09 (2 hours and 45 minutes), and exited with 0. The commit
holds the flow, constraints, RTL and sign-off configuration of release 1.0.1 (f19cb02) and R23's
records, so this is the single run of the named release that R23 could not give. Both levels gave
SIGNOFF PASS in the release mode, each with its record equal to R22's, and every project check
passed.

.. code-block:: none

   14:23:06 PASS  record       16 of 16 items passed, 0 s
   14:23:07 SIGNOFF PASS tkp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   15:23:55 check-scan: PASS
   15:24:43 check-reset: PASS
   15:24:54 check-layout: PASS
   15:28:03 check-flat: PASS
   16:01:46 check-antenna: PASS
   16:09:34 PASS  record       17 of 17 items passed, 0 s
   16:09:35 figures: ... setup_slack_ns=0.086557 hold_slack_ns=0.072554 timed_endpoints=29380
            exceptions=23 excepted_endpoints=20742 power_mw=251.01 ...
   16:09:35 SIGNOFF PASS tkp_top: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff RELEASE=1 exit 0 at Wed Dec 23 16:09:38 UTC 2026 at 644b890

The top's final database is bit for bit the one of R23 (the same MD5 sums of ``6_final.odb``, its netlist
and chain report), as the flow repeats exactly at its fixed thread count.

A first start of this run at 13:19 was stopped after four minutes, before any stage had ended at
the top: a kill meant for a scratch synthesis in another work tree also matched the top's
synthesis of this clone. The clone and its build folder were removed, and R24 started again from
a new clone and an empty folder at 13:24. The times below are longer than R22's (2 hours and 34
minutes) because the layer-mask work of release 1.1 ran on the same machine for most of R24.

==============================  ===========  ===========
Part                            R22          R24
==============================  ===========  ===========
slice flow                      28 min       30 min
top flow                        79 min       86 min
top sign-off                    49 min       51 min
whole run                       2 h 34 min   2 h 45 min
==============================  ===========  ===========

Figures
-------

Every figure of record equals R22's, so the margins against release 1.0 are those given in
R22's record: top setup +0.087 ns (1.0: +0.080), top hold +0.073 ns (1.0: +0.059), slice fast
hold +0.009 ns (1.0: +0.013) and flat fast hold +0.012 ns (1.0: +0.016), where the last two are
about 4 ps worse at event buffer 1's A_DIN[4], for the reason that R22 gives.

``make handoff RUN=R24`` in the same clone then built 44 files for each level, the strict antenna
decks included (no marker at either level). The checklists give 30 of 30 targets met for the
slice and 35 of 35 for the top, and their text is kept beside this record
(r24_tkp_slice_checklist.md, r24_tkp_top_checklist.md).
