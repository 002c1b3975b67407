import csv, re, statistics as st

def load(path):
    rows = {}
    with open(path) as f:
        for r in csv.DictReader(f, delimiter='\t'):
            for k in ('lat_SS', 'lat_FF', 'slew_SS', 'slew_FF', 'x', 'y'):
                r[k] = float(r[k]) if r[k] not in ('', None) else None
            rows[r['pin']] = r
    return rows

def is_flop(r):
    return r['role'] == 'sink' and re.match(r'^(SDF|DFF)', r['ref'] or '')

def is_macro(r):
    return r['role'] == 'sink' and r['ref'] == 'fakeregfile_128x64'

def inst_of(pin):
    return pin.rsplit('/', 1)[0]

def category(inst, ref):
    base = inst
    if inst.startswith('delaybuf_') and inst.endswith('_clk_core'):
        return 'root delay'
    if inst in ('clkbuf_0_clk_core', 'clkbuf_regs_0_clk_core'):
        return 'root'
    if re.match(r'clkbuf_(\d+_\d+__f_|leaf_\d+_)clk_core$', inst):
        return 'gate trunk'
    if re.match(r'clkbuf_.*clk_core_regs$', inst):
        return 'ungated tree'
    if inst.startswith('clock_delay'):
        return 'balance'
    if inst.startswith('clock_split'):
        return 'leaf split'
    if inst.startswith('macro_clock'):
        return 'macro tap'
    if ref.startswith('ICG'):
        return 'gate copy' if '_copy' in inst.split('.')[-1] else 'gate'
    if inst.startswith('clkbuf_') or inst.startswith('delaybuf_'):
        return 'gated subtree copy' if re.search(r'_copy\d+$', inst) else 'gated subtree'
    return 'other'

def parents(t):
    # input pin of every tree cell and sink -> driving output pin (tree_out or root)
    return {p: r['driver'] for p, r in t.items() if r['role'] in ('tree_in', 'sink')}

def out_of_in(t):
    m = {}
    for p, r in t.items():
        if r['role'] == 'tree_out':
            m[inst_of(p)] = p
    return m

def in_of_out(t):
    m = {}
    for p, r in t.items():
        if r['role'] == 'tree_in':
            m[inst_of(p)] = p
    return m

def path_stages(t, pin):
    # list of (stage driver instance or 'port', load pin) from root to this pin
    ins = in_of_out(t) if not hasattr(path_stages, 'cache') or path_stages.cache[0] is not t else path_stages.cache[1]
    path_stages.cache = (t, ins)
    chain = []
    p = pin
    while True:
        drv = t[p]['driver']
        if drv == 'clk_core':
            chain.append(('port', p)); break
        di = inst_of(drv)
        chain.append((di, p))
        p = ins[di]
    return list(reversed(chain))

def net_classes(t):
    # net -> (driver pin, list of load pins, class by its loads)
    nets = {}
    for p, r in t.items():
        if r['role'] in ('tree_in', 'sink') and r['net']:
            n = nets.setdefault(r['net'], {'driver': r['driver'], 'loads': []})
            n['loads'].append(p)
    for n in nets.values():
        kinds = set()
        for p in n['loads']:
            r = t[p]
            if is_flop(r): kinds.add('flop')
            elif is_macro(r): kinds.add('macro')
            elif (r['ref'] or '').startswith('ICG'): kinds.add('gate')
            else: kinds.add('buffer')
        n['kinds'] = kinds
        n['leaf'] = bool(kinds & {'flop', 'macro'})
    return nets
