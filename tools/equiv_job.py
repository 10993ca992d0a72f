import argparse
import os
import re
import shutil
import sys


def fail(message):
    sys.exit('equiv_job: ' + message)


def remove_outputs(text, top, ports):
    header = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\(', text)
    if not header:
        fail('no module %s in the netlist' % top)
    close = text.index(');', header.end())
    names = [name.strip() for name in text[header.end():close].split(',')]
    missing = [port for port in ports if port not in names]
    if missing:
        fail('%s has no port %s' % (top, ' '.join(missing)))
    kept = [name for name in names if name not in ports]
    text = text[:header.end()] + ',\n    '.join(kept) + text[close:]

    # the output becomes a wire, so that its drivers stay and read nothing
    body_start = text.index(');', header.end())
    body_end = text.index('endmodule', body_start)
    body = text[body_start:body_end]
    for port in ports:
        output = re.compile(r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;', re.M)
        if len(output.findall(body)) != 1:
            fail('%s has no single output declaration of %s' % (top, port))
        wire = re.search(r'^\s*wire\s+(?:\[[^\]]*\]\s*)?' + re.escape(port) + r'\s*;', body, re.M)
        body = output.sub('' if wire else r'\1wire\2' + port + ';', body)
    return text[:body_start] + body + text[body_end:]


def quoted(items):
    return '[' + ', '.join("'%s'" % item for item in items) + ']'


parser = argparse.ArgumentParser()
parser.add_argument('--top', required=True)
parser.add_argument('--netlist', required=True)
parser.add_argument('--folder', required=True)
parser.add_argument('--lib', action='append', default=[])
parser.add_argument('--clock', action='append', default=[])
parser.add_argument('--hold', action='append', default=[])
parser.add_argument('--remove-port', action='append', default=[])
parser.add_argument('--findings', required=True)
parser.add_argument('--stages', required=True)
parser.add_argument('--budget', type=int, required=True)
parser.add_argument('--threads', type=int, required=True)
args = parser.parse_args()

# inputs one folder below the job, by real paths
folder = os.path.realpath(args.folder)
inputs = os.path.join(folder, 'in')
os.makedirs(inputs, exist_ok=True)
for name in ('ref.v', 'ref.v.boxes'):
    if not os.path.isfile(os.path.join(inputs, name)):
        fail('no reference ' + os.path.join(inputs, name))
with open(args.netlist) as source:
    netlist = source.read()
with open(os.path.join(inputs, 'net.v'), 'w') as target:
    target.write(remove_outputs(netlist, args.top, args.remove_port))

# the inner stages of synthesis guide the search, which believes nothing in them
if not os.path.isfile(os.path.join(args.stages, 'ladder.txt')):
    fail('no stages of synthesis in ' + args.stages)
shutil.copytree(args.stages, os.path.join(inputs, 'stages'))

for path in args.lib:
    if not os.path.isfile(path):
        fail('no library ' + path)
holds = {}
for hold in args.hold:
    name, value = hold.split('=')
    holds[name] = value

# An x of the reference (a read past the end of a vector, say) may then take any value in the netlist.
# Under golden_x free the netlist would have to match every value at once, which no netlist can.
open_kinds = ('x', 'undriven', 'full_case', 'parallel_case')
named = []
with open(args.findings) as findings:
    for line in findings:
        kind = line.split(' ', 1)[0]
        if kind == 'stop':
            fail('the reference was not written: ' + line.strip())
        if kind in open_kinds:
            named.append(line.strip())
for line in named:
    print('equiv_job: %s: reference finding %s' % (args.top, line))

lines = [
    'input_paths:',
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    "verilog_design1_top: '%s'" % args.top,
    "verilog_design2_top: '%s'" % args.top,
    'liberty_files: ' + quoted(os.path.realpath(path) for path in args.lib),
    'mode: replace',
    'golden_x: ' + ('dont_care' if named else 'free'),
    'coarse_cells: true',
    'clock: ' + quoted(args.clock),
    'constants: {' + ', '.join('%s: %s' % item for item in holds.items()) + '}',
]
# The control rule is off at every level, which leaves glitches and crossings unchecked. Several clocks need it
# off, and it refuses the lockup latches of the scan chains, which have no partner in the RTL and feed only scan
# data pins.
lines += [
    'control_rule: off',
    "hints: ['in/stages']",
    'budget_wall_s: %d' % args.budget,
    'threads: %d' % args.threads,
    "report_json: 'report.json'",
    "log_file: 'eqcheck.log'",
]
with open(os.path.join(folder, 'job.yaml'), 'w') as job:
    job.write('\n'.join(lines) + '\n')
