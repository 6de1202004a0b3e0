strash
&get -n
&fraig -x
&put
scorr
dc2
dretime
strash
&get -n
&dch -f
&nf -D 1000
&put
topo
buffer -N 12
upsize -D 1000
dnsize -D 1000
stime -p
