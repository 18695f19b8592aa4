# Probe: scale the resistance and capacitance of chosen nets in a SPEF
import sys
spef_in, spef_out, sets_file, kind, rf, cf = sys.argv[1:7]
rf = float(rf); cf = float(cf)
norm = lambda n: n.replace('\\', '')
chosen = {norm(l.split()[1]) for l in open(sets_file) if l.split()[0] == kind}
index = {}
found = 0
with open(spef_in) as fi, open(spef_out, 'w') as fo:
    section = None; active = False
    for line in fi:
        if section == 'map' or line.startswith('*NAME_MAP'):
            if line.startswith('*NAME_MAP'):
                section = 'map'; fo.write(line); continue
            p = line.split()
            if len(p) == 2 and p[0].startswith('*') and p[0][1:].isdigit():
                if norm(p[1]) in chosen:
                    index[p[0]] = p[1]
                fo.write(line); continue
            section = None
        if line.startswith('*D_NET'):
            p = line.split()
            active = p[1] in index or p[1] in chosen
            if active:
                found += 1
                line = f"{p[0]} {p[1]} {float(p[2]) * cf:.6g}\n"
            sub = None
        elif line.startswith('*CAP'):
            sub = 'cap'
        elif line.startswith('*RES'):
            sub = 'res'
        elif line.startswith('*CONN') or line.startswith('*END'):
            sub = None
        elif active and sub in ('cap', 'res') and line.strip():
            p = line.split()
            p[-1] = f"{float(p[-1]) * (cf if sub == 'cap' else rf):.6g}"
            line = ' '.join(p) + '\n'
        fo.write(line)
print(f"{kind}: {len(chosen)} nets chosen, {found} scaled by R x{rf} C x{cf}")
