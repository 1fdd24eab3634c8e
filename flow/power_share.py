#!/usr/bin/env python3
# =============================================================================
# power_share.py : workload power of the replay count's registers and cones
# =============================================================================

import collections
import csv
import re
import sys

# The third argument names the column of sign-off's instance table that is
# summed: total_w (the default) or leakage_w.
if len(sys.argv) not in (3, 4):
    raise SystemExit("usage: power_share.py NETLIST INSTANCES_TSV [COLUMN]")
column = sys.argv[3] if len(sys.argv) == 4 else 'total_w'
if column not in ('total_w', 'leakage_w', 'internal_w', 'switching_w'):
    raise SystemExit(f"power_share: unknown column {column}")
net_txt=open(sys.argv[1]).read()
inst_re=re.compile(r'^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);',re.S|re.M)
drivers={};loads=collections.defaultdict(set);outs_of=collections.defaultdict(set);ins_of=collections.defaultdict(set)
OUT={'Y','QN','Q','CON','SN','H','L'}
for m in inst_re.finditer(net_txt):
    cell,inst,body=m.groups()
    if cell in('module','input','output','wire','assign'):continue
    inst=inst.strip().lstrip('\\')
    for pm in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)',body):
        p,n=pm.group(1),pm.group(2).strip()
        if p in OUT: drivers[n]=inst; outs_of[inst].add(n)
        elif p not in ('CLK',): loads[n].add(inst); ins_of[inst].add(n)
# Registers of the count, and cells whose every load lies in the group
pat=re.compile(r'^(u_step_control\.replay_|u_bank_arbiter\.(lost_bank|busy_before|replay)|u_ring_node\.u_ring_regs\.step_replays)')
regs={i for i in outs_of if pat.match(i.replace('\\',''))}
group=set(regs)
changed=True
while changed:
    changed=False
    for i in list(group):
        for n in ins_of[i]:
            d=drivers.get(n)
            if not d or d in group or 'DFF' in d or d.startswith('spare_'): continue
            if all(l in group for o in outs_of[d] for l in loads[o]):
                group.add(d);changed=True
pw={}
for r in csv.DictReader(open(sys.argv[2]),delimiter='\t'):
    pw[r['instance'].replace('\\','')]=float(r[column])
g=sum(pw.get(i.replace('\\',''),0) for i in group); rg=sum(pw.get(i.replace('\\',''),0) for i in regs)
sp=sum(v for k,v in pw.items() if k.startswith('spare_'))
if not regs or not pw:
    raise SystemExit("power_share: no count registers or no instance power read")
print(f"{column}: count registers {len(regs)}: {rg*1e3:.4f} mW ({rg*1e6:.3f} uW); "
      f"with exclusive cones {len(group)} cells: {g*1e3:.4f} mW ({g*1e6:.3f} uW); spares {sp*1e3:.4f} mW ({sp*1e6:.3f} uW)")
