# Per-layer wire R and C of the clock nets as extracted, fitted by least squares on the routed
# length per layer and the via count per cut layer, against the kit's setRC.tcl values.
import json
import numpy as np

rows = json.load(open('net_table.json'))
routes = json.load(open('final/clock_routes.json'))
layers = ['M2', 'M3', 'M4', 'M5', 'M6']
vias = ['VIA12', 'VIA23', 'VIA34', 'VIA45', 'VIA56']
kit_r = {'M2': 46.2311, 'M3': 36.3251, 'M4': 20.3083, 'M5': 19.3005, 'M6': 11.8619, 'M7': 12.5311}
kit_c = {'M2': 0.184542, 'M3': 0.153955, 'M4': 0.189434, 'M5': 0.171593, 'M6': 0.176146, 'M7': 0.147030}
A = []; R = []; C = []; Cg = []
for x in rows:
    ro = routes[x['net']]
    if x['rt_len'] < 1:
        continue
    vcount = {}
    for v, n in ro['vias'].items():
        key = v[:5]
        vcount[key] = vcount.get(key, 0) + n
    A.append([ro['layers'].get(l, 0.0) for l in layers] + [vcount.get(v, 0) for v in vias])
    R.append(x['ext_r']); C.append(x['ext_c'])
A = np.array(A); R = np.array(R); C = np.array(C)
coef_r, *_ = np.linalg.lstsq(A, R, rcond=None)
coef_c, *_ = np.linalg.lstsq(A[:, :len(layers)], C, rcond=None)
print('nets fitted: %d' % len(R))
print('%-6s %12s %12s %12s %12s' % ('layer', 'R fit ohm/um', 'R setRC', 'C fit fF/um', 'C setRC'))
for i, l in enumerate(layers):
    print('%-6s %12.1f %12.1f %12.3f %12.3f' % (l, coef_r[i], kit_r[l], coef_c[i], kit_c[l]))
for i, v in enumerate(vias):
    print('%-6s %12.1f ohm per via' % (v, coef_r[len(layers) + i]))
res = R - A @ coef_r
print('R fit residual rms %.0f ohm of mean %.0f' % (np.sqrt(np.mean(res ** 2)), R.mean()))
res = C - A[:, :len(layers)] @ coef_c
print('C fit residual rms %.2f fF of mean %.2f' % (np.sqrt(np.mean(res ** 2)), C.mean()))
