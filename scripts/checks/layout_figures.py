"""Layout figures of each level that the sign-off command does not judge."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import HERE, LEVELS, ROOT, CannotRun, Checks, build, in_root, need_file, run, work_folder  # noqa: E402

# Instances whose names start so count as spare cells
SPARE_PREFIX = "spare"
RESULTS = {"tkp_slice": ["utilization_pct", "utilisation_pct", "decap_share_pct", "spare_share_pct", "spare_distance_um"],
           "tkp_top": ["utilization_pct", "utilisation_pct", "channel_0_1_um", "channel_2_3_um", "decap_share_pct",
                       "spare_share_pct", "spare_distance_um"]}


def latest_database(level):
    for name in ("6_final.odb", "4_place.odb"):
        path = build(level, name)
        if os.path.isfile(path):
            return path
    raise CannotRun(f"no database of {level}: neither build/{level}/6_final.odb nor build/{level}/4_place.odb")


def flow_halo(level):
    """The keep-out around macros, as the flow's settings give it."""
    path = need_file(os.path.join(ROOT, "flow", f"{level}.mk"), "flow settings")
    with open(path) as handle:
        found = re.search(r"^\S*\s*export MACRO_HALO\s*:=\s*([\d.]+)", handle.read(), re.M)
    if not found:
        raise CannotRun(f"no MACRO_HALO in {path}")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=LEVELS, action="append", help="default: both")
    parser.add_argument("--odb", help="database (default build/LEVEL/6_final.odb, else 4_place.odb)")
    parser.add_argument("--halo", type=float, help="keep-out around macros in um (default: the flow's MACRO_HALO)")
    parser.add_argument("--spare-prefix", default=SPARE_PREFIX, help=f"name prefix of spare cells (default {SPARE_PREFIX})")
    parser.add_argument("--used-spares", help="file naming the spare cells that an ECO wired in, one a line; "
                                               "they count as logic, not as spares")
    parser.add_argument("--work", help="folder for the logs (default: a temporary one)")
    args = parser.parse_args()
    levels = args.level or list(LEVELS)
    if args.odb and len(levels) != 1:
        parser.error("--odb needs one --level")
    work = work_folder("layout", args.work)

    checks = Checks()
    for level in levels:
        try:
            odb = in_root(args.odb) if args.odb else latest_database(level)
            need_file(odb, f"{level} database")
            halo = args.halo if args.halo is not None else flow_halo(level)
            env = dict(os.environ, LAYOUT_LEVEL=level, LAYOUT_ODB=odb, LAYOUT_HALO=str(halo),
                       LAYOUT_SPARE_PREFIX=args.spare_prefix, LAYOUT_USED_SPARES="")
            if args.used_spares:
                env["LAYOUT_USED_SPARES"] = need_file(in_root(args.used_spares), "list of used spares")
            output = run(["openroad", "-python", "-no_splash", "-exit", os.path.join(HERE, "layout_database.py")],
                         os.path.join(work, f"{level}.log"), env=env, timeout=3600)
            for line in output.splitlines():
                if line.startswith(f"{level}:"):
                    print(line)
            names = checks.take(output)
            for result in RESULTS[level]:
                if f"layout_{level}_{result}" not in names:
                    checks.cannot_run(f"layout_{level}_{result}", "the database script printed no figure")
        except CannotRun as problem:
            checks.cannot_run(f"layout_{level}", problem)
    checks.finish("check-layout", None if args.work else work)


if __name__ == "__main__":
    main()
