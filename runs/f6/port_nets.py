# port_nets.py  Probe F6: resistance and capacitance of each output port net in a
# partition's SPEF (runs/f6_view_output_drive.rst).
# Usage: port_nets.py FILE.spef [COUNT of the largest to list, default 5]
import sys,re
f=sys.argv[1]
res=[]
cur=None
for line in open(f):
    if line.startswith('*D_NET'):
        cur={'name':line.split()[1],'cap':float(line.split()[2]),'R':0.0,'out':False,'port':None}
        sect=None
    elif cur is None: continue
    elif line.startswith('*P ') :
        w=line.split()
        if w[2]=='O': cur['out']=True; cur['port']=w[1]
    elif line.startswith('*RES'): sect='res'
    elif line.startswith('*CAP') or line.startswith('*CONN'): sect=None
    elif line.startswith('*END'):
        if cur['out']: res.append(cur)
        cur=None
    elif sect=='res' and line.strip():
        cur['R']+=float(line.split()[3])
res.sort(key=lambda c:-c['R'])
n=len(res)
if n == 0:
    sys.exit(f'{f}: no output port net found')
print(f, 'output port nets', n)
for t in (500,1000,2000):
    print(' R over %d ohm: %d'%(t, sum(1 for c in res if c['R']>t)))
for c in res[:int(sys.argv[2]) if len(sys.argv)>2 else 5]: print('  %s R %.0f ohm C %.1f fF'%(c['port'],c['R'],c['cap']*1000))
