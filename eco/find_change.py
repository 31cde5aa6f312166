"""Finds the gate change of release 1.1 on the routed netlist of release 1.0.3."""
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_query import Graph, lib_functions, parse

parser = argparse.ArgumentParser()
parser.add_argument('netlist')
parser.add_argument('room')
parser.add_argument('out')
args = parser.parse_args()

libs = glob.glob(os.environ['FLOW_HOME'] + '/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*')
graph = Graph(args.netlist, lib_functions(libs))


def plain(name):
    return name[1:] if name.startswith('\\') else name


# FLOP OUTPUTS
# The compare reads the inverted outputs of three registers, found by name.
def register_outputs(prefix, width):
    nets = {}
    for name, (typ, pins) in graph.cells.items():
        base = plain(name).split('$')[0]
        match = re.fullmatch(re.escape(prefix) + r'\[(\d+)\]', base)
        if not match or 'QN' not in pins:
            continue
        nets[int(match.group(1))] = pins['QN']
    if sorted(nets) != list(range(width)):
        sys.exit(f'find_change: {prefix} has bits {sorted(nets)}, expected 0 to {width - 1} with a QN output')
    return nets


count = register_outputs('u_qm.queue_count', 7)
source = register_outputs('u_qm.push_src_q', 3)
first = register_outputs('u_qm.u_allocator.rotate_q', 3)

# OLD COMPARE
# Every net in the fanout of the count whose function is count == 32 or its
# complement, judged over all 128 counts.
count_nets = set(count.values())
full_table = [c == 32 for c in range(128)]
matched = {}
for net in sorted(graph.fanout_cone(count_nets, 12)):
    support = graph.support(net, 12)
    if support is None or not support <= count_nets:
        continue
    table = []
    for c in range(128):
        env = {count[b]: not (c >> b) & 1 for b in range(7)}
        table.append(graph.value(net, env, {}))
    if table == full_table:
        matched[net] = 'full'
    elif table == [not x for x in full_table]:
        matched[net] = 'room'
if not any(p == 'full' for p in matched.values()) and not any(p == 'room' for p in matched.values()):
    sys.exit('find_change: no net carries count == 32')

# Loads of a matched net that are not drivers of another matched net move to
# the new compare of the same polarity.
matched_drivers = {graph.driver[n][0] for n in matched}
moves = []
for net, polarity in sorted(matched.items()):
    for cell, typ, pin in graph.loads.get(net, []):
        if cell not in matched_drivers:
            moves.append((plain(cell), pin, plain(net), polarity))

# Cells left without a load: the matched drivers, then, walking back through
# their inputs, every gate that drove only removed gates.
moved = {(cell, pin) for cell, pin, net, polarity in moves}


def live_loads(net, removed):
    return [l for l in graph.loads.get(net, [])
            if l[0] not in removed and (plain(l[0]), l[2]) not in moved]


removed = set()
candidates = sorted(matched_drivers)
while candidates:
    cell = candidates.pop()
    if cell in removed:
        continue
    typ, pins = graph.cells[cell]
    outputs = [n for p, n in pins.items() if p in graph.funcs.get(typ, {})]
    if not outputs or not all(graph.combinational(n) for n in outputs):
        continue
    if any(live_loads(n, removed) or n in graph.ports for n in outputs):
        continue
    removed.add(cell)
    for p, n in pins.items():
        if p not in graph.funcs[typ] and n in graph.driver:
            candidates.append(graph.driver[n][0])

# NEW COMPARE
# The mapped queue_room module, with its instances and inner nets renamed.
room = parse(args.room)
ports = {}
for i in range(7):
    ports[f'count_n[{i}]'] = plain(count[i])
for i in range(3):
    ports[f'source_n[{i}]'] = plain(source[i])
    ports[f'first_n[{i}]'] = plain(first[i])
ports['full'] = 'eco_room_full'
ports['room'] = 'eco_room_room'

with open(args.out, 'w') as out:
    for net, polarity in sorted(matched.items()):
        out.write(f'old {plain(net)} {polarity} {plain(graph.driver[net][0])}\n')
    for name, (typ, pins) in sorted(room.items()):
        out.write(f'cell eco_room{plain(name)} {typ}\n')
        for pin, net in sorted(pins.items()):
            out.write(f'pin eco_room{plain(name)} {pin} {ports.get(net, "eco_room" + net)}\n')
    for cell, pin, net, polarity in moves:
        out.write(f'move {cell} {pin} eco_room_{polarity}\n')
    for cell in sorted(removed):
        out.write(f'remove {plain(cell)}\n')
print(f'find_change: {len(matched)} nets of count == 32, {len(moves)} loads to move, '
      f'{len(room)} new cells, {len(removed)} cells to remove')
