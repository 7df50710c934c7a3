2000
0200
0080
7fff
0000
