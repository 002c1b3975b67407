# Routed wire length per layer and via count of the nets named in a list, read from a DEF.
import re, sys, json

def unescape(name):
    return name.replace('\\', '')

def parse(def_path, wanted=None):
    nets = {}
    dbu = 1000.0
    in_nets = False
    current = None
    buf = []
    with open(def_path) as f:
        for line in f:
            if line.startswith('UNITS DISTANCE MICRONS'):
                dbu = float(line.split()[3])
            if line.startswith('NETS '):
                in_nets = True
                continue
            if line.startswith('END NETS'):
                break
            if not in_nets:
                continue
            s = line.strip()
            if s.startswith('- '):
                name = unescape(s.split()[1])
                current = name if (wanted is None or name in wanted) else None
                if current:
                    nets[current] = {'layers': {}, 'vias': {}, 'ndr': None}
            if current is None:
                continue
            m = re.search(r'NONDEFAULTRULE (\S+)', s)
            if m:
                nets[current]['ndr'] = m.group(1)
            m = re.match(r'^(?:\+ ROUTED|NEW) (M\d+|V\d+)\s+(.*)$', s.rstrip(';').strip())
            if m:
                layer, rest = m.group(1), m.group(2)
                rec = nets[current]
                if 'RECT' in rest:
                    continue
                pts = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', rest)
                via = re.search(r'\)\s+(\S+)\s*$', rest)
                if via and not via.group(1).startswith('('):
                    vname = via.group(1)
                    rec['vias'][vname] = rec['vias'].get(vname, 0) + 1
                coords = []
                for x, y in pts:
                    px = coords[-1][0] if x == '*' else float(x)
                    py = coords[-1][1] if y == '*' else float(y)
                    coords.append((px, py))
                length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(coords, coords[1:])) / dbu
                rec['layers'][layer] = rec['layers'].get(layer, 0.0) + length
            if s.endswith(';'):
                current = None
    return nets

if __name__ == '__main__':
    wanted = set(l.strip() for l in open(sys.argv[2])) if len(sys.argv) > 2 else None
    json.dump(parse(sys.argv[1], wanted), open(sys.argv[3], 'w'), indent=0)
