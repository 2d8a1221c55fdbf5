import json
import sys

top = json.load(open("design.json"))["files"]
slice_files = set(json.load(open("designs/kv_slice.json"))["files"])

if sys.argv[1] == "top-only":
    print(" ".join(name for name in top if name not in slice_files or name.endswith("kv_pkg.sv")))
