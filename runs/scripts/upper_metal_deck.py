# Writes a reduced copy of the platform's KLayout DRC deck, at run time and outside the repository,
# with only the rules on M4 to M9 and V4 to V8, for a grid trial on a GDS from metal_only.py:
#   python3 upper_metal_deck.py $PLATFORM_DIR/drc/asap7.lydrc /tmp/deck_hi.lydrc
#   klayout -b -r /tmp/deck_hi.lydrc -rd in_gds=grid_metal.gds -rd report_file=grid.lyrdb
import re
import sys

source, output = sys.argv[1:3]
text = open(source).read().replace("threads(8)", "threads(4)")
head, body = text.split("# DRC section", 1)
body = body.split("#   ONGRID", 1)[0]
upper = {"m4", "m5", "m6", "m7", "m8", "m9", "v4", "v5", "v6", "v7", "v8"}
kept = []
for line in body.split("\n"):
    rule = line.strip()
    if not rule or rule.startswith("#"):
        continue
    names = set(re.findall(r"\b([a-z_]+\d*\w*)\b", rule.split(".output(")[0]))
    layers = {name for name in names if re.fullmatch(r"[mv]\d", name)}
    if layers and layers <= upper and "activenosram" not in names and "info" not in names:
        kept.append(line)
if not kept:
    raise SystemExit("no rule on M4 to M9 found in " + source)
open(output, "w").write(head + "# DRC section\n" + "\n".join(kept) + "\n</text>\n</klayout-macro>\n")
print(f"{len(kept)} rules kept")
