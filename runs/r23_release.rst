R23: release 1.0.1, sign-off in the release mode from an empty folder
=====================================================================

``make signoff RELEASE=1`` of commit 9bdb578 ran in a fresh clone with an empty build folder, next
to the locked limits, from 09:39 to 12:12. The commit has the flow, constraints, RTL and slice
configuration of release 1.0.1 and R22's slice record, but not yet the top's sign-off entries and
record of f19cb02, which R22's result called for while R23 was building. The slice gave SIGNOFF
PASS in the release mode, its record equal to R22's, and every project check passed on the top.

.. code-block:: none

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tkp_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

   check-scan: PASS
   check-reset: PASS
   check-layout: PASS
   check-flat: PASS
   check-antenna: PASS

The top's sign-off in that run read 9bdb578's top configuration and R21's record, so it would
have failed crossings, clocks and record, as R22 had shown. It was stopped at 12:12, the clone was
moved to f19cb02 (``git pull --ff-only``, which changes only ``signoff/tkp_top.toml`` and
``runs/signoff.csv``, neither of which any stage of the flow reads), and
``signoff run signoff/tkp_top.toml -j 12 --release`` ran again on the same build from 12:13.

It ended at 12:58 with SIGNOFF PASS in the release mode, its record equal to R22's:

.. code-block:: none

   PASS  crossings    11 of 11 items passed, 98 s
   PASS  clocks       16 of 16 items passed, 152 s
   PASS  drc          3 of 3 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tkp_top: 31 passed; not applicable: frozen, rebuilt, faults

   figures: setup_slack_ns=0.086557 hold_slack_ns=0.072554 timed_endpoints=29380
   exceptions=23 excepted_endpoints=20742 power_mw=251.01 cell_area_um2=6.3451e+05

``make handoff RUN=R23`` in the same clone then built 44 files for each level in 4 minutes, after
the strict antenna decks (no marker at either level), which ran beside the top's sign-off. The
checklists give 30 of 30 targets met for the slice and 35 of 35 for the top, the new row for the
abstract's supply straps among them. Their text is kept beside this record
(r23_tkp_slice_checklist.md, r23_tkp_top_checklist.md). The CI run of c528798 (``.ci/run`` in a
fresh clone with an empty HOME) passed.

The release run is therefore split: one build from an empty folder, the slice's sign-off at
9bdb578 and the top's at f19cb02, with the same flow inputs. A single uninterrupted
``make signoff RELEASE=1`` of the named commit has not been run, and is the first run to repeat.
