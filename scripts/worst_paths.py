"""Print the path with the least slack from an OpenSTA path report, indented
for a reStructuredText literal block.

usage: python3 scripts/worst_paths.py REPORT
"""
import sys,re
text=open(sys.argv[1]).read()
paths=re.split(r'(?m)^(?=Startpoint:)',text)
best=None
for p in paths:
    m=re.search(r'(-?[\d.]+)\s+slack \(',p)
    if not m or not p.startswith('Startpoint'): continue
    v=float(m.group(1))
    if best is None or v<best[0]: best=(v,p[:p.index('slack (')+20])
if best is None:
    sys.exit('worst_paths: no path with a slack in ' + sys.argv[1])
lines=[l for l in best[1].splitlines() if l.strip()]
print('\n'.join('   '+l.rstrip() for l in lines))
