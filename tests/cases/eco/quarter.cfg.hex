2000
0200
0040
7fff
0000
