# ============================================================================
# copy_design.py
# Design description of the patched copy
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

# Sources of the copy
copied = ("rtl/", "tb/", "model/")


def moved(path):
    return args.prefix + "/" + path if path.startswith(copied) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

with open(args.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
