# Where the detoured clock nets run: wire length per layer over the macros, in the macro channels,
# in the south strip and north of the macro row, and the routed span against the pins' span.
import re, sys
sys.path.insert(0, '.')
from load_tree import *

MACROS = [(16.038, 24.398), (36.398, 44.758), (44.758, 53.118), (65.118, 73.478), (73.478, 81.838),
          (93.838, 102.198), (102.198, 110.558), (122.558, 130.918)]
ROW = (9.192, 42.792)

def region(x, y):
    if y < ROW[0]: return 'south strip'
    if y > ROW[1]: return 'north'
    for a, b in MACROS:
        if a <= x <= b: return 'over macro'
    return 'channel'

def segments(def_path, wanted):
    segs = {n: [] for n in wanted}
    cur = None
    for line in open(def_path):
        s = line.strip()
        if s.startswith('- '):
            name = s.split()[1].replace('\\', '')
            cur = name if name in wanted else None
        if cur is None: continue
        m = re.match(r'^(?:\+ ROUTED|NEW) (M\d+)\s+(.*)$', s.rstrip(';').strip())
        if m and 'RECT' not in m.group(2):
            pts = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', m.group(2))
            coords = []
            for x, y in pts:
                coords.append((coords[-1][0] if x == '*' else float(x) / 1000, coords[-1][1] if y == '*' else float(y) / 1000))
            for a, b in zip(coords, coords[1:]):
                segs[cur].append((m.group(1), a, b))
        if s.endswith(';'): cur = None
    return segs

if __name__ == '__main__':
    names = sys.argv[2:]
    e = load('cts/arrivals_estimate.tsv')
    nets = net_classes(e)
    segs = segments(sys.argv[1], set(names))
    for n in names:
        pins = [e[nets[n]['driver']]] + [e[p] for p in nets[n]['loads']]
        px = [p['x'] for p in pins]; py = [p['y'] for p in pins]
        acc = {}
        xs = []; ys = []
        for layer, a, b in segs[n]:
            length = abs(a[0] - b[0]) + abs(a[1] - b[1])
            steps = max(1, int(length / 0.5))
            for i in range(steps):
                x = a[0] + (b[0] - a[0]) * (i + .5) / steps; y = a[1] + (b[1] - a[1]) * (i + .5) / steps
                key = (region(x, y), layer)
                acc[key] = acc.get(key, 0) + length / steps
            xs += [a[0], b[0]]; ys += [a[1], b[1]]
        print('%s: pins x %.1f..%.1f y %.1f..%.1f; wires x %.1f..%.1f y %.1f..%.1f; routed %.1f um' % (n, min(px), max(px), min(py), max(py),
              min(xs), max(xs), min(ys), max(ys), sum(acc.values())))
        for reg in ('north', 'channel', 'over macro', 'south strip'):
            parts = {l: v for (rg, l), v in acc.items() if rg == reg}
            if parts:
                print('   %-12s %6.1f um  ' % (reg, sum(parts.values())) + '  '.join('%s %.1f' % (l, v) for l, v in sorted(parts.items())))
