00000080
00000008
