# Clock arrival by register group: reads a tree file written by clock_arrivals.tcl (any mode) and
# prints, for each group of clk_core sinks, the count and the mean, least and largest arrival at SS,
# and the mean at FF, in ps from the clk_core pin. Every sink falls in exactly one group; the script
# stops if a sink has no latency or if the groups do not add up to the sinks read.
# usage: python3 group_table.py ARRIVALS.tsv
import re, statistics as st, sys
from load_tree import load, is_flop, is_macro

GROUPS = [
    ('read-out buffer rows', r'u_rdout_buffer\.gen_row'),
    ('read-out data register', r'u_rdout_buffer\.'),
    ('writeback merge registers', r'u_writeback\.gen_merge'),
    ('writeback slot pipeline and other', r'u_writeback\.'),
    ('collector halves', r'u_collector\.gen_half'),
    ('collector other', r'u_collector\.'),
    ('lane', r'gen_lane'),
    ('fill buffer', r'u_fill_buffer\.'),
    ('dispatch queue', r'u_dispatch_queue\.'),
    ('crossbar and bank arbiter', r'u_(crossbar|bank_arbiter)\.'),
    ('sequencer, scoreboard, completion, port dispatch', r'u_(sequencer|scoreboard|completion|port_dispatch)\.'),
    ('APB core side and reset synchronizers', r'u_(apb|core_reset_sync)\.'),
    ('other flops', r''),
]


def main(path):
    tree = load(path)
    sinks = [(p, r) for p, r in tree.items() if r['role'] == 'sink']
    groups = {name: [] for name, _ in GROUPS}
    groups['register-file macros'] = []
    other = []
    for pin, r in sinks:
        if r['lat_SS'] is None or r['lat_FF'] is None:
            sys.exit('no latency at %s' % pin)
        if is_macro(r):
            groups['register-file macros'].append(r)
            continue
        if not is_flop(r):
            other.append(pin)
            continue
        name = pin.lstrip('\\')
        for group, pattern in GROUPS:
            if re.match(pattern, name):
                groups[group].append(r)
                break
    if other:
        sys.exit('sinks that are neither flop nor macro: %s' % ' '.join(other[:5]))
    if sum(len(v) for v in groups.values()) != len(sinks):
        sys.exit('groups do not add up to the %d sinks' % len(sinks))
    flops = [r for g, v in groups.items() if g != 'register-file macros' for r in v]
    print('%-50s %6s %18s %8s %8s' % ('group', 'count', 'SS mean/min/max', '', 'FF mean'))
    for group in [g for g, _ in GROUPS] + ['register-file macros']:
        v = groups[group]
        if not v:
            continue
        ss = [r['lat_SS'] for r in v]
        ff = [r['lat_FF'] for r in v]
        print('%-50s %6d %8.1f %7.1f %7.1f %8.1f' % (group, len(v), st.mean(ss), min(ss), max(ss), st.mean(ff)))
    ss = [r['lat_SS'] for r in flops]
    print('%-50s %6d %8.1f %7.1f %7.1f %8.1f' % ('all clk_core flops', len(flops), st.mean(ss), min(ss), max(ss),
                                                  st.mean(r['lat_FF'] for r in flops)))


if __name__ == '__main__':
    main(sys.argv[1])
