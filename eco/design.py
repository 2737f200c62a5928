"""Design file of the changed top: the patched copy's, with its paths from the repository root."""
import json
import sys

source, out = sys.argv[1], sys.argv[2]
with open(f"{source}/designs/tkp_top.json") as file:
    design = json.load(file)


def moved(paths):
    return [f"{source}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["data"] = moved(design["bench"]["data"])
design["bench"]["plusargs"] = [f"{args} +cases={source}/tests/cases" for args in design["bench"]["plusargs"]]
design["spec"] = f"{source}/{design['spec']}"
design["model"] = f"{source}/{design['model']}"
with open(out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
