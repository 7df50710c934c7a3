201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
2fe5dfc1800017ffe
201a303e800017fff
3fe5dfc1800017ffe
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
10000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
10000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
00000800100008001
000007fff00007fff
10000800100008001
