# Per-sink clock arrival at the tree stage (placement estimate, M5 clock RC) against routed (SPEF),
# split into the stage of each tree cell on the path: cell delay plus its output wire to the next pin.
import sys, collections
from load_tree import *

corner = sys.argv[1] if len(sys.argv) > 1 else 'SS'
est_file = sys.argv[2] if len(sys.argv) > 2 else 'cts/arrivals_estimate.tsv'
rt_file = sys.argv[3] if len(sys.argv) > 3 else 'final/arrivals_routed.tsv'
e = load(est_file); r = load(rt_file)
k = 'lat_' + corner
ins = in_of_out(e)

def stage_delta(drv_inst, load_pin):
    if drv_inst == 'port':
        a0e, a0r = 0.0, 0.0
    else:
        a0e, a0r = e[ins[drv_inst]][k], r[ins[drv_inst]][k]
    return (r[load_pin][k] - a0r) - (e[load_pin][k] - a0e)

def cat_of(drv_inst):
    if drv_inst == 'port':
        return 'port wire'
    return category(drv_inst, e[ins[drv_inst]]['ref'])

flops = [p for p, x in e.items() if is_flop(x)]
macros = [p for p, x in e.items() if is_macro(x)]
cats = collections.defaultdict(list)
per_sink = {}
for p in flops + macros:
    contrib = collections.Counter()
    for di, lp in path_stages(e, p):
        contrib[cat_of(di)] += stage_delta(di, lp)
    per_sink[p] = contrib
    total = r[p][k] - e[p][k]
    assert abs(sum(contrib.values()) - total) < 0.05, (p, total, contrib)

names = sorted({c for s in per_sink.values() for c in s})
print(f'Flop clock arrival shift, routed minus tree estimate, at {corner} ({len(flops)} flops)')
d = [r[p][k] - e[p][k] for p in flops]
print('  total: mean %+.1f  sd %.1f  min %+.1f  max %+.1f' % (st.mean(d), st.pstdev(d), min(d), max(d)))
# variance share: cov(contrib_c, total)/var(total)
var = st.pvariance(d); md = st.mean(d)
print('  %-20s %8s %7s %8s %8s %8s %9s' % ('stage kind', 'flops', 'mean', 'sd', 'min', 'max', 'var share'))
for c in names:
    v = [per_sink[p].get(c, 0.0) for p in flops]
    n = sum(1 for p in flops if c in per_sink[p])
    mv = st.mean(v)
    cov = sum((a - mv) * (b - md) for a, b in zip(v, d)) / len(d)
    print('  %-20s %8d %+7.1f %8.1f %+8.1f %+8.1f %8.0f%%' % (c, n, mv, st.pstdev(v), min(v), max(v), 100 * cov / var))

# spread with a category's shift removed (held at the estimate)
print('  spread if one stage kind kept its tree-stage delay:')
base = [r[p][k] for p in flops]
print('    routed as is: %.1f ps' % (max(base) - min(base)))
for c in names:
    v = [r[p][k] - per_sink[p].get(c, 0.0) for p in flops]
    print('    %-20s %.1f ps' % (c, max(v) - min(v)))
