# Global-route view of the split trial against the unchanged tree: spread, the late tail and the
# nets that were split.
import json
from load_tree import *
g = load('groute/arrivals_groute.tsv'); s = load('split/arrivals_split.tsv'); e = load('cts/arrivals_estimate.tsv')
gc = json.load(open('groute/clock_spef_groute.json')); sc = json.load(open('split/clock_spef_split.json'))
flops = [p for p, x in g.items() if is_flop(x)]
for c in ('SS', 'FF'):
    for name, t in (('unchanged tree', g), ('split trial', s)):
        v = sorted(t[p]['lat_' + c] for p in flops)
        print('%s %-15s on global routes: min %.1f mean %.1f max %.1f spread %.1f, 99.5%% %.1f' % (c, name, v[0], st.mean(v), v[-1], v[-1] - v[0], v[int(.995 * len(v))]))
moved = ['u_rdout_buffer.u_port_gate.u_icg_copy3/CLK', 'u_writeback.gen_merge[3].u_high_gate.u_icg/CLK',
         'u_writeback.gen_merge[4].u_high_gate.u_icg_copy1/CLK', 'clkbuf_leaf_15_clk_core_regs/A', 'clkbuf_leaf_16_clk_core_regs/A']
print('arrival at the moved loads, SS: tree estimate / global routes unchanged / global routes split (slew)')
for p in moved:
    print('  %-55s %6.1f  %6.1f (%5.1f)  %6.1f (%5.1f)' % (p, e[p]['lat_SS'], g[p]['lat_SS'], g[p]['slew_SS'], s[p]['lat_SS'], s[p]['slew_SS']))
for n in ('clknet_leaf_7_clk_core', 'clknet_1_0__leaf_clk_core_regs', 'clknet_1_1__leaf_clk_core', 'clknet_0_clk_core_regs', 'clock_side_0_net', 'clock_side_1_net'):
    print('  %-34s global-route C unchanged %5.1f fF, split %5.1f fF' % (n, gc.get(n, {}).get('total_c', float('nan')), sc[n]['total_c']))
# flops below the moved loads
below = [p for p in flops if set(moved) & {lp for di, lp in path_stages(e, p)}]
for c in ('SS',):
    dg = [g[p]['lat_' + c] for p in below]; ds = [s[p]['lat_' + c] for p in below]
    print('%d flops below the moved loads, %s: global routes unchanged %.1f..%.1f, split %.1f..%.1f (tree estimate %.1f..%.1f)' % (
        len(below), c, min(dg), max(dg), min(ds), max(ds), min(e[p]['lat_' + c] for p in below), max(e[p]['lat_' + c] for p in below)))
