"""Write design.json for the changed copy of the sources under PREFIX."""
import json
import sys

source, prefix = sys.argv[1], sys.argv[2].rstrip("/") + "/"
design = json.load(open(source))
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]
json.dump(design, sys.stdout, indent=2)
print()
