import argparse
import json
import os
import sys

DECODE_LIMIT = 5.0
SLICES = ["u_slice%d" % s for s in range(8)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="folder of the window summaries")
    parser.add_argument("--windows", nargs=3, default=["idle", "full_load", "decode"],
                        metavar=("IDLE", "FULL_LOAD", "DECODE"))
    args = parser.parse_args()
    idle, full, decode = args.windows
    failures = []

    print("%-10s %-9s %7s %10s %10s %8s" % ("window", "slice", "cycles", "256x64 on", "256x32 on", "share"))
    for window in args.windows:
        for instance in SLICES:
            path = os.path.join(args.activity, "%s.%s.json" % (window, instance))
            if not os.path.exists(path):
                failures.append("%s %s: no activity" % (window, instance))
                continue
            with open(path) as file:
                summary = json.load(file)
            macros = summary["macros"]
            buffer = [macro for macro in macros.values() if macro["cell"] == "fakeram_256x64"]
            scale = [macro for macro in macros.values() if macro["cell"] == "fakeram7_256x32"]
            if len(buffer) != 4 or len(scale) != 1 or not all(macro["simulated"] for macro in macros.values()):
                failures.append("%s %s: macros missing from the netlist or the simulation" % (window, instance))
                continue

            # macro-cycles over window cycles, which bounds the share of cycles with any macro on
            buffer_cycles = sum(macro["enabled_cycles"] for macro in buffer)
            scale_cycles = scale[0]["enabled_cycles"]
            share = 100.0 * buffer_cycles / summary["cycles"]
            print("%-10s %-9s %7d %10d %10d %7.2f%%" % (window, instance, summary["cycles"], buffer_cycles,
                                                       scale_cycles, share))
            if window == idle:
                for name, macro in macros.items():
                    if macro["enabled_cycles"] or macro["ce_in_toggles"]:
                        failures.append("%s %s: %s enabled in %d cycles" % (window, instance, name,
                                                                             macro["enabled_cycles"]))
            if window == decode and share >= DECODE_LIMIT:
                failures.append("%s %s: combining buffer enabled in %.2f%% of cycles, limit %.0f%%" % (
                    window, instance, share, DECODE_LIMIT))

    print()
    for failure in failures:
        print("FAIL " + failure)
    print("SRAM " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
