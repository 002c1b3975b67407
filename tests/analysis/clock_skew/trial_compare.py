# Global-route comparison of the tree as built against the split trials, with the loads that moved.
import sys
from load_tree import *
e = load('cts/arrivals_estimate.tsv')
runs = [('as built', 'groute/arrivals_groute.tsv'), ('split gate leaf + balance', 'split_gate/arrivals.tsv'),
        ('split gate leaf and regs level 1 + balance', 'split_balance/arrivals.tsv')]
flops = [p for p, x in e.items() if is_flop(x)]
regs = {p for p in flops if 'clk_core_regs' in ' '.join(lp for di, lp in path_stages(e, p))}
moved = ['u_rdout_buffer.u_port_gate.u_icg_copy3/CLK', 'u_writeback.gen_merge[3].u_high_gate.u_icg/CLK', 'u_writeback.gen_merge[4].u_high_gate.u_icg_copy1/CLK']
below = [p for p in flops if set(moved) & {lp for di, lp in path_stages(e, p)}]
for c in ('SS', 'FF'):
    for name, path in runs:
        t = load(path)
        v = sorted(t[p]['lat_' + c] for p in flops)
        b = [t[p]['lat_' + c] for p in below]
        print('%s %-44s min %.1f mean %.1f max %.1f spread %.1f | ungated mean %.1f | %d flops below the 3 ICGs %.1f..%.1f' % (
            c, name, v[0], st.mean(v), v[-1], v[-1] - v[0], st.mean(t[p]['lat_' + c] for p in regs), len(b), min(b), max(b)))
