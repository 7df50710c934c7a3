2000
0200
0000
7fff
0000
