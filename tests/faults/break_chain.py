# deliberate fault, one flop of a scan chain bypassed, so the chain is one flop short
import re
import sys

source, target = sys.argv[1], sys.argv[2]
chain = int(sys.argv[3]) if len(sys.argv) > 3 else 3

text = open(source).read()
instances = {}
for match in re.finditer(r'^ (sg13g2_\w+) (\S+) +\((.*?)\);$', text, re.M | re.S):
    pins = {pin: net for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', match.group(3))}
    instances[match.group(2)] = (match.group(1), pins, match.start(3), match.end(3))

# scan data loads, and the buffers a scan path can pass through
scan_load = {}
buffer_load = {}
for name, (cell, pins, _, _) in instances.items():
    if cell.startswith('sg13g2_sdf'):
        scan_load[pins['SCD'].strip()] = name
    elif re.match(r'sg13g2_(buf|dlygate)', cell) and pins.get('A') and pins.get('X'):
        buffer_load.setdefault(pins['A'].strip(), []).append(pins['X'].strip())

def next_flop(net):
    pending = [net]
    while pending:
        net = pending.pop()
        if net in scan_load:
            return scan_load[net]
        pending.extend(buffer_load.get(net, []))
    return None

# walk the chain from its port
ports = [net for net in (f'scan_in[{chain}]', f'\\scan_in[{chain}]') if net in buffer_load or net in scan_load]
if not ports:
    sys.exit(f'chain {chain}: scan_in[{chain}] drives no buffer or flop')
flops = []
flop = next_flop(ports[0])
while flop is not None and flop not in flops:
    flops.append(flop)
    flop = next_flop(instances[flop][1]['Q'].strip())
if len(flops) < 3:
    sys.exit(f'chain {chain}: only {len(flops)} flops found')

# the middle flop takes the scan data of the one before it
middle = len(flops) // 2
skipped = flops[middle - 1]
cell, pins, start, end = instances[flops[middle]]
body = text[start:end]
rewired = body.replace(f".SCD({pins['SCD']})", f".SCD({instances[skipped][1]['SCD']})")
if rewired == body:
    sys.exit(f'chain {chain}: scan data pin of {flops[middle]} not found')
open(target, 'w').write(text[:start] + rewired + text[end:])
print(f'chain {chain}: {skipped} bypassed, {len(flops) - 1} of {len(flops)} flops left')
