"""Writes the patched copy's design.json with its paths seen from the project's root."""
import json
import sys

design_path, tree = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_path))


def rooted(path):
    return f"{tree}/{path}"


design["files"] = [rooted(path) for path in design["files"]]
design["bench"]["files"] = [rooted(path) for path in design["bench"]["files"]]
design["spec"] = rooted(design["spec"])
design["model"] = rooted(design["model"])
design["flow"]["config"] = rooted(design["flow"]["config"])
design["flow"]["sdc"] = [rooted(path) for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
print()
