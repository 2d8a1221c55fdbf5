"""Count the detailed router's violations in a marker file (detailed_route -output_drc) by kind,
by layer and by bin, and within a window.

usage: python3 markers.py FILE [XBIN YBIN] [--window X0 Y0 X1 Y1]

Used for runs/top_hot_spot.rst. A marker line that cannot be read stops the script.
"""
import collections
import re
import sys

BOX = re.compile(r'bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)')


def main():
    args = sys.argv[1:]
    window = None
    if '--window' in args:
        at = args.index('--window')
        window = [float(value) for value in args[at + 1:at + 5]]
        args = args[:at] + args[at + 5:]
    path = args[0]
    xbin = float(args[1]) if len(args) > 1 else 10.0
    ybin = float(args[2]) if len(args) > 2 else 20.0
    kinds = collections.Counter()
    layers = collections.Counter()
    bins = collections.Counter()
    kind = None
    count = 0
    inside = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith('violation type:'):
                kind = line.split(':', 1)[1].strip()
                continue
            if 'bbox' not in line:
                continue
            match = BOX.search(line)
            if not match:
                raise SystemExit('unparsed marker line in %s: %r' % (path, line))
            x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            count += 1
            kinds[kind] += 1
            layers[match.group(5)] += 1
            bins[(int(x // xbin * xbin), int(y // ybin * ybin))] += 1
            if window and window[0] <= x <= window[2] and window[1] <= y <= window[3]:
                inside += 1
    if count == 0:
        raise SystemExit('no markers read from %s' % path)
    print('markers', count)
    if window:
        print('in the window %s: %d' % (window, inside))
    print('kinds', kinds.most_common(8))
    print('layers', layers.most_common(8))
    for (x, y), value in bins.most_common(20):
        print('x %4d y %5d : %d' % (x, y, value))


if __name__ == '__main__':
    main()
