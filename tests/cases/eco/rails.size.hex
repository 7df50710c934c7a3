00000100
00000018
