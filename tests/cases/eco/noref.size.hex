00000100
00000010
