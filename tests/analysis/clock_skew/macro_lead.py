# Macro clock lead per pair at FF and SS: the tap, its arrival, the stage from tap to the macro pins
# and the driving flops, at the tree stage (estimate) and routed (SPEF); then the taps the tree
# stage could have used for each pair and their distance.
import collections, json
from load_tree import *

e = load('cts/arrivals_estimate.tsv'); r = load('final/arrivals_routed.tsv')
rows = json.load(open('net_table.json'))
net_row = {x['net']: x for x in rows}
drivers = collections.defaultdict(list); pins = collections.defaultdict(list); taps = []; buffers = {}
for line in open('cts/macro_structure.tsv'):
    f = line.rstrip('\n').split('\t')
    if f[0] == 'driver': drivers[f[1].replace('\\', '')].append(f[2])
    elif f[0] == 'macro_pin': pins[f[1].replace('\\', '')].append((f[2], float(f[3]), float(f[4]), f[5]))
    elif f[0] == 'tap': taps.append((f[1], f[2], float(f[3]), float(f[4])))
    elif f[0] == 'macro_buffer': buffers[f[1]] = dict(ref=f[2], x=float(f[3]), y=float(f[4]), input=f[5], driver=f[6], output=f[7])
macros = sorted(drivers, key=lambda m: int(re.search(r'\[(\d+)\]', m).group(1)))
LEAD, TOL, REACH = 50.0, 6.0, 80.0

def mean_lat(t, pins_, c):
    return st.mean(t[p]['lat_' + c] for p in pins_)

for c in ('FF', 'SS'):
    print('\nMacro lead per pair at %s' % c)
    print('%-5s %-28s %7s %7s | %7s %7s | %7s %7s | %6s %6s | %6s %6s' % ('pair', 'tap (driver pin)', 'tapE', 'tapR', 'pinE', 'pinR', 'flopE', 'flopR', 'leadE', 'leadR', 'stgE', 'stgR'))
    for index in range(4):
        pair = macros[2 * index: 2 * index + 2]
        mpins = ['%s/%s' % (m, pn) for m in pair for pn, x, y, n in pins[m]]
        flops = [p for m in pair for p in drivers[m]]
        feed = buffers['macro_clock_feed_%d' % index]
        tap_pin = feed['driver']
        te, tr = e[tap_pin]['lat_' + c], r[tap_pin]['lat_' + c]
        pe, pr = mean_lat(e, mpins, c), mean_lat(r, mpins, c)
        fe, fr = mean_lat(e, flops, c), mean_lat(r, flops, c)
        print('%-5d %-28s %7.1f %7.1f | %7.1f %7.1f | %7.1f %7.1f | %6.1f %6.1f | %6.1f %6.1f' % (index, tap_pin[:28], te, tr, pe, pr, fe, fr, fe - pe, fr - pr, pe - te, pr - tr))

print('\nFeed nets (tap to pair buffer) and pair nets: estimated against routed')
for index in range(4):
    for name in ('macro_clock_feed_net_%d' % index, 'macro_clock_%d' % index):
        x = net_row[name]
        print('  %-24s est %5.1f um  routed %5.1f um  (M2/M3 %4.1f um)  C %5.1f -> %5.1f fF  R %5.0f -> %5.0f ohm  slew %5.1f -> %5.1f ps' % (
            name, x['est_len'], x['rt_len'], x['low'], x['est_c'], x['ext_c'], x['est_r'], x['ext_r'], x['slew_e'], x['slew_r']))

print('\nTap candidates for each pair at FF (tree-stage estimate): distance from the pair buffer, latency, predicted pin latency')
for index in range(4):
    pair = macros[2 * index: 2 * index + 2]
    flops = [p for m in pair for p in drivers[m]]
    mpins = ['%s/%s' % (m, pn) for m in pair for pn, x, y, n in pins[m]]
    buf = buffers['macro_clock_buffer_%d' % index]
    feed = buffers['macro_clock_feed_%d' % index]
    target = mean_lat(e, flops, 'FF') - LEAD
    stage = mean_lat(e, mpins, 'FF') - e[feed['driver']]['lat_FF']
    cands = []
    for net, drv, x, y in taps:
        if drv.startswith('macro_clock'): continue
        d = abs(x - buf['x']) + abs(y - buf['y'])
        cands.append((e[drv]['lat_FF'], d, drv, x, y))
    within = [cnd for cnd in cands if cnd[1] <= REACH]
    best_any = min(cands)
    best_in = min(within)
    print('  pair %d: buffer at (%.1f, %.1f), target %.1f ps, stage from tap %.1f ps, so a tap at or before %.1f ps is needed' % (
        index, buf['x'], buf['y'], target, stage, target - stage))
    print('     earliest tap within %.0f um: %s at (%.1f, %.1f), %.1f um, %.1f ps' % (REACH, best_in[2], best_in[3], best_in[4], best_in[1], best_in[0]))
    print('     earliest tap anywhere:      %s at (%.1f, %.1f), %.1f um, %.1f ps' % (best_any[2], best_any[3], best_any[4], best_any[1], best_any[0]))
    early = sorted([cnd for cnd in cands if cnd[0] <= target - stage], key=lambda c: c[1])[:3]
    for cnd in early:
        print('     early enough: %-34s at (%5.1f, %4.1f), %5.1f um away, %.1f ps' % (cnd[2], cnd[3], cnd[4], cnd[1], cnd[0]))
