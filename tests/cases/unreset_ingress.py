#!/usr/bin/env python3
import json
import sys
from pathlib import Path

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
files = []
for name in json.load(open("design.json"))["files"]:
    text = Path(name).read_text()
    if Path(name).name == "kv_ingress.sv":
        # the skid occupancy loses its reset, so the registered ready behind it is never known
        line = "      slot_valid    <= 2'b00;\n"
        if text.count(line) != 1:
            sys.exit(f"{name}: the occupancy reset was not found")
        text = text.replace(line, "")
    copy = out / Path(name).name
    copy.write_text(text)
    files.append(str(copy))
print(" ".join(files))
