import argparse
import json
import os
import sys

IDLE_LIMIT = 15.0
DECODE_LIMIT = 30.0
ANNOTATION_LIMIT = 90.0
SLICES = ["u_slice%d" % s for s in range(8)]


def read_counts(path):
    """Pins annotated from the activity file, and all pins, from report_activity_annotation."""
    counts = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 2 and words[1].isdigit():
                counts[words[0]] = int(words[1])
    return counts.get("saif", 0) + counts.get("vcd", 0), sum(counts.values())


def read_summary(path):
    with open(path) as file:
        summary = json.load(file)
    return 100.0 * summary["nets_simulated"] / max(1, summary["nets"]), summary["cycles"]


def read_run(out, level, window, instance):
    """Standard-cell power in mW and the annotated share of pins and nets, or None."""
    power_file = os.path.join(out, level, "%s.%s.power.json" % (window, instance))
    annotation_file = os.path.join(out, level, "%s.%s.annotation" % (window, instance))
    summary_file = os.path.join(out, "activity", "%s.%s.json" % (window, instance))
    if not all(os.path.exists(name) for name in (power_file, annotation_file, summary_file)):
        return None
    with open(power_file) as file:
        power = json.load(file)
    annotated, pins = read_counts(annotation_file)
    nets_pct, cycles = read_summary(summary_file)
    return {
        "cells_mw": 1e3 * (power["Total"]["total"] - power["Macro"]["total"]),
        "macros_mw": 1e3 * power["Macro"]["total"],
        "pins_pct": 100.0 * annotated / max(1, pins),
        "nets_pct": nets_pct,
        "cycles": cycles,
    }


def read_flat(out, activity, window):
    """Runs of every slice and the top from one flat session, with the top as the design less the slices."""
    files = [os.path.join(out, "%s.%s" % (window, name)) for name in
             ("groups.json", "slices.json", "macros.json", "activity.rpt", "figures")]
    if not all(os.path.exists(name) for name in files):
        return {}
    with open(files[0]) as file:
        groups = json.load(file)
    # OpenSTA writes instance names with their Verilog escapes, which JSON does not allow
    with open(files[1]) as file:
        slices = {entry["name"]: entry["total"] for entry in json.loads(file.read().replace("\\", "\\\\"))}
    with open(files[2]) as file:
        macros = json.loads(file.read().replace("\\", "\\\\"))
    annotated, pins = read_counts(files[3])
    with open(files[4]) as file:
        figures = dict(line.split() for line in file if line.strip())

    runs = {}
    for instance in SLICES + ["dut"]:
        summary_file = os.path.join(activity, "%s.%s.json" % (window, instance))
        if (instance != "dut" and instance not in slices) or not os.path.exists(summary_file):
            continue
        if instance == "dut":
            total = groups["Total"]["total"] - sum(slices.values())
            macro_total = max(0.0, groups["Macro"]["total"] - sum(entry["total"] for entry in macros))
        else:
            total = slices[instance]
            macro_total = sum(entry["total"] for entry in macros if entry["name"].startswith(instance + "/"))
        nets_pct, cycles = read_summary(summary_file)
        runs[instance] = {
            "cells_mw": 1e3 * (total - macro_total),
            "macros_mw": 1e3 * macro_total,
            "pins_pct": 100.0 * annotated / max(1, pins),
            "nets_pct": nets_pct,
            "cycles": cycles,
        }
    runs["parasitics"] = (float(figures["parasitics_pct"]), int(figures["drivers"]))
    return runs


