00000140
00000020
