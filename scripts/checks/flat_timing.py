"""Flat timing of tkp_top with its four slices as netlists, in every corner and mode."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import HERE, THREADS, CannotRun, Checks, in_root, need_file, pdk, platform, run, work_folder  # noqa: E402

# Corner: cell Liberty, SRAM Liberty, the sign-off command's SPEF name, and its capacitance spread on the
# kit's extraction rules
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", "slow_1p08V_125C", 1.12),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C", "typ_1p20V_25C", 1.0),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C", "fast_1p32V_m40C", 0.88),
}
MODES = ("func", "shift")
SRAMS = {"tkp_slice": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
         "tkp_top": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"]}


def is_final(netlist):
    return os.path.basename(netlist).startswith("6_")


def latest_netlist(level, folder):
    """The final netlist once the flow has written one, else the placed one."""
    for name in ("6_final.v", "4_place.v"):
        path = os.path.join(folder, name)
        if os.path.isfile(path):
            return path
    raise CannotRun(f"no netlist of {level}: neither {folder}/6_final.v nor {folder}/4_place.v")


def signoff_parasitics(folder, name):
    """The sign-off command's SPEF of a level folder, in signoff/FOLDER beside it in the same build."""
    build_folder, level_name = os.path.split(os.path.normpath(folder))
    return os.path.join(build_folder, "signoff", level_name, "parasitics", f"{name}.spef")


def libraries(corner):
    cells, memories, _, _ = CORNERS[corner]
    found = [need_file(os.path.join(platform(), "lib", f"sg13g2_stdcell_{cells}.lib"), "cell Liberty")]
    for name in sorted(set(SRAMS["tkp_slice"] + SRAMS["tkp_top"])):
        found.append(need_file(os.path.join(pdk(), "libs.ref", "sg13g2_sram", "lib", f"{name}_{memories}.lib"),
                               "SRAM Liberty"))
    return found


def extract(level, folder, work):
    """Nominal parasitics of the level's final database, by openroad into its folder."""
    odb = need_file(os.path.join(folder, "6_final.odb"), f"{level} final database")
    rules = need_file(os.path.join(pdk(), "libs.tech", "librelane", "openrcx", "IHP_rcx_patterns.rules"),
                      "extraction rules")
    nominal = os.path.join(folder, "parasitics_nominal.spef")
    env = dict(os.environ, EXTRACT_ODB=odb, EXTRACT_RULES=rules, EXTRACT_SPEF=nominal)
    print(f"{level}: extracting parasitics of {odb}", flush=True)
    run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "extract_parasitics.tcl")],
        os.path.join(work, f"{level}_extract.log"), env=env, timeout=7200)
    return nominal


