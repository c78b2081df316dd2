#!/usr/bin/env python3
"""Rewrite the paths of a copied design.json so that they name the copy from the repository root."""
import json
import sys

path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(path))


def relocate(name):
    return f"{prefix}/{name}"


design["files"] = [relocate(name) for name in design["files"]]
design["inc"] = [relocate(name) for name in design.get("inc", [])]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [relocate(name) for name in bench.get(key, [])]
if "model" in design:
    design["model"] = relocate(design["model"])

json.dump(design, open(path, "w"), indent=2)
print(f"{path}: {len(design['files'])} design files under {prefix}")
