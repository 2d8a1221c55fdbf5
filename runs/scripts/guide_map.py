"""Print the guide map that guide_map.tcl wrote as a share of each layer's tracks per bin.

usage: python3 guide_map.py GUIDES.txt [M3,M5,M7] [Y_LOW Y_HIGH]

A bin of B um holds B/pitch tracks of B um each; the figure is the guides' length in the bin over
that, in percent. It is the demand that the global route hands to the detailed router, not the
global router's own capacity (which deducts blockages and the layer adjustments).
"""
import collections
import sys

PITCH = {'M2': 0.036, 'M3': 0.036, 'M4': 0.048, 'M5': 0.048, 'M6': 0.064, 'M7': 0.064}


def main():
    path = sys.argv[1]
    layers = sys.argv[2].split(',') if len(sys.argv) > 2 else ['M3', 'M5', 'M7']
    demand = collections.defaultdict(float)
    bin_um = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('#'):
                bin_um = float(line.split()[2])
                continue
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit('unparsed line in %s: %r' % (path, line))
            layer, xbin, ybin, length = fields
            demand[(layer, int(xbin), int(ybin))] += float(length)
    if bin_um is None or not demand:
        raise SystemExit('%s has no header or no guides' % path)
    ybins = [key[2] for key in demand]
    xbins = [key[1] for key in demand]
    y_low = float(sys.argv[3]) if len(sys.argv) > 4 else min(ybins) * bin_um
    y_high = float(sys.argv[4]) if len(sys.argv) > 4 else max(ybins) * bin_um
    for layer in layers:
        if layer not in PITCH:
            raise SystemExit('no pitch for layer %s' % layer)
        capacity = bin_um * bin_um / PITCH[layer]
        print('%s: guides in %% of the tracks per %g um bin; rows y (um), columns x from %g um' %
              (layer, bin_um, min(xbins) * bin_um))
        for ybin in range(int(y_high // bin_um), int(y_low // bin_um) - 1, -1):
            row = [100 * demand.get((layer, xbin, ybin), 0.0) / capacity
                   for xbin in range(min(xbins), max(xbins) + 1)]
            print('%5d ' % (ybin * bin_um) + ' '.join('%3.0f' % value for value in row))


if __name__ == '__main__':
    main()
