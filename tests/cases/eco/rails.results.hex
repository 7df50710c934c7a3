00200206
0021ff17
00220206
0023ff17
00240206
0025ff17
00260206
00270206
01200206
0121ff17
01220206
0123ff17
01240206
0125ff17
01260206
01270206
02200206
0221ff17
02220206
0223ff17
02240206
0225ff17
02260206
02270206
