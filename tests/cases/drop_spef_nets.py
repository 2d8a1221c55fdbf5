import sys

# copies a SPEF without every second net, so that about half of the nets lose their parasitics
source, target = sys.argv[1], sys.argv[2]
kept = 0
dropped = 0
with open(source) as spef, open(target, "w") as copy:
    keep = True
    for line in spef:
        if line.startswith("*D_NET"):
            keep = (kept + dropped) % 2 == 0
            if keep:
                kept += 1
            else:
                dropped += 1
        if keep:
            copy.write(line)
print("%s: %d nets kept, %d dropped" % (target, kept, dropped))