def parasitics(out, level):
    path = os.path.join(out, level, "parasitics.txt")
    if not os.path.exists(path):
        return "none"
    return open(path).read().split()[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--flat", metavar="ACTIVITY",
                        help="read one flat session a window from OUT, with the window summaries in ACTIVITY")
    parser.add_argument("--windows", nargs=3, default=["idle", "full_load", "decode"],
                        metavar=("IDLE", "FULL_LOAD", "DECODE"))
    args = parser.parse_args()
    idle, full, decode = args.windows
    failures = []

    runs = {}
    extracted = {}
    for window in args.windows:
        flat = read_flat(args.out, args.flat, window) if args.flat else {}
        if args.flat:
            parasitics_pct, drivers = flat.get("parasitics", (0.0, 0))
            extracted[window] = "flat, SPEF on %.2f%%" % parasitics_pct
            print("%-10s %.2f%% of %d net drivers with a load annotated from SPEF" % (
                window, parasitics_pct, drivers))
            if parasitics_pct < ANNOTATION_LIMIT:
                failures.append("%s: %.2f%% of net drivers annotated from SPEF, limit %.0f%%" % (
                    window, parasitics_pct, ANNOTATION_LIMIT))
        for instance in SLICES:
            runs[(window, instance)] = flat.get(instance) if args.flat else \
                read_run(args.out, "kv_slice", window, instance)
        runs[(window, "dut")] = flat.get("dut") if args.flat else \
            read_run(args.out, "kv_write_scheduler", window, "dut")

    if args.flat:
        print()
    print("%-10s %-10s %9s %9s %7s %7s %7s  %s" % ("window", "level", "cells mW", "macro mW", "of full", "pins", "nets",
                                                "parasitics"))
    levels = [(instance, "kv_slice") for instance in SLICES] + [("dut", "kv_write_scheduler")]
    for instance, level in levels:
        label = parasitics(args.out, level)
        for window in args.windows:
            label = extracted.get(window, label)
            run = runs[(window, instance)]
            if run is None:
                print("%-10s %-10s  not measured" % (window, instance))
                failures.append("%s %s not measured" % (window, instance))
                continue
            reference = runs[(full, instance)]
            share = 100.0 * run["cells_mw"] / reference["cells_mw"] if reference else float("nan")
            print("%-10s %-10s %9.3f %9.3f %6.1f%% %6.1f%% %6.1f%%  %s" % (window, instance, run["cells_mw"],
                  run["macros_mw"], share, run["pins_pct"], run["nets_pct"], label))
            if run["pins_pct"] < ANNOTATION_LIMIT or run["nets_pct"] < ANNOTATION_LIMIT:
                failures.append("%s %s: %.1f%% of pins and %.1f%% of nets annotated, limit %.0f%%" % (
                    window, instance, run["pins_pct"], run["nets_pct"], ANNOTATION_LIMIT))

    # ratios per level, and for the block as eight slices and the top
    groups = [(instance, [instance]) for instance in SLICES] + [("top", ["dut"]), ("block", SLICES + ["dut"])]
    print()
    print("%-10s %10s %10s %10s %8s %8s" % ("level", "idle mW", "full mW", "decode mW", "idle", "decode"))
    for name, members in groups:
        totals = {}
        for window in args.windows:
            values = [runs[(window, member)] for member in members]
            totals[window] = None if None in values else sum(value["cells_mw"] for value in values)
        if None in totals.values() or totals[full] <= 0:
            print("%-10s  not measured" % name)
            failures.append("%s: power not measured in every window" % name)
            continue
        idle_share = 100.0 * totals[idle] / totals[full]
        decode_share = 100.0 * totals[decode] / totals[full]
        print("%-10s %10.3f %10.3f %10.3f %7.1f%% %7.1f%%" % (name, totals[idle], totals[full], totals[decode],
                                                             idle_share, decode_share))
        if idle_share > IDLE_LIMIT:
            failures.append("%s: idle %.1f%% of full load, limit %.0f%%" % (name, idle_share, IDLE_LIMIT))
        if decode_share > DECODE_LIMIT:
            failures.append("%s: decode-only %.1f%% of full load, limit %.0f%%" % (name, decode_share, DECODE_LIMIT))

    print()
    for failure in failures:
        print("FAIL " + failure)
    print("POWER " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
