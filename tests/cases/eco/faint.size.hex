000001c0
00000030
