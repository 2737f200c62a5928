"""Hand-off reports of a level from the sign-off run's output and the hand-off's own timing sessions."""

import argparse
import collections
import hashlib
import json
import os
import re
import shutil
import sys
import tomllib
import xml.etree.ElementTree as ElementTree

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


class Missing(Exception):
    """An input that a report needs is absent or does not hold what it should."""


def need(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Missing(f"{what} not found or empty: {path}")
    return path


def read(path, what):
    with open(need(path, what), errors="replace") as handle:
        return handle.read()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_report(args):
    path = os.path.join(args.signoff, "report.json")
    report = json.loads(read(path, "sign-off report"))
    if report.get("name") != args.level:
        raise Missing(f"{path} is the report of {report.get('name')}, not {args.level}")
    return path, report


def signoff_check(report, name, path):
    """A check of the sign-off run, which must have run."""
    check = report["checks"].get(name)
    if name in report.get("not_run", []) or not check or check.get("status") in (None, "not run"):
        raise Missing(f"the sign-off run of {path} did not run its {name} check")
    return check


def item_lines(check):
    lines = [f"  {item['status']:<5} {item['name']}: {item['text']}" for item in check["items"]]
    lines += [f"  note: {note}" for note in check.get("notes", [])]
    return lines


def write(path, lines):
    with open(path, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")


# SDC of each mode as the sign-off run read it
def sdc(args):
    report_path, report = signoff_report(args)
    with open(args.toml, "rb") as handle:
        config = tomllib.load(handle)
    modes = config.get("mode", [])
    if not modes:
        raise Missing(f"no [[mode]] in {args.toml}")
    os.makedirs(args.out, exist_ok=True)
    for mode in modes:
        parts = []
        for path in mode["sdc"]:
            text = read(path, f"SDC of mode {mode['name']}")
            recorded = report["inputs"].get(path)
            if recorded is None:
                raise Missing(f"{report_path} does not list {path} among the files it read")
            if recorded != sha256(path):
                raise Missing(f"{path} has changed since the sign-off run of {report_path} read it")
            parts.append(text)
        target = os.path.join(args.out, f"{args.level}.{mode['name']}.sdc")
        write(target, ["\n".join(parts)])
        print(f"{target}: {', '.join(mode['sdc'])}, as the sign-off run read them")


# Workload power
def power(args):
    report_path, report = signoff_report(args)
    check = signoff_check(report, "power", report_path)
    figures = check["figures"]

    def figure(name):
        if name not in figures:
            raise Missing(f"{report_path} has no {name}")
        return figures[name]["value"]

    lines = [f"{args.level} workload power, from the power check of the sign-off run ({report_path})", ""]
    lines += [f"total          {figure('power_mw'):9.3f} mW"]
    for part in ("internal", "switching", "leakage"):
        lines.append(f"  {part:<12} {figure(f'{part}_power_mw'):9.3f} mW")
    lines.append("by kind of cell")
    for part in ("clock", "sequential", "combinational", "macro", "pad"):
        lines.append(f"  {part:<12} {figure(f'{part}_power_mw'):9.3f} mW")
    lines.append(f"workload {figure('workload_ns'):.1f} ns, {figure('workload_energy_nj'):.1f} nJ")
    lines += ["", "sign-off items"] + item_lines(check)

    table = os.path.join(args.signoff, "power", "instances.tsv")
    rows = read(table, "power of each instance").splitlines()[1:]
    instances = []
    by_cell = collections.Counter()
    for row in rows:
        fields = row.split("\t")
        if len(fields) != 6:
            raise Missing(f"{table}: unexpected row '{row[:80]}'")
        instances.append((float(fields[5]), fields[0], fields[1]))
        by_cell[fields[1]] += float(fields[5])
    instances.sort(reverse=True)
    lines += ["", f"largest instances of this level ({table}; a hardened block counts with its own run, as noted above)"]
    lines += [f"  {watts * 1e3:9.4f} mW  {cell:<34} {name}" for watts, name, cell in instances[:12]]
    lines += ["", "largest cell types of this level"]
    lines += [f"  {watts * 1e3:9.4f} mW  {cell}" for cell, watts in by_cell.most_common(12)]
    write(args.out, lines)


# Static drop of each rail
def ir(args):
    report_path, report = signoff_report(args)
    check = signoff_check(report, "ir", report_path)
    with open(args.limits, "rb") as handle:
        limit = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
    lines = [f"{args.level} static IR drop, from the ir check of the sign-off run ({report_path})", ""]
    lines.append(f"limit {limit} % per rail ({args.limits})" if limit is not None else f"no ir_drop_pct in {args.limits}")
    lines += ["", "rail  verdict  drop      where"]
    rails = 0
    for item in check["items"]:
        found = re.match(r"drop/(\S+)$", item["name"])
        if not found:
            continue
        rails += 1
        text = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)$", item["text"])
        if not text:
            raise Missing(f"{report_path}: unexpected ir item '{item['text']}'")
        lines.append(f"{found.group(1):<5} {item['status']:<8} {float(text.group(1)):.4f} %, {text.group(3)} mV at {text.group(4)}")
    if rails == 0:
        raise Missing(f"{report_path}: the ir check names no rail")
    power_check = signoff_check(report, "power", report_path)
    lines += ["", "load: " + "; ".join(item["text"] for item in power_check["items"] if item["name"] == "total")]
    lines += [f"note: {note}" for note in check.get("notes", []) + power_check.get("notes", [])]
    for rail in args.rails:
        log = read(os.path.join(args.signoff, "ir", f"{rail}.log"), f"solver log of {rail}")
        block = re.search(r"#+ IR report #+\n(.*?)\n#+", log, re.S)
        if not block:
            raise Missing(f"no IR report in the solver log of {rail}")
        lines += ["", f"{rail}, the solver's report (ir/{rail}.log of the sign-off run)"]
        lines += ["  " + line for line in block.group(1).splitlines()]
        lines += ["", f"{rail} map ir/{rail}.png, drawn from ir/{rail}.voltage.csv of the sign-off run"]
        lines += ["  " + line for line in read(os.path.join(args.maps, f"{rail}.txt"), f"map of {rail}").splitlines()]
    write(args.out, lines)


def markers(path):
    """Rule and marker count of each category of a KLayout report database."""
    root = ElementTree.parse(path).getroot()
    rules = [category.findtext("name", "") for category in root.iter("category")]
    counts = collections.Counter()
    items = root.find("items")
    for item in items if items is not None else []:
        counts[item.findtext("category", "").strip("'")] += 1
    return rules, counts


# Design rules
def drc(args):
    report_path, report = signoff_report(args)
    check = signoff_check(report, "drc", report_path)
    folder = os.path.join(args.signoff, "drc")
    decks = sorted(name for name in os.listdir(folder) if name.endswith(".lyrdb")) if os.path.isdir(folder) else []
    if not decks:
        raise Missing(f"no marker database in {folder}")
    copies = os.path.join(os.path.dirname(args.out), "drc")
    os.makedirs(copies, exist_ok=True)
    lines = [f"{args.level} design rules, from the drc check of the sign-off run ({report_path})", "",
             f"verdict: {check['status']}"] + item_lines(check)
    lines += ["", f"marker databases (copied to {os.path.basename(copies)}/)", "  deck           rules  markers"]
    total = 0
    for name in decks:
        rules, counts = markers(os.path.join(folder, name))
        total += sum(counts.values())
        lines.append(f"  {name[:-6]:<14} {len(rules):5d}  {sum(counts.values()):7d}")
        for rule, count in counts.most_common(10):
            lines.append(f"      {rule}: {count}")
        shutil.copyfile(os.path.join(folder, name), os.path.join(copies, name))
    lines.append(f"  {'total':<14} {'':5}  {total:7d}")
    density = os.path.join(folder, "density.log")
    if os.path.isfile(density):
        table = re.findall(r":\s+(\w+\s+Density % =.*)$", read(density, "density log"), re.M)
        lines += ["", "density of each layer (drc/density.log)"] + [f"  {row.strip()}" for row in table]
    write(args.out, lines)


# Layout against netlist
def lvs(args):
    report_path, report = signoff_report(args)
    check = signoff_check(report, "lvs", report_path)
    log = os.path.join(args.signoff, "lvs", "extract.log")
    text = read(log, "extraction log")
    copies = os.path.join(os.path.dirname(args.out), "lvs")
    os.makedirs(copies, exist_ok=True)
    shutil.copyfile(log, os.path.join(copies, "extract.log"))
    warnings = re.search(r"Total of (\d+) warnings", text)
    lines = [f"{args.level} layout against netlist, from the lvs check of the sign-off run ({report_path})", "",
             f"verdict: {check['status']}"] + item_lines(check)
    lines += ["", f"extraction (lvs/extract.log, copied): {warnings.group(1) if warnings else 'no count of'} warnings, "
              f"{'finished' if 'SCRIPT FINISHED' in text else 'not finished'}"]
    write(args.out, lines)


# Antenna rules: the sign-off command's check and the strict deck
def antenna(args):
    report_path, report = signoff_report(args)
    check = signoff_check(report, "antenna", report_path)
    folder = os.path.join(args.signoff, "antenna")
    log = read(os.path.join(folder, "antenna.log"), "antenna log")
    found = os.path.join(folder, "antenna.rpt")
    if not os.path.isfile(found):
        raise Missing(f"no antenna report: {found}")
    lines = [f"{args.level} antenna rules", "", f"sign-off antenna check ({report_path}): {check['status']}"]
    lines += item_lines(check)
    lines += ["", "check_antennas (antenna/antenna.log)"] + ["  " + line for line in log.splitlines()]
    violations = read(found, "antenna report").splitlines() if os.path.getsize(found) else []
    lines.append(f"antenna/antenna.rpt: {len(violations)} lines" + ("" if violations else " (no violation)"))
    lines += ["  " + line for line in violations[:200]]

    strict = read(args.strict, "strict deck log")
    lines += ["", f"strict deck, scripts/checks/antenna_strict.py ({os.path.basename(args.strict)})"]
    lines += ["  " + line for line in strict.splitlines() if not line.startswith("/")]
    report_file = os.path.join(os.path.dirname(args.strict), "antenna_strict", "antenna.lyrdb")
    _, counts = markers(need(report_file, "strict deck report"))
    lines.append(f"  markers by rule in antenna_strict/antenna.lyrdb: "
                 + (", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"))
    write(args.out, lines)


# Summary of the hand-off's timing sessions beside the sign-off run's slack
def timing(args):
    report_path, report = signoff_report(args)
    figures = report["figures"]
    lines = [f"{args.level} timing after routing, worst and total negative slack in ns",
             "hand-off: OpenROAD on 6_final.odb with the final stage's SPEF of the corner, one corner a session "
             "(reports/timing/)",
             f"sign-off: the slack check of {report_path}, on its own extraction", "",
             "mode   corner  setup worst  setup total  hold worst  hold total   sign-off setup  sign-off hold"]
    for path in args.sessions:
        found = re.match(rf"{re.escape(args.level)}\.(\w+)\.(\w+)\.txt$", os.path.basename(path))
        if not found:
            raise Missing(f"not a timing session report: {path}")
        mode, corner = found.groups()
        text = read(path, "timing session report")
        slack = {check: (worst, total) for check, worst, total in
                 re.findall(r"^(setup|hold): worst (\S+) ns, total negative (\S+) ns", text, re.M)}
        if set(slack) != {"setup", "hold"}:
            raise Missing(f"{path} gives no worst slack")
        signoff = [figures.get(f"{check}_slack_{mode}_{CORNERS[corner]}_ns") for check in ("setup", "hold")]
        lines.append(f"{mode:<6} {corner:<6} {float(slack['setup'][0]):11.3f}  {float(slack['setup'][1]):11.3f}  "
                     f"{float(slack['hold'][0]):10.3f}  {float(slack['hold'][1]):10.3f}   "
                     + "  ".join("     missing" if value is None else f"{value:14.3f}" for value in signoff))
    write(args.out, lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    reports = {"sdc": sdc, "power": power, "ir": ir, "drc": drc, "lvs": lvs, "antenna": antenna, "timing": timing}
    parser.add_argument("kind", choices=list(reports))
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off output folder")
    parser.add_argument("--out", required=True, help="report file, or folder for sdc")
    parser.add_argument("--toml", help="sign-off configuration (sdc)")
    parser.add_argument("--limits", help="locked limits (ir)")
    parser.add_argument("--maps", help="folder of the drop maps' notes (ir)")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--strict", help="log of the strict antenna deck (antenna)")
    parser.add_argument("--sessions", nargs="+", default=[], help="timing session reports (timing)")
    args = parser.parse_args()
    try:
        reports[args.kind](args)
    except (Missing, KeyError, OSError, ElementTree.ParseError) as problem:
        print(f"{args.level} {args.kind}: {problem}", file=sys.stderr)
        if args.kind != "sdc" and os.path.isfile(args.out):
            os.remove(args.out)
        sys.exit(1)


if __name__ == "__main__":
    main()
