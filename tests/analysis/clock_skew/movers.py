# Which tree stages move the flops most: for each stage (driver instance and its output net), the
# shift of the arrival at its loads, routed minus tree estimate, and how many flops sit below it.
import sys, collections
from load_tree import *

corner = sys.argv[1] if len(sys.argv) > 1 else 'SS'
e = load('cts/arrivals_estimate.tsv'); r = load('final/arrivals_routed.tsv')
k = 'lat_' + corner
ins = in_of_out(e)
flops = [p for p, x in e.items() if is_flop(x)]
shift = {p: r[p][k] - e[p][k] for p in flops}
ds = sorted(shift.values())
for cut in (10, 20, 30, 40):
    print('flops later by more than %d ps: %d' % (cut, sum(1 for v in ds if v > cut)))
print('flops earlier by more than 5 ps: %d' % sum(1 for v in ds if v < -5))
# spread excluding sinks above thresholds
lat = sorted(r[p][k] for p in flops)
for n in (0, 10, 50, 100, 200):
    rest = lat[:len(lat) - n] if n else lat
    print('routed spread without the %d latest flops: %.1f ps (max %.1f)' % (n, rest[-1] - rest[0], rest[-1]))

# stage deltas
stage = {}
below = collections.defaultdict(list)
for p in flops:
    for di, lp in path_stages(e, p):
        if di == 'port':
            continue
        a0e, a0r = e[ins[di]][k], r[ins[di]][k]
        stage[(di, lp)] = (r[lp][k] - a0r) - (e[lp][k] - a0e)
        below[di].append(p)
# per driver: max delta over its loads
drv = collections.defaultdict(list)
for (di, lp), v in stage.items():
    drv[di].append(v)
rows = sorted(drv.items(), key=lambda kv: -max(kv[1]))
print('\nstages whose own shift (cell plus output wire) is largest at %s' % corner)
print('%-62s %-20s %-22s %6s %7s %7s %6s' % ('driver', 'kind', 'ref', 'loads', 'max', 'mean', 'flops'))
for di, vs in rows[:40]:
    print('%-62s %-20s %-22s %6d %+7.1f %+7.1f %6d' % (di[:62], category(di, e[ins[di]]['ref']), e[ins[di]]['ref'], len(vs), max(vs), st.mean(vs), len(set(below[di]))))
print('\nmost negative')
for di, vs in sorted(drv.items(), key=lambda kv: min(kv[1]))[:10]:
    print('%-62s %-20s %-22s %6d %+7.1f %+7.1f %6d' % (di[:62], category(di, e[ins[di]]['ref']), e[ins[di]]['ref'], len(vs), min(vs), st.mean(vs), len(set(below[di]))))
