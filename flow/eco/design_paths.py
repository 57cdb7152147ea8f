"""Print a design description whose file paths lead into the patched copy."""
import json
import sys

source, patched, prefix = sys.argv[1:4]
with open(source) as file:
    original = json.load(file)
with open(patched) as file:
    design = json.load(file)

if design["files"] != original["files"]:
    sys.exit("eco: the patch changes the design's file list, which the ECO's synthesis does not follow")


def moved(paths):
    return [f"{prefix}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design.get("inc", []))
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["data"] = moved(design["bench"].get("data", []))
design["spec"] = f"{prefix}/{design['spec']}"
json.dump(design, sys.stdout, indent=2)
print()
