# tkp_top hand-off checklist

- Run: R27
- Checkout: a942efe
- Sign-off report: build/signoff/tkp_top/report.json, signoff 1.6d, verdict PASS, release false, not run: none, no commit recorded
- Sign-off inputs: 10 files as the sign-off run read them (build/tkp_slice/6_final.gds, build/tkp_slice/views/tkp_slice.lef, build/tkp_slice/views/tkp_slice_fast.lib, build/tkp_slice/views/tkp_slice_slow.lib, build/tkp_slice/views/tkp_slice_typ.lib, build/tkp_top/1_synth.v, build/tkp_top/6_final.gds, build/tkp_top/6_final.odb, constraints/tkp_top.func.sdc, constraints/tkp_top.shift.sdc)
- Check logs: check-scan.log (2026-12-24 07:28), check-reset.log (2026-12-24 07:29), check-flat.log (2026-12-24 07:31), check-layout.log (2026-12-24 07:30), check-antenna.log (2026-12-24 08:02), antenna_strict.log (2026-12-24 08:43), abstract.txt (2026-12-24 08:14)
- Workload power: 247.6 mW (sign-off power; estimate, power at typ_1p20V_25C)

| Target | Bound | Measured | State | Measured by | Run | Commit |
|---|---|---|---|---|---|---|
| Samples a cycle (bench, workload) | at least 8.0 | 8 | met | sign-off goals | R27 | a942efe |
| Last sample to trigger word, cycles | at most 50 | 48 | met | sign-off goals | R27 | a942efe |
| Die area, um2 (outline fixed at RTL freeze) | at most 11356200 | 11356067.731 | met | sign-off goals | R27 | a942efe |
| Logic cells, buffers and ties aside | at most 42000 (planned 28000) | 29644 | met | sign-off size | R27 | a942efe |
| Clock clk period, ns | at most 8.333 | 8.333 | met | sign-off sdc | R27 | a942efe |
| Clock link_clk period, ns | at most 8.0 | 8 | met | sign-off sdc | R27 | a942efe |
| Slack after routing, setup, func | at least 0 ns | +0.111 ns (setup, slow_1p08V_125C), 3 checks; estimate, timed by the project's Liberty views as given, not flat: tkp_slice | met | sign-off slack | R27 | a942efe |
| Slack after routing, hold, func | at least 0 ns | +0.047 ns (hold, fast_1p32V_m40C), 3 checks; estimate, timed by the project's Liberty views as given, not flat: tkp_slice | met | sign-off slack | R27 | a942efe |
| Slack after routing, recovery, removal, outputs and pulse width, func | at least 0 ns | +0.152 ns (output_hold, fast_1p32V_m40C), 15 checks; estimate, timed by the project's Liberty views as given, not flat: tkp_slice | met | sign-off slack | R27 | a942efe |
| Slack after routing, setup, shift | at least 0 ns | +1.196 ns (setup, slow_1p08V_125C), 3 checks; estimate, timed by the project's Liberty views as given, not flat: tkp_slice | met | sign-off slack | R27 | a942efe |
| Slack after routing, hold, shift | at least 0 ns | +0.047 ns (hold, fast_1p32V_m40C), 3 checks; estimate, timed by the project's Liberty views as given, not flat: tkp_slice | met | sign-off slack | R27 | a942efe |
| Slack after routing, recovery, removal, outputs and pulse width, shift | at least 0 ns | +0.065 ns (output_hold, fast_1p32V_m40C), 12 checks; estimate, timed by the project's Liberty views as given, not flat: tkp_slice | met | sign-off slack | R27 | a942efe |
| Slew, load and fanout | Liberty's and the SDC's limits | 19 of 19 items pass | met | sign-off electrical | R27 | a942efe |
| Channel between slices 0 and 1, um | <=20 | 20.00 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-24 07:30) | R27 | a942efe |
| Channel between slices 2 and 3, um | <=20 | 20.00 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-24 07:30) | R27 | a942efe |
| Decap, % of cell area | >=5 | 5.43 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-24 07:30) | R27 | a942efe |
| Spare cells, % of instances | >=1.5 | 2.42 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-24 07:30) | R27 | a942efe |
| Spare cells, farthest cell from one, um | <=200 | 109.79 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-24 07:30) | R27 | a942efe |
| Abstract, every supply strap a whole pin clear of obstructions | 0 | 0 straps missing or covered, 4 figures (VDD and VSS) | met | flow/scripts/handoff_lef.tcl (abstract.txt, 2026-12-24 08:14) | R27 | a942efe |
| Static IR drop, VDD, at the workload's power | at most 1.0 % | 0.077 % (0.928 mV) at 247.6 mW; estimate, power at typ_1p20V_25C | met | sign-off ir and power | R27 | a942efe |
| Static IR drop, VSS, at the workload's power | at most 1.0 % | 0.075 % (0.899 mV) at 247.6 mW; estimate, power at typ_1p20V_25C | met | sign-off ir and power | R27 | a942efe |
| Antenna, sign-off check on the final database | zero | 0 nets break an antenna rule | met | sign-off antenna | R27 | a942efe |
| Antenna, strict deck on the final GDS | 0 over the tolerance, ratio <=220 | 8 markers, 0 over the tolerance, worst metal ratio 200.393 | met | scripts/checks/antenna_strict.py (antenna_strict.log, 2026-12-24 08:43) | R27 | a942efe |
| DRC, every deck that the sign-off run ran | no violation | 0 violations; ran 590 KLayout rules, density | met | sign-off drc | R27 | a942efe |
| Metal and front-end fill density, every layer | the kit's density rules | 10 of 10 layers within; closest to its minimum Activ 36.45% (min 35%) | met | sign-off drc, drc/density.log | R27 | a942efe |
| LVS | no violation | 12 of 12 items pass; compared 142940 instances, 40942 nets and 233 ports | met | sign-off lvs | R27 | a942efe |
| Slices signed off in their own run | PASS | build/signoff/tkp_slice/report.json says PASS | met | sign-off levels | R27 | a942efe |
| Mutants caught, all | at least 85 % | 86.7 % (26 of 30) | met | sign-off mutants | R27 | a942efe |
| Mutants caught, control | at least 70 % | 95.0 % (19 of 20) | met | sign-off mutants | R27 | a942efe |
| Line coverage | at least 90 % | 99.9 % (2383 of 2386) | met | sign-off coverage | R27 | a942efe |
| Branch coverage | at least 90 % | 97.8 % (630 of 644) | met | sign-off coverage | R27 | a942efe |
| Scan shift through every chain | 0 wrong bits | 0 wrong bits in 20 chains | met | scripts/checks/scan_shift.py (check-scan.log, 2026-12-24 07:28) | R27 | a942efe |
| Four-state reset, no control output unknown | 0 | 0 unknown in 14 figures (RTL and synthesized netlist) | met | scripts/checks/reset_sim.py (check-reset.log, 2026-12-24 07:29) | R27 | a942efe |
| Flat timing across the hierarchy, setup | at least 0 ns | +0.076 ns (func, slow), 6 modes and corners | met | scripts/checks/flat_timing.py (check-flat.log, 2026-12-24 07:31) | R27 | a942efe |
| Flat timing across the hierarchy, hold | at least 0 ns | +0.018 ns (func, fast), 6 modes and corners | met | scripts/checks/flat_timing.py (check-flat.log, 2026-12-24 07:31) | R27 | a942efe |

35 targets: 35 met, 0 missed, 0 MISSING.
