# tkp_top hand-off checklist

- Run: R28
- Checkout: 1f5ec9f (modified)
- Sign-off report: build/signoff/tkp_top/report.json, signoff 1.6d, verdict PASS, release false, not run: none, no commit recorded
- Sign-off inputs: 10 files as the sign-off run read them (build/tkp_slice/6_final.gds, build/tkp_slice/views/tkp_slice.lef, build/tkp_slice/views/tkp_slice_fast.lib, build/tkp_slice/views/tkp_slice_slow.lib, build/tkp_slice/views/tkp_slice_typ.lib, build/tkp_top/1_synth.v, build/tkp_top/6_final.gds, build/tkp_top/6_final.odb, constraints/tkp_top.func.sdc, constraints/tkp_top.shift.sdc)
- Check logs: check-scan.log (2026-12-24 18:01), check-reset.log (2026-12-24 18:02), check-flat.log (2026-12-24 18:06), check-layout.log (2026-12-24 18:02), check-antenna.log (2026-12-24 18:38), antenna_strict.log (2026-12-24 19:43), abstract.txt (2026-12-24 19:05)
- Workload power: 256.3 mW (sign-off power; estimate, power at typ_1p20V_25C)

| Target | Bound | Measured | State | Measured by | Run | Commit |
|---|---|---|---|---|---|---|
| Samples a cycle (bench, workload) | at least 8.0 | 8 | met | sign-off goals | R28 | 1f5ec9f (modified) |
| Last sample to trigger word, cycles | at most 50 | 48 | met | sign-off goals | R28 | 1f5ec9f (modified) |
| Die area, um2 (outline fixed at RTL freeze) | at most 11356200 | 11356067.731 | met | sign-off goals | R28 | 1f5ec9f (modified) |
| Logic cells, buffers and ties aside | at most 42000 (planned 28000) | 29644 | met | sign-off size | R28 | 1f5ec9f (modified) |
| Clock clk period, ns | at most 8.333 | 8.333 | met | sign-off sdc | R28 | 1f5ec9f (modified) |
| Clock link_clk period, ns | at most 8.0 | 8 | met | sign-off sdc | R28 | 1f5ec9f (modified) |
| Slack after routing, setup, func | at least 0 ns | +0.089 ns (setup, slow_1p08V_125C), 3 checks; estimate, timed by the project's Liberty views as given, not flat: tkp_slice | met | sign-off slack | R28 | 1f5ec9f (modified) |
| Slack after routing, hold, func | at least 0 ns | +0.057 ns (hold, fast_1p32V_m40C), 3 checks; estimate, timed by the project's Liberty views as given, not flat: tkp_slice | met | sign-off slack | R28 | 1f5ec9f (modified) |
| Slack after routing, recovery, removal, outputs and pulse width, func | at least 0 ns | +0.147 ns (output_hold, fast_1p32V_m40C), 15 checks; estimate, timed by the project's Liberty views as given, not flat: tkp_slice | met | sign-off slack | R28 | 1f5ec9f (modified) |
| Slack after routing, setup, shift | at least 0 ns | +1.158 ns (setup, slow_1p08V_125C), 3 checks; estimate, timed by the project's Liberty views as given, not flat: tkp_slice | met | sign-off slack | R28 | 1f5ec9f (modified) |
| Slack after routing, hold, shift | at least 0 ns | +0.057 ns (hold, fast_1p32V_m40C), 3 checks; estimate, timed by the project's Liberty views as given, not flat: tkp_slice | met | sign-off slack | R28 | 1f5ec9f (modified) |
| Slack after routing, recovery, removal, outputs and pulse width, shift | at least 0 ns | +0.059 ns (output_hold, fast_1p32V_m40C), 12 checks; estimate, timed by the project's Liberty views as given, not flat: tkp_slice | met | sign-off slack | R28 | 1f5ec9f (modified) |
| Slew, load and fanout | Liberty's and the SDC's limits | 19 of 19 items pass | met | sign-off electrical | R28 | 1f5ec9f (modified) |
| Channel between slices 0 and 1, um | <=20 | 20.00 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-24 18:02) | R28 | 1f5ec9f (modified) |
| Channel between slices 2 and 3, um | <=20 | 20.00 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-24 18:02) | R28 | 1f5ec9f (modified) |
| Decap, % of cell area | >=5 | 5.43 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-24 18:02) | R28 | 1f5ec9f (modified) |
| Spare cells, % of instances | >=1.5 | 2.41 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-24 18:02) | R28 | 1f5ec9f (modified) |
| Spare cells, farthest cell from one, um | <=200 | 96.14 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-24 18:02) | R28 | 1f5ec9f (modified) |
| Abstract, every supply strap a whole pin clear of obstructions | 0 | 0 straps missing or covered, 4 figures (VDD and VSS) | met | flow/scripts/handoff_lef.tcl (abstract.txt, 2026-12-24 19:05) | R28 | 1f5ec9f (modified) |
| Static IR drop, VDD, at the workload's power | at most 1.0 % | 0.074 % (0.891 mV) at 256.3 mW; estimate, power at typ_1p20V_25C | met | sign-off ir and power | R28 | 1f5ec9f (modified) |
| Static IR drop, VSS, at the workload's power | at most 1.0 % | 0.078 % (0.938 mV) at 256.3 mW; estimate, power at typ_1p20V_25C | met | sign-off ir and power | R28 | 1f5ec9f (modified) |
| Antenna, sign-off check on the final database | zero | 0 nets break an antenna rule | met | sign-off antenna | R28 | 1f5ec9f (modified) |
| Antenna, strict deck on the final GDS | 0 over the tolerance, ratio <=220 | 0 markers, 0 over the tolerance, worst metal ratio 0 | met | scripts/checks/antenna_strict.py (antenna_strict.log, 2026-12-24 19:43) | R28 | 1f5ec9f (modified) |
| DRC, every deck that the sign-off run ran | no violation | 0 violations; ran 590 KLayout rules, density | met | sign-off drc | R28 | 1f5ec9f (modified) |
| Metal and front-end fill density, every layer | the kit's density rules | 10 of 10 layers within; closest to its minimum Activ 36.53% (min 35%) | met | sign-off drc, drc/density.log | R28 | 1f5ec9f (modified) |
| LVS | no violation | 12 of 12 items pass; compared 142290 instances, 41135 nets and 233 ports | met | sign-off lvs | R28 | 1f5ec9f (modified) |
| Slices signed off in their own run | PASS | build/signoff/tkp_slice/report.json says PASS | met | sign-off levels | R28 | 1f5ec9f (modified) |
| Mutants caught, all | at least 85 % | 86.7 % (26 of 30) | met | sign-off mutants | R28 | 1f5ec9f (modified) |
| Mutants caught, control | at least 70 % | 95.0 % (19 of 20) | met | sign-off mutants | R28 | 1f5ec9f (modified) |
| Line coverage | at least 90 % | 100.0 % (2395 of 2395) | met | sign-off coverage | R28 | 1f5ec9f (modified) |
| Branch coverage | at least 90 % | 98.3 % (636 of 647) | met | sign-off coverage | R28 | 1f5ec9f (modified) |
| Scan shift through every chain | 0 wrong bits | 0 wrong bits in 20 chains | met | scripts/checks/scan_shift.py (check-scan.log, 2026-12-24 18:01) | R28 | 1f5ec9f (modified) |
| Four-state reset, no control output unknown | 0 | 0 unknown in 14 figures (RTL and synthesized netlist) | met | scripts/checks/reset_sim.py (check-reset.log, 2026-12-24 18:02) | R28 | 1f5ec9f (modified) |
| Flat timing across the hierarchy, setup | at least 0 ns | +0.089 ns (func, slow), 6 modes and corners | met | scripts/checks/flat_timing.py (check-flat.log, 2026-12-24 18:06) | R28 | 1f5ec9f (modified) |
| Flat timing across the hierarchy, hold | at least 0 ns | +0.052 ns (func, fast), 6 modes and corners | met | scripts/checks/flat_timing.py (check-flat.log, 2026-12-24 18:06) | R28 | 1f5ec9f (modified) |

35 targets: 35 met, 0 missed, 0 MISSING.
