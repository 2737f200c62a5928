"""Four-state reset simulation in Icarus, on the RTL and the synthesized netlist of each level."""
import argparse
import json
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_models  # noqa: E402
from common import HERE, LEVELS, ROOT, CannotRun, Checks, build, in_root, need_file, pdk, run, work_folder  # noqa: E402

RESULTS = {
    "tkp_slice": ["trk_valid_unknown_cycles", "trk_last_unknown_cycles", "rd_valid_unknown_cycles",
                  "rd_last_unknown_cycles", "cfg_rvalid_unknown_cycles", "evt_full_unknown_cycles",
                  "scan_out_unknown_cycles", "trk_data_unknown_while_valid", "rd_data_unknown_while_valid",
                  "cfg_rdata_unknown_while_valid"],
    "tkp_top": ["trg_valid_unknown_cycles", "scan_out_core_unknown_cycles", "trg_word_unknown_while_valid",
                "ro_valid_unknown_cycles", "ro_last_unknown_cycles", "scan_out_link_unknown_cycles",
                "ro_data_unknown_while_valid"],
}
# Register 1 of the top across a reset in mid-traffic
LAYER_MASK_RESULTS = ["register1_written", "register1_after_reset"]


def rtl_files(level, root):
    with open(need_file(os.path.join(root, "designs", f"{level}.json"), "design description")) as handle:
        design = json.load(handle)
    return [need_file(os.path.join(root, path), "RTL file") for path in design["files"]]


def elaborated_rtl(level, files, work):
    """The RTL as read_slang elaborates it, written as plain Verilog with its hierarchy kept."""
    sram_libs = []
    for name in sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\b", "\n".join(open(path).read() for path in files)))):
        sram_libs.append(need_file(os.path.join(pdk(), "libs.ref", "sg13g2_sram", "lib", f"{name}_typ_1p20V_25C.lib"),
                                   "kit SRAM Liberty"))
    cells = need_file(os.path.join(pdk(), "libs.ref", "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
                      "kit cell Liberty")
    path = os.path.join(work, f"{level}_rtl.v")
    script = (f"read_liberty -lib {cells} {' '.join(sram_libs)}; "
              f"read_slang --top {level} --keep-hierarchy --ignore-assertions {' '.join(files)}; "
              f"hierarchy -top {level}; bwmuxmap; write_verilog -noattr {path}")
    run(["yosys", "-q", "-p", script], os.path.join(work, f"{level}_rtl_elaboration.log"), cwd=work)
    return path


def simulate(level, source, design_files, work, plusargs=()):
    """Build and run the bench on one source; returns the run's output."""
    bench = f"reset_{level}_tb"
    with_cells = sim_models.icarus_cells(work)
    text = "\n".join(open(path, errors="replace").read() for path in design_files)
    files = [os.path.join(HERE, f"{bench}.sv")] + design_files + with_cells + sim_models.sram_models(text)
    image = os.path.join(work, f"{bench}_{source}.vvp")
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", bench, "-o", image] + files,
        os.path.join(work, f"{level}_{source}_build.log"), timeout=1800)
    return run(["vvp", "-n", image, f"+label={level}_{source}"] + list(plusargs),
               os.path.join(work, f"{level}_{source}_run.log"), timeout=3600)


def rtl_sources(level, root, work):
    """The RTL files when Icarus reads them, else their elaboration by read_slang."""
    files = rtl_files(level, root)
    probe = os.path.join(work, f"{level}_rtl_probe.vvp")
    try:
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", f"reset_{level}_tb", "-o", probe,
             os.path.join(HERE, f"reset_{level}_tb.sv")] + files + sim_models.icarus_cells(work)
            + sim_models.sram_models("\n".join(open(path).read() for path in files)),
            os.path.join(work, f"{level}_rtl_probe.log"), timeout=600)
        return files
    except CannotRun as problem:
        refusal = next((line for line in str(problem).splitlines() if "sorry" in line or "error" in line), "")
        print(f"{level}: Icarus does not read the RTL as written ({refusal.strip()}), "
              f"so it runs on the RTL as read_slang elaborates it")
        return [elaborated_rtl(level, files, work)]


def netlist_sources(level, args):
    """The level's synthesized netlist; the top's comes with the slice's, which it holds as a black box."""
    netlist = in_root(args.netlist) if args.netlist else build(level, "1_synth.v")
    files = [need_file(netlist, f"{level} synthesized netlist")]
    if level == "tkp_top" and "tkp_slice" not in sim_models.defined_modules(files):
        inner = in_root(args.slice_netlist) if args.slice_netlist else build("tkp_slice", "1_synth.v")
        files.append(need_file(inner, "tkp_slice synthesized netlist"))
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=LEVELS, action="append", help="default: both")
    parser.add_argument("--only", choices=("rtl", "netlist"), help="default: both")
    parser.add_argument("--root", default=ROOT,
                        help="a copy of the repository whose RTL and designs/LEVEL.json to read (default: this one)")
    parser.add_argument("--netlist", help="synthesized netlist (default build/LEVEL/1_synth.v)")
    parser.add_argument("--slice-netlist", help="tkp_slice netlist read with the top's (default build/tkp_slice/1_synth.v)")
    parser.add_argument("--work", help="scratch folder, kept (default: a temporary one, removed after a pass)")
    args = parser.parse_args()
    levels = args.level or list(LEVELS)
    if args.netlist and len(levels) != 1:
        parser.error("--netlist needs one --level")
    sources = [args.only] if args.only else ["rtl", "netlist"]

    checks = Checks()
    for level in levels:
        for source in sources:
            label = f"{level}_{source}"
            work = work_folder(f"reset_{label}", args.work and os.path.join(args.work, label))
            try:
                if source == "rtl":
                    files = rtl_sources(level, os.path.abspath(args.root), work)
                else:
                    files = netlist_sources(level, args)
                print(f"{label}: {', '.join(files)}; work folder {work}", flush=True)
                output = simulate(level, source, files, work)
                for line in output.splitlines():
                    if "checked after the release" in line or line.startswith("register 1"):
                        print(f"{label}: {line.strip()}")
                names = checks.take(output)
                for result in RESULTS[level] + (LAYER_MASK_RESULTS if level == "tkp_top" else []):
                    if f"reset_{label}_{result}" not in names:
                        checks.cannot_run(f"reset_{label}_{result}", "the bench printed no result")
            except CannotRun as problem:
                checks.cannot_run(f"reset_{label}", problem)
            if not args.work and not any(name.startswith(f"reset_{label}") for name in checks.failed):
                shutil.rmtree(work, ignore_errors=True)
    checks.finish("check-reset")


if __name__ == "__main__":
    main()
