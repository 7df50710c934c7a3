2000
0400
0100
7fff
0000
