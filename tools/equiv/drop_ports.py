#!/usr/bin/env python3
"""Take output ports off a flat netlist's top module, keeping their nets as wires."""
import re
import sys

source, target, top = sys.argv[1:4]
ports = sys.argv[4:]
text = open(source).read()

start = re.search(r'^module\s+' + re.escape(top) + r'\s*\(', text, re.M)
if not start:
    sys.exit(f'drop_ports: no module {top} in {source}')
header_end = text.index(');', start.end())
body_end = text.index('endmodule', header_end)
header = text[start.end():header_end]
body = text[header_end:body_end]

for port in ports:
    names = [name.strip() for name in header.split(',')]
    if port not in names:
        sys.exit(f'drop_ports: {top} has no port {port}')
    header = ','.join(part for part in header.split(',') if part.strip() != port)
    body, count = re.subn(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?' + re.escape(port) + r'\s*;)',
                          r'\1wire\2', body, flags=re.M)
    if count != 1:
        sys.exit(f'drop_ports: no single output declaration of {port} in {top}')
    print(f'drop_ports: {port} is a wire of {top} now')

open(target, 'w').write(text[:start.end()] + header + body + text[body_end:])
