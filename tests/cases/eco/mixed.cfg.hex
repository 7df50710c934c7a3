2000
0200
0100
7fff
0000
