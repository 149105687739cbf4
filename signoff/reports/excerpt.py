#!/usr/bin/env python3
# Usage: excerpt.py REPORT_JSON HEADER > EXCERPT
# Lists a sign-off run's checks as the run prints them, without the mutant
# survivors, and a few figures, for the excerpts in this folder.
import json,sys
path,title=sys.argv[1],sys.argv[2]
r=json.load(open(path))
print(title)
print()
for name,c in sorted(r['checks'].items(), key=lambda kv: kv[1].get('seconds',0)):
    st=c['status'].upper()
    items=c.get('items',[])
    passed=sum(1 for i in items if i.get('status')=='pass')
    if st=='N/A':
        print("%-5s %-12s %s" % (st,name,'; '.join(c.get('notes',[]))))
        continue
    print("%-5s %-12s %d of %d items passed, %d s" % (st,name,passed,len(items),c.get('seconds',0)))
    for i in items:
        if i.get('status')!='pass':
            print("        %s %s: %s" % (i.get('status'), i.get('name'), i.get('text','')))
    for n in c.get('notes',[]):
        if n.startswith('survivor') or n.startswith('all: set aside'): continue
        print("        note: "+n)
f=r['figures']
keys=['synth_cells','cell_area_um2','wire_length_um','power_mw','ir_drop_pct','setup_slack_ns','hold_slack_ns','clock_skew_ns','cells_added','cells_resized','cells_moved','nets_rerouted']
print("figures: "+' '.join("%s=%.5g"%(k,f[k]) for k in keys if k in f))
print("verdict: "+r['verdict'])
