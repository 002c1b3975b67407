# Total wire capacitance (ground and coupling) and resistance of the named nets in a SPEF, in fF and ohm.
import re, sys, json

UNITS = {'PF': 1e3, 'FF': 1.0, 'OHM': 1.0, 'KOHM': 1e3}

def parse(path, wanted):
    name_map = {}
    c_scale = r_scale = 1.0
    nets = {}
    section = None
    current = None
    with open(path) as f:
        for line in f:
            if line.startswith('*C_UNIT'):
                c_scale = float(line.split()[1]) * UNITS[line.split()[2]]
            elif line.startswith('*R_UNIT'):
                r_scale = float(line.split()[1]) * UNITS[line.split()[2]]
            elif line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            elif line.startswith('*PORTS') or line.startswith('*POWER') or line.startswith('*GROUND'):
                section = None
            if section == 'map':
                parts = line.split()
                if len(parts) == 2 and parts[0].startswith('*'):
                    name_map[parts[0]] = parts[1].replace('\\', '')
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith('*D_NET'):
                parts = line.split()
                name = name_map.get(parts[1], parts[1]).replace('\\', '')
                current = name if name in wanted else None
                if current:
                    nets[current] = {'total_c': float(parts[2]) * c_scale, 'ground_c': 0.0, 'coupling_c': 0.0,
                                     'r': 0.0, 'r_count': 0}
                part = None
                continue
            if current is None:
                continue
            s = line.strip()
            if s.startswith('*CONN'): part = 'conn'; continue
            if s.startswith('*CAP'): part = 'cap'; continue
            if s.startswith('*RES'): part = 'res'; continue
            if s.startswith('*END'):
                current = None
                continue
            if not s:
                continue
            p = s.split()
            if part == 'cap':
                if len(p) == 3:
                    nets[current]['ground_c'] += float(p[2]) * c_scale
                elif len(p) == 4:
                    nets[current]['coupling_c'] += float(p[3]) * c_scale
            elif part == 'res' and len(p) == 4:
                nets[current]['r'] += float(p[3]) * r_scale
                nets[current]['r_count'] += 1
    return nets

if __name__ == '__main__':
    wanted = set(l.strip() for l in open(sys.argv[2]))
    json.dump(parse(sys.argv[1], wanted), open(sys.argv[3], 'w'), indent=0)
