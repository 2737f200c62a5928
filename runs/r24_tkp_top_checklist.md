# tkp_top hand-off checklist

- Run: R24
- Checkout: 644b890
- Sign-off report: build/signoff/tkp_top/report.json, signoff 1.6d, verdict PASS, release true, not run: none, no commit recorded
- Sign-off inputs: 10 files as the sign-off run read them (build/tkp_slice/6_final.gds, build/tkp_slice/views/tkp_slice.lef, build/tkp_slice/views/tkp_slice_fast.lib, build/tkp_slice/views/tkp_slice_slow.lib, build/tkp_slice/views/tkp_slice_typ.lib, build/tkp_top/1_synth.v, build/tkp_top/6_final.gds, build/tkp_top/6_final.odb, constraints/tkp_top.func.sdc, constraints/tkp_top.shift.sdc)
- Check logs: check-scan.log (2026-12-23 15:23), check-reset.log (2026-12-23 15:24), check-flat.log (2026-12-23 15:28), check-layout.log (2026-12-23 15:24), check-antenna.log (2026-12-23 16:01), antenna_strict.log (2026-12-23 17:05), abstract.txt (2026-12-23 16:33)
- Workload power: 251.0 mW (sign-off power; estimate, power at typ_1p20V_25C)

| Target | Bound | Measured | State | Measured by | Run | Commit |
|---|---|---|---|---|---|---|
| Samples a cycle (bench, workload) | at least 8.0 | 8 | met | sign-off goals | R24 | 644b890 |
| Last sample to trigger word, cycles | at most 50 | 48 | met | sign-off goals | R24 | 644b890 |
| Die area, um2 (outline fixed at RTL freeze) | at most 11356200 | 11356067.731 | met | sign-off goals | R24 | 644b890 |
| Logic cells, buffers and ties aside | at most 42000 (planned 28000) | 29547 | met | sign-off size | R24 | 644b890 |
| Clock clk period, ns | at most 8.333 | 8.333 | met | sign-off sdc | R24 | 644b890 |
| Clock link_clk period, ns | at most 8.0 | 8 | met | sign-off sdc | R24 | 644b890 |
| Slack after routing, setup, func | at least 0 ns | +0.087 ns (setup, slow_1p08V_125C), 3 checks; estimate, timed by the project's Liberty views as given, not flat: tkp_slice | met | sign-off slack | R24 | 644b890 |
| Slack after routing, hold, func | at least 0 ns | +0.081 ns (hold, fast_1p32V_m40C), 3 checks; estimate, timed by the project's Liberty views as given, not flat: tkp_slice | met | sign-off slack | R24 | 644b890 |
| Slack after routing, recovery, removal, outputs and pulse width, func | at least 0 ns | +0.145 ns (output_hold, fast_1p32V_m40C), 15 checks; estimate, timed by the project's Liberty views as given, not flat: tkp_slice | met | sign-off slack | R24 | 644b890 |
| Slack after routing, setup, shift | at least 0 ns | +1.711 ns (setup, slow_1p08V_125C), 3 checks; estimate, timed by the project's Liberty views as given, not flat: tkp_slice | met | sign-off slack | R24 | 644b890 |
| Slack after routing, hold, shift | at least 0 ns | +0.081 ns (hold, fast_1p32V_m40C), 3 checks; estimate, timed by the project's Liberty views as given, not flat: tkp_slice | met | sign-off slack | R24 | 644b890 |
| Slack after routing, recovery, removal, outputs and pulse width, shift | at least 0 ns | +0.073 ns (output_hold, fast_1p32V_m40C), 12 checks; estimate, timed by the project's Liberty views as given, not flat: tkp_slice | met | sign-off slack | R24 | 644b890 |
| Slew, load and fanout | Liberty's and the SDC's limits | 19 of 19 items pass | met | sign-off electrical | R24 | 644b890 |
| Channel between slices 0 and 1, um | <=20 | 20.00 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-23 15:24) | R24 | 644b890 |
| Channel between slices 2 and 3, um | <=20 | 20.00 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-23 15:24) | R24 | 644b890 |
| Decap, % of cell area | >=5 | 5.43 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-23 15:24) | R24 | 644b890 |
| Spare cells, % of instances | >=1.5 | 2.46 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-23 15:24) | R24 | 644b890 |
| Spare cells, farthest cell from one, um | <=200 | 112.65 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-23 15:24) | R24 | 644b890 |
| Abstract, every supply strap a whole pin clear of obstructions | 0 | 0 straps missing or covered, 4 figures (VDD and VSS) | met | flow/scripts/handoff_lef.tcl (abstract.txt, 2026-12-23 16:33) | R24 | 644b890 |
| Static IR drop, VDD, at the workload's power | at most 1.0 % | 0.067 % (0.8 mV) at 251.0 mW; estimate, power at typ_1p20V_25C | met | sign-off ir and power | R24 | 644b890 |
| Static IR drop, VSS, at the workload's power | at most 1.0 % | 0.085 % (1.02 mV) at 251.0 mW; estimate, power at typ_1p20V_25C | met | sign-off ir and power | R24 | 644b890 |
| Antenna, sign-off check on the final database | zero | 0 nets break an antenna rule | met | sign-off antenna | R24 | 644b890 |
| Antenna, strict deck on the final GDS | 0 over the tolerance, ratio <=220 | 0 markers, 0 over the tolerance, worst metal ratio 0 | met | scripts/checks/antenna_strict.py (antenna_strict.log, 2026-12-23 17:05) | R24 | 644b890 |
| DRC, every deck that the sign-off run ran | no violation | 0 violations; ran 590 KLayout rules, density | met | sign-off drc | R24 | 644b890 |
| Metal and front-end fill density, every layer | the kit's density rules | 10 of 10 layers within; closest to its minimum Activ 36.40% (min 35%) | met | sign-off drc, drc/density.log | R24 | 644b890 |
| LVS | no violation | 12 of 12 items pass; compared 142166 instances, 40605 nets and 233 ports | met | sign-off lvs | R24 | 644b890 |
| Slices signed off in their own run | PASS | build/signoff/tkp_slice/report.json says PASS | met | sign-off levels | R24 | 644b890 |
| Mutants caught, all | at least 85 % | 86.7 % (26 of 30) | met | sign-off mutants | R24 | 644b890 |
| Mutants caught, control | at least 70 % | 95.0 % (19 of 20) | met | sign-off mutants | R24 | 644b890 |
| Line coverage | at least 90 % | 99.9 % (2361 of 2364) | met | sign-off coverage | R24 | 644b890 |
| Branch coverage | at least 90 % | 97.8 % (621 of 635) | met | sign-off coverage | R24 | 644b890 |
| Scan shift through every chain | 0 wrong bits | 0 wrong bits in 20 chains | met | scripts/checks/scan_shift.py (check-scan.log, 2026-12-23 15:23) | R24 | 644b890 |
| Four-state reset, no control output unknown | 0 | 0 unknown in 14 figures (RTL and synthesized netlist) | met | scripts/checks/reset_sim.py (check-reset.log, 2026-12-23 15:24) | R24 | 644b890 |
| Flat timing across the hierarchy, setup | at least 0 ns | +0.087 ns (func, slow), 6 modes and corners | met | scripts/checks/flat_timing.py (check-flat.log, 2026-12-23 15:28) | R24 | 644b890 |
| Flat timing across the hierarchy, hold | at least 0 ns | +0.012 ns (func, fast), 6 modes and corners | met | scripts/checks/flat_timing.py (check-flat.log, 2026-12-23 15:28) | R24 | 644b890 |

35 targets: 35 met, 0 missed, 0 MISSING.
