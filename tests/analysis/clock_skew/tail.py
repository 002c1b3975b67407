# Flops that end late or early once routed, grouped by the tree net on their path whose stage
# moved most, and the spread left once those branches keep their tree-stage delay.
import sys, collections
from load_tree import *

corner = sys.argv[1] if len(sys.argv) > 1 else 'SS'
k = 'lat_' + corner
e = load('cts/arrivals_estimate.tsv'); r = load('final/arrivals_routed.tsv')
ins = in_of_out(e)
flops = [p for p, x in e.items() if is_flop(x)]

def stages(p):
    out = []
    for di, lp in path_stages(e, p):
        a0e = 0.0 if di == 'port' else e[ins[di]][k]
        a0r = 0.0 if di == 'port' else r[ins[di]][k]
        out.append((e[lp]['net'], di, (r[lp][k] - a0r) - (e[lp][k] - a0e)))
    return out

late = collections.defaultdict(list)
per_flop = {}
for p in flops:
    s = stages(p)
    per_flop[p] = s
    shift = r[p][k] - e[p][k]
    if shift > 10:
        net, di, d = max(s, key=lambda x: x[2])
        late[net].append((p, shift, d))
print('%s: flops later by more than 10 ps, by the net whose stage moved most on their path' % corner)
for net, items in sorted(late.items(), key=lambda kv: -len(kv[1])):
    print('  %-55s %3d flops, shift %5.1f to %5.1f ps, that stage %+5.1f to %+5.1f ps, routed arrival up to %.1f' % (net[:55], len(items),
        min(i[1] for i in items), max(i[1] for i in items), min(i[2] for i in items), max(i[2] for i in items),
        max(r[i[0]][k] for i in items)))

# spread if the stages of those nets kept their tree-stage delay
bad = set(late)
fixed = []
for p in flops:
    fixed.append(r[p][k] - sum(d for net, di, d in per_flop[p] if net in bad))
print('  routed spread %.1f ps; with the stages of these %d nets at their tree-stage delay: %.1f ps (min %.1f max %.1f)' % (
    max(r[p][k] for p in flops) - min(r[p][k] for p in flops), len(bad), max(fixed) - min(fixed), min(fixed), max(fixed)))
shifts = sorted(r[p][k] - e[p][k] for p in flops)
print('  shift quantiles (ps): 1%% %.1f  10%% %.1f  50%% %.1f  90%% %.1f  99%% %.1f' % tuple(shifts[int(q * (len(shifts) - 1))] for q in (.01, .1, .5, .9, .99)))
for label, pick in (('earliest', min), ('latest', max)):
    pe = pick(flops, key=lambda p: e[p][k]); pr = pick(flops, key=lambda p: r[p][k])
    print('  %s at the tree stage: %s %.1f (routed %.1f); %s routed: %s %.1f (tree stage %.1f)' % (label, pe, e[pe][k], r[pe][k], label, pr, r[pr][k], e[pr][k]))