def parasitics(level, folder, corner, work, nominal, own_only):
    """The sign-off run's SPEF of the corner when it is newer than the final database, else our own."""
    _, _, name, spread = CORNERS[corner]
    odb = os.path.join(folder, "6_final.odb")
    signoff = signoff_parasitics(folder, name)
    if not own_only and os.path.isfile(signoff) and (not os.path.isfile(odb) or os.path.getmtime(signoff) >= os.path.getmtime(odb)):
        return signoff
    own = os.path.join(folder, f"{name}.spef")
    if os.path.isfile(own) and (not os.path.isfile(odb) or os.path.getmtime(own) >= os.path.getmtime(odb)):
        return own
    if level not in nominal:
        nominal[level] = extract(level, folder, work)
    with open(nominal[level]) as handle:
        text = handle.read()
    text, count = re.subn(r"^\*C_UNIT 1 PF", f"*C_UNIT {spread} PF", text, count=1, flags=re.M)
    if not count:
        raise CannotRun(f"no '*C_UNIT 1 PF' in {nominal[level]}")
    with open(own, "w") as out:
        out.write(text)
    return own


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-dir", default="build/tkp_top",
                        help="the top's build folder, which gives its netlist, database and SPEF, and the sign-off "
                             "SPEF in signoff/NAME beside it (default build/tkp_top)")
    parser.add_argument("--slice-dir", default="build/tkp_slice", help="the slice's build folder (default build/tkp_slice)")
    parser.add_argument("--top-netlist", help="default TOP_DIR/6_final.v, else 4_place.v")
    parser.add_argument("--slice-netlist", help="default SLICE_DIR/6_final.v, else 4_place.v")
    parser.add_argument("--corner", choices=list(CORNERS), action="append", help="default: all three")
    parser.add_argument("--mode", choices=MODES, action="append", help="default: both")
    parser.add_argument("--sdc-dir", default="constraints", help="folder of tkp_top.MODE.sdc")
    parser.add_argument("--work", help="folder for the logs (default: a temporary one)")
    parser.add_argument("--own-parasitics", action="store_true",
                        help="extract here even where a sign-off run has written its SPEF, as beside a run that is writing it")
    args = parser.parse_args()
    corners = args.corner or list(CORNERS)
    modes = args.mode or list(MODES)
    work = work_folder("flat", args.work)

    folders = {"tkp_top": os.path.abspath(in_root(args.top_dir)), "tkp_slice": os.path.abspath(in_root(args.slice_dir))}

    checks = Checks()
    try:
        top = in_root(args.top_netlist) if args.top_netlist else latest_netlist("tkp_top", folders["tkp_top"])
        inner = in_root(args.slice_netlist) if args.slice_netlist else latest_netlist("tkp_slice", folders["tkp_slice"])
        need_file(top, "tkp_top netlist")
        need_file(inner, "tkp_slice netlist")
    except CannotRun as problem:
        checks.cannot_run("flat_netlists", problem)
        checks.finish("check-flat", None if args.work else work)
    final = is_final(top) and is_final(inner)
    print(f"tkp_top netlist {top}\ntkp_slice netlist {inner}\nlogs in {work}")
    if not final:
        print("no parasitics: estimate (placed netlists, ideal clocks, no wire delay); "
              "the final netlists of both levels bring extracted parasitics and the built tree")

    nominal = {}
    for corner in corners:
        try:
            spefs = {level: parasitics(level, folder, corner, work, nominal, args.own_parasitics)
                     for level, folder in folders.items()} if final else {}
            libs = libraries(corner)
        except CannotRun as problem:
            for mode in modes:
                checks.cannot_run(f"flat_{mode}_{corner}", problem)
            continue
        for level, path in spefs.items():
            print(f"{corner}: {level} parasitics {path}")
        for mode in modes:
            name = f"flat_{mode}_{corner}"
            try:
                sdc = need_file(in_root(os.path.join(args.sdc_dir, f"tkp_top.{mode}.sdc")), "SDC")
                env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_THREADS=str(THREADS),
                           FLAT_LIBS=" ".join(libs), FLAT_TOP_NETLIST=top, FLAT_SLICE_NETLIST=inner,
                           FLAT_TOP_SPEF=spefs.get("tkp_top", ""), FLAT_SLICE_SPEF=spefs.get("tkp_slice", ""),
                           FLAT_SDC=sdc, FLAT_TREE="1" if final else "0")
                print(f"{name}: {sdc}", flush=True)
                output = run(["sta", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "flat_timing.tcl")],
                             os.path.join(work, f"{name}.log"), env=env, timeout=7200)
                for line in output.splitlines():
                    if line.startswith("no parasitics on"):
                        print(f"{name}: {line}")
                names = checks.take(output)
                for side in ("setup", "hold"):
                    if f"{name}_{side}_wns" not in names:
                        checks.cannot_run(f"{name}_{side}_wns", "the session printed no slack")
                if spefs and f"{name}_unannotated_nets" not in names:
                    checks.cannot_run(f"{name}_unannotated_nets", "the session printed no count of nets without parasitics")
            except CannotRun as problem:
                checks.cannot_run(name, problem)
    checks.finish("check-flat", None if args.work else work)


if __name__ == "__main__":
    main()
