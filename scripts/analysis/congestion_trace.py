"""Nets of the congested global-route cells inside a box, traced back and
forward through combinational cells to the nearest registers, macros or
ports, and counted by start and end (bus indices folded).

    openroad -python -exit scripts/analysis/congestion_trace.py ODB CONGESTION_RPT X0 Y0 X1 Y1
"""
import collections
import re
import sys

import odb

if len(sys.argv) != 7:
    sys.exit(__doc__)
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1]); block = db.getChip().getBlock()
x0, y0, x1, y1 = map(float, sys.argv[3:7])
nets = collections.Counter(); srcs = []
for line in open(sys.argv[2]):
    if 'srcs:' in line: srcs = re.findall(r'net:(\S+)', line)
    elif line.strip().startswith('bbox'):
        x, y = map(float, re.findall(r'\(([\d.]+), ([\d.]+)\)', line)[0])
        if x0 <= x < x1 and y0 <= y < y1:
            for n in srcs: nets[n.replace('\\', '')] += 1
def seq(inst):
    m = inst.getMaster(); return m.isBlock() or m.getName().startswith(('SDF', 'DFF', 'ICG', 'DHL', 'DLL'))
def label(inst):
    n = inst.getName()
    n = re.sub(r'\[\d+\]', '[*]', n); n = re.sub(r'\$.*', '', n)
    return n
def trace(net, backward, depth=0):
    """registers, macros and ports reached from a net through combinational
    cells, towards its drivers (backward) or its loads"""
    out = set()
    if net is None or depth > 8:
        return out
    for it in net.getITerms():
        if it.isOutputSignal() if backward else it.isInputSignal():
            inst = it.getInst()
            if seq(inst):
                out.add(label(inst))
                continue
            for jt in inst.getITerms():
                if (jt.isInputSignal() if backward else jt.isOutputSignal()) and jt.getNet() is not None:
                    out |= trace(jt.getNet(), backward, depth + 1)
    for bt in net.getBTerms():
        out.add('port ' + re.sub(r'\[\d+\]', '[*]', bt.getName()))
    return out
pairs = collections.Counter()
for name, count in nets.items():
    net = block.findNet(name)
    if net is None: continue
    if net.getSigType() in ('POWER', 'GROUND'): continue
    if net.getSigType() == 'CLOCK' or 'clock' in name or name == 'clk':
        pairs[('clock', re.sub(r'\[\d+\]', '[*]', name))] += count; continue
    s = trace(net, True); e = trace(net, False)
    def fold(ss):
        ss = sorted(ss); return ss[0] + (f' (+{len(ss)-1})' if len(ss) > 1 else '') if ss else '?'
    pairs[(fold(s), fold(e))] += count
if not nets:
    sys.exit('no congested cell inside the box, or an unparsed report')
for (s, e), c in pairs.most_common(25):
    print(f'{c:6d}  {s}  ->  {e}')
