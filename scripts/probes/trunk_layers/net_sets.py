# Probe: sets of clock nets by role, from a DEF: trunk (driven by the
# trunk's, the tile lines' and the column delay cells), upper (no register,
# memory or latch clock pin among the loads) and all
import re, sys
path, out = sys.argv[1], sys.argv[2]
masters = {}
clock = {}
section = None
cur = None; buf = []
with open(path) as f:
    for line in f:
        if line.startswith('COMPONENTS'):
            section = 'c'; continue
        if line.startswith('END COMPONENTS'):
            section = None; continue
        if line.startswith('NETS'):
            section = 'n'; continue
        if line.startswith('END NETS'):
            break
        s = line.strip()
        if section == 'c' and s.startswith('- '):
            p = s.split(); masters[p[1]] = p[2]
        elif section == 'n':
            if s.startswith('- '):
                cur = s.split()[1]; buf = [s]
            else:
                buf.append(s)
            if s.endswith(';') and cur:
                text = ' '.join(buf)
                if 'USE CLOCK' in text:
                    head = text.split('+')[0]
                    clock[cur] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
                cur = None
trunk, upper = [], []
trunk_drivers = ('core_trunk', 'ring_trunk', 'tap_trunk', 'tile_', 'column_delay', 'u_core_clock_mux', 'u_ring_clock_mux', 'u_tap_clock_mux')
for net, pins in clock.items():
    sinks = False
    driver = None
    for inst, pin in pins:
        m = masters.get(inst, '')
        if pin in ('Y', 'GCLK'):
            driver = inst
        elif m.startswith(('DFF', 'SDF', 'ASYNC', 'DHL', 'DLL', 'fakeregfile')) or (pin == 'CLK' and not m.startswith('ICG')):
            sinks = True
    if driver and driver.startswith(trunk_drivers):
        trunk.append(net)
    if not sinks:
        upper.append(net)
with open(out, 'w') as f:
    for kind, nets in (('trunk', trunk), ('upper', upper), ('all', list(clock))):
        for n in nets:
            f.write(f"{kind} {n}\n")
print(len(trunk), len(upper), len(clock))
