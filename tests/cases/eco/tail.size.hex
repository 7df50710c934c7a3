000000e2
00000008
