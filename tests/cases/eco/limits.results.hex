006001f7
00490200
004a01ff
004b0201
004c0200
008d0200
004e0200
004f01ff
0120f2bc
0121f919
01220294
01630b11
016406cd
018d06cd
015e0071
015f0b85
0260f675
0251f6f6
025af7b3
0253f860
025cf963
028df963
025efad0
0267fb8c
03200969
03610fe3
03221200
03231200
0324f805
038df805
0326ee75
0327fd9a
