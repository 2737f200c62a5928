"""Checklist of a level's specification targets, from the sign-off report and the project's check logs."""

import argparse
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

MISSING = "MISSING"
GOALS = {
    "bench_samples_per_cycle": "Samples a cycle (bench, workload)",
    "bench_max_tracklet_latency_cycles": "Last sample to last tracklet, cycles",
    "bench_max_trigger_latency_cycles": "Last sample to trigger word, cycles",
    "die_area_um2": "Die area, um2 (outline fixed at RTL freeze)",
}


def number(value):
    if isinstance(value, float) and not value.is_integer():
        return f"{value:.3f}".rstrip("0")
    return f"{value:.0f}" if isinstance(value, float) else str(value)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def bound_of(text):
    found = re.search(r"\((at (?:least|most) [-\d.]+)\)", text or "")
    return found.group(1) if found else None


class Checklist:
    def __init__(self, args):
        self.args = args
        self.rows = []
        self.notes = []
        self.report = None
        self.report_path = os.path.join(args.signoff, "report.json")
        if os.path.isfile(self.report_path):
            with open(self.report_path) as handle:
                self.report = json.load(handle)
        else:
            self.notes.append(f"sign-off report absent: {self.report_path}")
        with open(args.limits, "rb") as handle:
            self.limits = tomllib.load(handle)
        self.checks = {}
        self.logs = []
        for path in args.logs:
            if not os.path.isfile(path):
                self.notes.append(f"check log absent: {path}")
                continue
            date = datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M")
            self.logs.append(f"{os.path.basename(path)} ({date})")
            with open(path, errors="replace") as handle:
                for found in re.finditer(r"^CHECK (\S+) (\S+) (\S+) (PASS|FAIL)\s*$", handle.read(), re.M):
                    self.checks[found.group(1)] = (found.group(2), found.group(3), found.group(4),
                                                   f"{os.path.basename(path)}, {date}")

    # Sources
    def figure(self, name):
        if self.report is None:
            return None
        return self.report.get("figures", {}).get(name)

    def items(self, check):
        if self.report is None or check in self.report.get("not_run", []):
            return None
        found = self.report.get("checks", {}).get(check)
        return None if not found or found.get("status") == "n/a" and not found.get("items") else found

    def item(self, check, name):
        found = self.items(check)
        for item in found["items"] if found else []:
            if item["name"] == name:
                return item
        return None

    def add(self, target, bound, measured, state, source):
        self.rows.append((target, bound or "", measured, state, source))

    def missing(self, target, bound, source):
        self.add(target, bound, MISSING, MISSING, source)

    # Rows
    def goals(self):
        for goal in self.limits.get("goal", []):
            name = goal["figure"]
            bound = f"at least {goal['min']}" if "min" in goal else f"at most {goal['max']}"
            target = GOALS.get(name, name)
            value = self.figure(name)
            if value is None:
                self.missing(target, bound, "sign-off figure " + name)
                continue
            judged = self.item("goals", name)
            if judged:
                state = "met" if judged["status"] == "pass" else "missed"
                source = "sign-off goals"
            else:
                state = "met" if ("min" in goal and value >= goal["min"]) or ("max" in goal and value <= goal["max"]) else "missed"
                source = f"sign-off figure {name}, held to the bound here (the run judged no such goal)"
            self.add(target, bound, number(value), state, source)

    def size(self):
        item = self.item("size", "cells")
        planned = self.limits.get("cells")
        target = "Logic cells, buffers and ties aside"
        if not item or self.figure("logic_cells") is None:
            self.missing(target, f"planned {planned}", "sign-off size")
            return
        self.add(target, f"{bound_of(item['text'])} (planned {planned})", f"{self.figure('logic_cells')}",
                 "met" if item["status"] == "pass" else "missed", "sign-off size")

    def clocks(self):
        for clock in self.limits.get("timing", {}).get("clock", []):
            if "func" not in clock.get("modes", []):
                continue
            name = clock["name"]
            target = f"Clock {name} period, ns"
            item = self.item("sdc", f"target/{name}")
            value = self.figure(f"period_{name}_ns")
            if not item or value is None:
                self.missing(target, f"at most {clock['period_ns']}", "sign-off sdc")
                continue
            self.add(target, f"at most {clock['period_ns']}", number(value), "met" if item["status"] == "pass" else "missed",
                     "sign-off sdc")

    def slack(self):
        groups = {"setup": ["setup"], "hold": ["hold"],
                  "recovery, removal, outputs and pulse width": ["recovery", "removal", "output_setup", "output_hold",
                                                                 "pulse_width"]}
        found = self.items("slack")
        for mode in self.args.modes:
            for label, kinds in groups.items():
                target = f"Slack after routing, {label}, {mode}"
                values = []
                for item in found["items"] if found else []:
                    parts = item["name"].split("/")
                    if len(parts) == 3 and parts[0] in kinds and parts[1] == mode:
                        value = re.match(r"([-\d.]+) ns", item["text"])
                        values.append((float(value.group(1)) if value else None, parts[2], parts[0], item))
                if not values or any(value is None for value, *_ in values):
                    self.missing(target, "at least 0 ns", "sign-off slack")
                    continue
                worst = min(values, key=lambda entry: entry[0])
                passed = all(item["status"] == "pass" for *_, item in values)
                measured = f"{worst[0]:+.3f} ns ({worst[2]}, {worst[1]}), {len(values)} checks"
                views = [note for note in found.get("notes", []) if "Liberty views" in note]
                if views:
                    measured += f"; estimate, {views[0]}"
                self.add(target, bound_of(worst[3]["text"]) + " ns", measured,
                         "met" if passed else "missed", "sign-off slack")

    def passed_items(self, check, target, bound, detail=None):
        found = self.items(check)
        if not found or not found["items"]:
            self.missing(target, bound, f"sign-off {check}")
            return
        passed = sum(item["status"] == "pass" for item in found["items"])
        measured = f"{passed} of {len(found['items'])} items pass"
        if detail:
            measured += f"; {detail(found)}"
        self.add(target, bound, measured, "met" if found["status"] == "pass" else "missed", f"sign-off {check}")

    def ir(self):
        limit = self.limits.get("limits", {}).get("ir_drop_pct")
        for rail in ("VDD", "VSS"):
            target = f"Static IR drop, {rail}, at the workload's power"
            item = self.item("ir", f"drop/{rail}")
            text = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV", item["text"]) if item else None
            if not text:
                self.missing(target, f"at most {limit} %", "sign-off ir")
                continue
            power = self.figure("power_mw")
            self.add(target, f"at most {limit} %",
                     f"{float(text.group(1)):.3f} % ({text.group(2)} mV) at {power:.1f} mW; {self.power_basis()}"
                     if power else f"{float(text.group(1)):.3f} % ({text.group(2)} mV)",
                     "met" if item["status"] == "pass" else "missed", "sign-off ir and power")

    def power_basis(self):
        """The corner of the workload's power, which rests on the SRAMs' typical power data."""
        item = self.item("power", "total")
        corner = re.search(r"corner (\S+)", item["text"]) if item else None
        return f"estimate, power at {corner.group(1) if corner else 'an unknown corner'}"

    def drc(self):
        target = "DRC, every deck that the sign-off run ran"
        item = self.item("drc", "deck")
        value = self.figure("drc_violations")
        if not item or value is None:
            self.missing(target, "no violation", "sign-off drc")
        else:
            self.add(target, "no violation", f"{value} violations; {item['text'].split(';')[0]}",
                     "met" if self.items("drc")["status"] == "pass" else "missed", "sign-off drc")
        target = "Metal and front-end fill density, every layer"
        log = os.path.join(self.args.signoff, "drc", "density.log")
        rows = []
        if os.path.isfile(log):
            with open(log, errors="replace") as handle:
                for layer, density, low, high in re.findall(
                        r"(\w+)\s+Density % =\s*([\d.]+)%\s+\[(?:Min = ([\d.]+)%)?,?\s*(?:Max = ([\d.]+)%)?\]",
                        handle.read()):
                    rows.append((layer, float(density), float(low) if low else None, float(high) if high else None))
        if not rows:
            self.missing(target, "the kit's density rules", "sign-off drc, drc/density.log")
            return
        inside = [low is None or density >= low for _, density, low, _ in rows]
        inside = [ok and (high is None or density <= high) for ok, (_, density, _, high) in zip(inside, rows)]
        margins = [(density - low, layer, density, low) for layer, density, low, _ in rows if low is not None]
        closest = min(margins) if margins else None
        measured = f"{sum(inside)} of {len(rows)} layers within"
        if closest:
            measured += f"; closest to its minimum {closest[1]} {closest[2]:.2f}% (min {closest[3]:g}%)"
        self.add(target, "the kit's density rules", measured, "met" if all(inside) else "missed",
                 "sign-off drc, drc/density.log")

    def lvs(self):
        item = self.item("lvs", f"top/{self.args.level}")
        self.passed_items("lvs", "LVS", "no violation", lambda found: item["text"] if item else "no comparison item")

    def antenna(self):
        item = self.item("antenna", "nets")
        target = "Antenna, sign-off check on the final database"
        if not item:
            self.missing(target, "zero", "sign-off antenna")
        else:
            notes = self.items("antenna").get("notes", [])
            self.add(target, "zero", item["text"] + (f" ({'; '.join(notes)})" if notes else ""),
                     "met" if item["status"] == "pass" else "missed", "sign-off antenna")
        prefix = f"antenna_{self.args.level}"
        target = "Antenna, strict deck on the final GDS"
        names = [f"{prefix}_markers", f"{prefix}_markers_failing", f"{prefix}_worst_metal_ratio"]
        if not all(name in self.checks and self.checks[name][0] != "none" for name in names):
            self.missing(target, "no marker over the tolerance", "scripts/checks/antenna_strict.py")
            return
        total, failing, ratio = (self.checks[name] for name in names)
        self.add(target, f"{failing[1]} over the tolerance, ratio {ratio[1]}",
                 f"{total[0]} markers, {failing[0]} over the tolerance, worst metal ratio {ratio[0]}",
                 "met" if failing[2] == ratio[2] == "PASS" else "missed",
                 f"scripts/checks/antenna_strict.py ({failing[3]})")

    def percent_items(self, check, labels):
        for name, target in labels:
            item = self.item(check, name)
            text = re.match(r"([\d.]+) %.*?, (\d+ of \d+)", item["text"]) if item else None
            if not text:
                self.missing(target, None, f"sign-off {check}")
                continue
            self.add(target, bound_of(item["text"]) + " %", f"{float(text.group(1)):.1f} % ({text.group(2)})",
                     "met" if item["status"] == "pass" else "missed", f"sign-off {check}")

    def project_check(self, target, name, script):
        found = self.checks.get(name)
        if not found or found[0] == "none":
            self.missing(target, "set by the check", script)
            return
        value, limit, verdict, source = found
        self.add(target, limit, value, "met" if verdict == "PASS" else "missed", f"{script} ({source})")

    def project_group(self, target, pattern, bound, script, describe):
        found = {name: entry for name, entry in self.checks.items() if re.fullmatch(pattern, name)}
        if not found or any(entry[0] == "none" for entry in found.values()):
            self.missing(target, bound, script)
            return
        sources = sorted({entry[3] for entry in found.values()})
        passed = all(entry[2] == "PASS" for entry in found.values())
        self.add(target, bound, describe(found), "met" if passed else "missed", f"{script} ({'; '.join(sources)})")

    def flat(self):
        for side in ("setup", "hold"):
            def describe(found):
                name, entry = min(found.items(), key=lambda pair: float(pair[1][0]))
                mode, corner = re.match(r"flat_(\w+?)_(\w+)_(?:setup|hold)_wns", name).groups()
                return f"{float(entry[0]):+.3f} ns ({mode}, {corner}), {len(found)} modes and corners"
            self.project_group(f"Flat timing across the hierarchy, {side}", rf"flat_\w+_{side}_wns", "at least 0 ns",
                               "scripts/checks/flat_timing.py", describe)

    def build(self):
        level = self.args.level
        self.goals()
        self.size()
        self.clocks()
        self.slack()
        self.passed_items("electrical", "Slew, load and fanout", "Liberty's and the SDC's limits")
        for name in ("utilization_pct",) if level == "tkp_slice" else ():
            self.project_check("Utilization (specification's definition), %", f"layout_{level}_{name}",
                               "scripts/checks/layout_figures.py")
        for name in ("channel_0_1_um", "channel_2_3_um") if level == "tkp_top" else ():
            self.project_check(f"Channel between slices {name[8]} and {name[10]}, um", f"layout_{level}_{name}",
                               "scripts/checks/layout_figures.py")
        self.project_check("Decap, % of cell area", f"layout_{level}_decap_share_pct", "scripts/checks/layout_figures.py")
        self.project_check("Spare cells, % of instances", f"layout_{level}_spare_share_pct",
                           "scripts/checks/layout_figures.py")
        self.project_check("Spare cells, farthest cell from one, um", f"layout_{level}_spare_distance_um",
                           "scripts/checks/layout_figures.py")
        self.project_group("Abstract, every supply strap a whole pin clear of obstructions",
                           rf"abstract_{level}_(VDD|VSS)_(straps_missing|pins_covered)", "0",
                           "flow/scripts/handoff_lef.tcl",
                           lambda found: f"{sum(int(entry[0]) for entry in found.values())} straps missing or "
                                         f"covered, {len(found)} figures (VDD and VSS)")
        self.ir()
        self.antenna()
        self.drc()
        self.lvs()
        if level == "tkp_top":
            item = self.item("levels", "tkp_slice")
            if item:
                self.add("Slices signed off in their own run", "PASS", item["text"],
                         "met" if item["status"] == "pass" else "missed", "sign-off levels")
            else:
                self.missing("Slices signed off in their own run", "PASS", "sign-off levels")
        self.percent_items("mutants", [("all", "Mutants caught, all"), ("control", "Mutants caught, control")])
        self.percent_items("coverage", [("lines", "Line coverage"), ("branches", "Branch coverage")])
        self.project_group("Scan shift through every chain", rf"scan_{level}_chain\d+_wrong_bits", "0 wrong bits",
                           "scripts/checks/scan_shift.py",
                           lambda found: f"{sum(int(entry[0]) for entry in found.values())} wrong bits in "
                                         f"{len(found)} chains")
        self.project_group("Four-state reset, no control output unknown", rf"reset_{level}_(rtl|netlist)_\w+_unknown_\w+", "0",
                           "scripts/checks/reset_sim.py",
                           lambda found: f"{sum(int(entry[0]) for entry in found.values())} unknown in "
                                         f"{len(found)} figures (RTL and synthesized netlist)")
        if level == "tkp_top":
            self.flat()

    # Header
    def commits(self):
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                text=True, check=True)
        checkout = head.stdout.strip() + (" (modified)" if status.stdout.strip() else "")
        recorded = (self.report or {}).get("commit")
        return checkout, recorded

    def inputs(self):
        """The handed-off files that the sign-off run read, by their digests; a mismatch stops the checklist."""
        if self.report is None:
            return "not compared (no sign-off report)"
        compared = []
        for path, digest in self.report.get("inputs", {}).items():
            local = os.path.join(self.args.build, path[len("build/"):]) if path.startswith("build/") else path
            if not (path.startswith("build/") or path.startswith("constraints/")):
                continue
            if not os.path.isfile(local):
                sys.exit(f"{local}, which the sign-off run read, is absent")
            if sha256(local) != digest:
                sys.exit(f"{local} differs from the file that the sign-off run read ({self.report_path}); "
                         "its figures are not of these files")
            compared.append(path)
        return f"{len(compared)} files as the sign-off run read them ({', '.join(compared)})"

    def write(self, out):
        checkout, recorded = self.commits()
        commit = checkout + (f"; sign-off {recorded}" if recorded else "")
        report = self.report or {}
        power = self.figure("power_mw")
        lines = [f"# {self.args.level} hand-off checklist", "",
                 f"- Run: {self.args.run}",
                 f"- Checkout: {checkout}",
                 f"- Sign-off report: {self.report_path}" + (
                     f", signoff {report.get('version')}, verdict {report.get('verdict')}, "
                     f"release {str(report.get('release')).lower()}, not run: {', '.join(report.get('not_run', [])) or 'none'}, "
                     f"{'commit ' + recorded if recorded else 'no commit recorded'}" if self.report else ": MISSING"),
                 f"- Sign-off inputs: {self.inputs()}",
                 f"- Check logs: {', '.join(self.logs) or 'none'}",
                 f"- Workload power: " + (f"{power:.1f} mW (sign-off power; {self.power_basis()})" if power else MISSING),
                 "",
                 "| Target | Bound | Measured | State | Measured by | Run | Commit |",
                 "|---|---|---|---|---|---|---|"]
        for target, bound, measured, state, source in self.rows:
            lines.append(f"| {target} | {bound} | {measured} | {state} | {source} | {self.args.run} | {commit} |")
        counts = {state: sum(row[3] == state for row in self.rows) for state in ("met", "missed", MISSING)}
        lines += ["", f"{len(self.rows)} targets: {counts['met']} met, {counts['missed']} missed, "
                      f"{counts[MISSING]} {MISSING}."]
        with open(out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--build", required=True, help="build folder that the sign-off report's build/ stands for")
    parser.add_argument("--signoff", required=True, help="the level's sign-off output folder")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--logs", nargs="*", default=[], help="check logs; a later log's CHECK line wins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    checklist = Checklist(args)
    checklist.build()
    counts = checklist.write(args.out)
    print(f"{args.level} checklist, run {args.run}")
    print(f"sign-off report: {checklist.report_path}" + ("" if checklist.report else " (absent)"))
    print(f"limits: {args.limits}")
    for path in args.logs:
        print(f"check log: {path}" + ("" if os.path.isfile(path) else " (absent)"))
    for note in checklist.notes:
        print(note)
    for target, bound, measured, state, source in checklist.rows:
        if state != "met":
            print(f"{state}: {target}, {measured} against {bound or 'no bound'} ({source})")
    print(f"{len(checklist.rows)} targets, {counts['met']} met, {counts['missed']} missed, {counts[MISSING]} {MISSING}")


if __name__ == "__main__":
    main()
