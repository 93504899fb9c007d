# ============================================================================
# copy_design.py
# Design description of the patched release 2.1 copy
# ============================================================================

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--prefix", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)

# Folders that the copy holds patched
PATCHED = ("rtl/", "tb/", "model/")


def in_copy(path):
    if path.startswith(PATCHED):
        return f"{args.prefix}/{path}"
    return path


design["files"] = [in_copy(path) for path in design["files"]]
design["bench"]["files"] = [in_copy(path) for path in design["bench"]["files"]]
design["model"] = in_copy(design["model"])

with open(args.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
