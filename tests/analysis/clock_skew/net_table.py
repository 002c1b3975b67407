# Every clk_core tree net: estimated (tree stage) against routed length, layers, R and C, and the
# shift of the stage that drives it, at SS.
import json, sys, collections
from load_tree import *

e = load('cts/arrivals_estimate.tsv'); r = load('final/arrivals_routed.tsv')
nets = net_classes(e)
routes = json.load(open('final/clock_routes.json'))
ext = json.load(open('final/clock_spef.json'))
est = json.load(open('cts/clock_spef_estimate.json'))
ins = in_of_out(e)
C_CLOCK, R_CLOCK = 0.171593, 19.3005   # M5, as set_wire_rc -clock -layer M5 gives
C_SIGNAL, R_SIGNAL = 0.173323, 32.3151  # setRC.tcl signal wire

rows = []
for name, n in nets.items():
    drv = n['driver']
    di = 'port' if drv == 'clk_core' else inst_of(drv)
    c_per = C_SIGNAL if n['leaf'] else C_CLOCK
    est_len = est[name]['total_c'] / c_per
    layers = routes[name]['layers']
    rt_len = sum(layers.values())
    low = layers.get('M2', 0) + layers.get('M3', 0)
    shifts = []
    slews_e = []; slews_r = []
    for lp in n['loads']:
        a0e = 0.0 if di == 'port' else e[ins[di]]['lat_SS']
        a0r = 0.0 if di == 'port' else r[ins[di]]['lat_SS']
        shifts.append((r[lp]['lat_SS'] - a0r) - (e[lp]['lat_SS'] - a0e))
        slews_e.append(e[lp]['slew_SS']); slews_r.append(r[lp]['slew_SS'])
    rows.append(dict(net=name, driver=di, kind=category(di, e[ins[di]]['ref']) if di != 'port' else 'port',
        leaf=n['leaf'], loads=len(n['loads']), est_len=est_len, rt_len=rt_len, low=low,
        layers=layers, est_c=est[name]['total_c'], ext_c=ext[name]['total_c'], ext_cc=ext[name]['coupling_c'],
        est_r=est[name]['r'], ext_r=ext[name]['r'], shift_max=max(shifts), shift_mean=st.mean(shifts),
        slew_e=max(slews_e), slew_r=max(slews_r), ndr=routes[name]['ndr']))
json.dump(rows, open('net_table.json', 'w'), indent=0)

def show(rows, title):
    print(title)
    print('%-50s %-14s %4s %6s %6s %5s %6s %6s %6s %6s %6s %6s %6s' % ('net', 'kind', 'lds', 'estL', 'rtL', 'M23%', 'estC', 'extC', 'estR', 'extR', 'dmax', 'slewE', 'slewR'))
    for x in rows:
        print('%-50s %-14s %4d %6.1f %6.1f %5.0f %6.1f %6.1f %6.0f %6.0f %+6.1f %6.1f %6.1f' % (x['net'][:50], x['kind'][:14], x['loads'],
            x['est_len'], x['rt_len'], 100 * x['low'] / max(x['rt_len'], 1e-9), x['est_c'], x['ext_c'], x['est_r'], x['ext_r'],
            x['shift_max'], x['slew_e'], x['slew_r']))

show(sorted(rows, key=lambda x: -x['shift_max'])[:25], 'largest stage shifts at SS (ps), slews are the worst load pin at SS')

# per class totals
print()
for cls in (False, True):
    sel = [x for x in rows if x['leaf'] == cls and x['rt_len'] > 0]
    el = sum(x['est_len'] for x in sel); rl = sum(x['rt_len'] for x in sel)
    ec = sum(x['est_c'] for x in sel); xc = sum(x['ext_c'] for x in sel); cc = sum(x['ext_cc'] for x in sel)
    er = sum(x['est_r'] for x in sel); xr = sum(x['ext_r'] for x in sel)
    lay = collections.Counter()
    for x in sel:
        for l, v in x['layers'].items(): lay[l] += v
    print('%s nets %d: length est %.0f um, routed %.0f um (x%.2f)' % ('leaf' if cls else 'non-leaf', len(sel), el, rl, rl / el))
    print('   C est %.0f fF (%.3f fF/um of est length), extracted %.0f fF (%.3f fF/um of routed length, coupling %.0f%%)' % (ec, ec / el, xc, xc / rl, 100 * cc / xc))
    print('   R est %.0f ohm (%.1f ohm/um), extracted %.0f ohm (%.1f ohm/um of routed length)' % (er, er / el, xr, xr / rl))
    print('   routed layers: ' + '  '.join('%s %.0f um' % (l, lay[l]) for l in ('M2', 'M3', 'M4', 'M5', 'M6', 'M7')))
