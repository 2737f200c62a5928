# tkp_slice hand-off checklist

- Run: R24
- Checkout: 644b890
- Sign-off report: build/signoff/tkp_slice/report.json, signoff 1.6d, verdict PASS, release true, not run: none, no commit recorded
- Sign-off inputs: 5 files as the sign-off run read them (build/tkp_slice/1_synth.v, build/tkp_slice/6_final.gds, build/tkp_slice/6_final.odb, constraints/tkp_slice.func.sdc, constraints/tkp_slice.shift.sdc)
- Check logs: check-scan.log (2026-12-23 15:23), check-reset.log (2026-12-23 15:24), check-flat.log (2026-12-23 15:28), check-layout.log (2026-12-23 15:24), check-antenna.log (2026-12-23 16:01), antenna_strict.log (2026-12-23 16:30), abstract.txt (2026-12-23 16:17)
- Workload power: 52.2 mW (sign-off power; estimate, power at typ_1p20V_25C)

| Target | Bound | Measured | State | Measured by | Run | Commit |
|---|---|---|---|---|---|---|
| Samples a cycle (bench, workload) | at least 2.0 | 2 | met | sign-off goals | R24 | 644b890 |
| Last sample to last tracklet, cycles | at most 34 | 31 | met | sign-off goals | R24 | 644b890 |
| Die area, um2 (outline fixed at RTL freeze) | at most 2233900 | 2233820.333 | met | sign-off goals | R24 | 644b890 |
| Logic cells, buffers and ties aside | at most 48000 (planned 32000) | 45947 | met | sign-off size | R24 | 644b890 |
| Clock clk period, ns | at most 8.333 | 8.333 | met | sign-off sdc | R24 | 644b890 |
| Slack after routing, setup, func | at least 0 ns | +0.145 ns (setup, slow_1p08V_125C), 3 checks | met | sign-off slack | R24 | 644b890 |
| Slack after routing, hold, func | at least 0 ns | +0.009 ns (hold, fast_1p32V_m40C), 3 checks | met | sign-off slack | R24 | 644b890 |
| Slack after routing, recovery, removal, outputs and pulse width, func | at least 0 ns | +0.074 ns (output_hold, fast_1p32V_m40C), 15 checks | met | sign-off slack | R24 | 644b890 |
| Slack after routing, setup, shift | at least 0 ns | +24.304 ns (setup, slow_1p08V_125C), 3 checks | met | sign-off slack | R24 | 644b890 |
| Slack after routing, hold, shift | at least 0 ns | +0.009 ns (hold, fast_1p32V_m40C), 3 checks | met | sign-off slack | R24 | 644b890 |
| Slack after routing, recovery, removal, outputs and pulse width, shift | at least 0 ns | +0.074 ns (output_hold, fast_1p32V_m40C), 15 checks | met | sign-off slack | R24 | 644b890 |
| Slew, load and fanout | Liberty's and the SDC's limits | 19 of 19 items pass | met | sign-off electrical | R24 | 644b890 |
| Utilization (specification's definition), % | 50..54 | 51.94 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-23 15:24) | R24 | 644b890 |
| Decap, % of cell area | >=5 | 5.47 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-23 15:24) | R24 | 644b890 |
| Spare cells, % of instances | >=1.5 | 1.64 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-23 15:24) | R24 | 644b890 |
| Spare cells, farthest cell from one, um | <=200 | 106.76 | met | scripts/checks/layout_figures.py (check-layout.log, 2026-12-23 15:24) | R24 | 644b890 |
| Abstract, every supply strap a whole pin clear of obstructions | 0 | 0 straps missing or covered, 4 figures (VDD and VSS) | met | flow/scripts/handoff_lef.tcl (abstract.txt, 2026-12-23 16:17) | R24 | 644b890 |
| Static IR drop, VDD, at the workload's power | at most 0.6 % | 0.091 % (1.1 mV) at 52.2 mW; estimate, power at typ_1p20V_25C | met | sign-off ir and power | R24 | 644b890 |
| Static IR drop, VSS, at the workload's power | at most 0.6 % | 0.033 % (0.39 mV) at 52.2 mW; estimate, power at typ_1p20V_25C | met | sign-off ir and power | R24 | 644b890 |
| Antenna, sign-off check on the final database | zero | 0 nets break an antenna rule | met | sign-off antenna | R24 | 644b890 |
| Antenna, strict deck on the final GDS | 0 over the tolerance, ratio <=220 | 0 markers, 0 over the tolerance, worst metal ratio 0 | met | scripts/checks/antenna_strict.py (antenna_strict.log, 2026-12-23 16:30) | R24 | 644b890 |
| DRC, every deck that the sign-off run ran | no violation | 0 violations; ran 590 KLayout rules, density | met | sign-off drc | R24 | 644b890 |
| Metal and front-end fill density, every layer | the kit's density rules | 10 of 10 layers within; closest to its minimum Activ 36.98% (min 35%) | met | sign-off drc, drc/density.log | R24 | 644b890 |
| LVS | no violation | 10 of 10 items pass; compared 146611 instances, 56424 nets and 144 ports | met | sign-off lvs | R24 | 644b890 |
| Mutants caught, all | at least 85 % | 93.3 % (28 of 30) | met | sign-off mutants | R24 | 644b890 |
| Mutants caught, control | at least 70 % | 100.0 % (20 of 20) | met | sign-off mutants | R24 | 644b890 |
| Line coverage | at least 90 % | 99.9 % (1553 of 1554) | met | sign-off coverage | R24 | 644b890 |
| Branch coverage | at least 90 % | 98.1 % (365 of 372) | met | sign-off coverage | R24 | 644b890 |
| Scan shift through every chain | 0 wrong bits | 0 wrong bits in 4 chains | met | scripts/checks/scan_shift.py (check-scan.log, 2026-12-23 15:23) | R24 | 644b890 |
| Four-state reset, no control output unknown | 0 | 0 unknown in 20 figures (RTL and synthesized netlist) | met | scripts/checks/reset_sim.py (check-reset.log, 2026-12-23 15:24) | R24 | 644b890 |

30 targets: 30 met, 0 missed, 0 MISSING.
