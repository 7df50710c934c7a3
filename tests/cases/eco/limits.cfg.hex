2000
0200
0080
1200
001c
