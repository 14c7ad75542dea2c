"""Writes the design description of the patched copy, with its paths from the project's root."""
import json
import sys

source, prefix = sys.argv[1], sys.argv[2].rstrip("/") + "/"
design = json.load(open(source))
design["files"] = [prefix + name for name in design["files"]]
design["inc"] = [prefix + name for name in design["inc"]]
design["spec"] = "doc/plan.rst"
design["model"] = prefix + design["model"]
bench = design["bench"]
bench["files"] = [prefix + name for name in bench["files"]]
bench["inc"] = [prefix + name for name in bench["inc"]]
bench["data"] = [prefix + name for name in bench["data"]]
bench["plusargs"] = [args + " +cases=" + prefix + "tests/cases" for args in bench["plusargs"]]
json.dump(design, sys.stdout, indent=2)
print()
