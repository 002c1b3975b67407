# Per-sink table: clk_core arrival at SS and FF at the tree stage (placement estimate, M5 clock RC)
# and routed (6_final.spef), the shift, the clock slew, the leaf driver and the tree net on the
# sink's path whose stage moved most at SS.
from load_tree import *
e = load('cts/arrivals_estimate.tsv'); r = load('final/arrivals_routed.tsv')
ins = in_of_out(e)
out = open('sink_arrivals.tsv', 'w')
out.write('\t'.join(['sink', 'kind', 'x', 'y', 'tree_SS', 'routed_SS', 'shift_SS', 'tree_FF', 'routed_FF', 'shift_FF',
                     'slew_tree_SS', 'slew_routed_SS', 'leaf_driver', 'largest_stage_net', 'largest_stage_kind', 'largest_stage_shift_SS']) + '\n')
rows = []
for p, x in e.items():
    if x['role'] != 'sink':
        continue
    best = None
    for di, lp in path_stages(e, p):
        a0e = 0.0 if di == 'port' else e[ins[di]]['lat_SS']; a0r = 0.0 if di == 'port' else r[ins[di]]['lat_SS']
        d = (r[lp]['lat_SS'] - a0r) - (e[lp]['lat_SS'] - a0e)
        if best is None or abs(d) > abs(best[2]):
            best = (e[lp]['net'] or 'clk_core', 'port wire' if di == 'port' else category(di, e[ins[di]]['ref']), d)
    row = [p, 'macro' if is_macro(x) else 'flop', '%.2f' % x['x'], '%.2f' % x['y'],
           '%.2f' % x['lat_SS'], '%.2f' % r[p]['lat_SS'], '%+.2f' % (r[p]['lat_SS'] - x['lat_SS']),
           '%.2f' % x['lat_FF'], '%.2f' % r[p]['lat_FF'], '%+.2f' % (r[p]['lat_FF'] - x['lat_FF']),
           '%.1f' % x['slew_SS'], '%.1f' % r[p]['slew_SS'], inst_of(x['driver']), best[0], best[1], '%+.2f' % best[2]]
    rows.append(row)
rows.sort(key=lambda row: -float(row[6]))
for row in rows:
    out.write('\t'.join(row) + '\n')
out.close()
print('%d sinks' % len(rows))
for row in rows[:6] + rows[-3:]:
    print('  %-52s %s %s -> %s (%s)  via %s %s' % (row[0][:52], row[1], row[4], row[5], row[6], row[13][:40], row[15]))
macros = [row for row in rows if row[1] == 'macro']
print('macro pins shift at SS: %s .. %s ps' % (min(float(m[6]) for m in macros), max(float(m[6]) for m in macros)))
