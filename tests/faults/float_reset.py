# deliberate fault, the reset pin of the flop behind a control output left floating
import re
import sys

source, target = sys.argv[1], sys.argv[2]
port = sys.argv[3] if len(sys.argv) > 3 else 'dsp_ready'

text = open(source).read()
instances = {}
driver = {}
for match in re.finditer(r'^ (sg13g2_\w+) (\S+) +\((.*?)\);$', text, re.M | re.S):
    pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', match.group(3))}
    instances[match.group(2)] = (match.group(1), pins, match.start(3), match.end(3))
    for pin in ('Q', 'X'):
        if pins.get(pin):
            driver[pins[pin]] = match.group(2)

# back from the port through its buffers to the flop
name = driver.get(port)
while name is not None and re.match(r'sg13g2_(buf|dlygate)', instances[name][0]):
    name = driver.get(instances[name][1].get('A'))
if name is None or not instances[name][0].startswith('sg13g2_sdf'):
    sys.exit(f'{port}: no flop found behind the port')

cell, pins, start, end = instances[name]
body = re.sub(r'\.RESET_B\([^()]*\)', '.RESET_B()', text[start:end])
open(target, 'w').write(text[:start] + body + text[end:])
print(f'{port}: reset of {name} left floating')
