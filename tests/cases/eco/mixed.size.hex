00000340
00000060
