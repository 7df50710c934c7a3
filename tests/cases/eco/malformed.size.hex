00000164
00000018
