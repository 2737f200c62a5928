R28 and R29: both levels from an empty folder after the readout queue's pending rule
=====================================================================================

R28 is ``make signoff`` (recording) of commit 1f5ec9f in a fresh clone with an empty build
folder, from 15:36 to 18:47 (3 hours and 10 minutes), and exited with 0. The commit changes the
slice's slot manager and readout reader (review row F4). Each slice counted the events in its own
readout queue, which an event left when that slice started its part. The merger drains the
slices in turn, so slice 0 started its parts earlier than slice 3, and an accept without data
could get a part in slice 0 alone. An event now counts as pending from its accept until the
release of its number, which all four slices see in the same cycle, and each queue entry keeps
the accepts without data dropped before it for its header. The top's RTL is unchanged.

.. code-block:: none

   SIGNOFF PASS tkp_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tkp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   check-scan, check-reset, check-layout, check-flat, check-antenna: PASS
   CHECK flat_func_slow_setup_wns 0.089 >=0 PASS
   CHECK flat_func_fast_hold_wns 0.052 >=0 PASS
   figures: ... setup_slack_ns=0.089054 hold_slack_ns=0.057029 timed_endpoints=28398
            exceptions=23 excepted_endpoints=19732 power_mw=256.28 ...

The slice's sign-off in R28 ran the bench of 1f5ec9f, whose control draw of mutants left 94 (the
saturation of the dropped count) and 111 (a bit of the oldest-entry pointer) alive: 18 of 20
caught, above the bar of 70%. Commit 51795c3 adds the slice cases that catch both. R29 is
``signoff run signoff/tkp_slice.toml -j 3 --record`` of 51795c3 on a copy of R28's slice folder,
from 17:53 to 18:38, and exited with 0: SIGNOFF PASS with 29 passed, bench 8 of 8, mutants 28 of
30 and 20 of 20 (survivors 11 and 12, as before), and figures equal to R28's. The flow's inputs
are the same at both commits, so R28's databases are those of 51795c3 too. The top's sign-off
was not run again at 51795c3, whose top bench and cases are those of 1f5ec9f.

Figures
-------

==============================  ===============  ===============
Figure                          R27              R28
==============================  ===============  ===============
slice synthesis, cells          49,306           50,203
slice size bar, cells           46,265 / 48,000  47,012 / 48,000
slice setup, ns                 +0.061           +0.113
slice hold (fast), ns           +0.016           +0.043
slice utilization               52.83%           53.32%
slice scan chains, flops        1,642            1,672 (one of 1,670)
top setup, ns                   +0.111           +0.089
top hold (fast), ns             +0.047           +0.057
top worst load, fF (of 300)     299.5            289.6
flat setup (slow), ns           +0.076           +0.089
flat hold (fast), ns            +0.018           +0.052
top excepted endpoints          19,730           19,732
top power (typical), mW         247.6            256.3
==============================  ===============  ===============

The slice's worst setup path is now a register read (``cfg_data_q`` to ``read1_data``), with
``rd_ready`` to the reader's FIFO count next. The slice's queue entries add 96 flops of dropped
counts, which brings the size that the sign-off command bars to 47,012 cells of its 48,000 and
each slice chain to 1,672 flops. The top's last round (stage ``6_7_last``) ran as in R27 and left
0.216 ns of hold at the slow corner and 0.057 ns at the fast corner on the routed top. Placed
cells are four slices of 57,962 and the top's 40,749 (decap and fill aside).

Not run in R28: the layer-mask ECO in ``eco/`` (it runs at commit 37eae98), and a release run.
``make handoff RUN=R28 HANDOFF_THREADS=6`` then built the hand-off folders in R28's folder (50
files for the slice, 44 for the top, 18:48 to 19:45), and their checklists, 30 of 30 targets met
for the slice and 35 of 35 for the top, are kept beside this record (r28_tkp_slice_checklist.md,
r28_tkp_top_checklist.md). They name the checkout as 1f5ec9f (modified), since the run had
written its figures into that clone's runs/signoff.csv.

.. image:: img/tkp_slice_r28.png
