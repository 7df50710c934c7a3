00480001
00490001
004a0001
004b0001
004c0001
004d0001
004e0001
004f0001
01580256
01490268
014a0269
014b0267
014c0268
014d0268
014e0265
014f0265
0260fb87
0251fd28
025afdff
0253ff55
02640091
025501d9
025602ae
025f042c
03480001
03490001
034a0001
034b0001
034c0001
034d0001
034e0001
034f0001
0420e967
0461017f
0422fb61
0453faad
0424f204
0425f05e
0426f7df
0427fcd3
0558fed0
0549fecd
054afed1
054bfecd
054cfed4
054dfecd
054efecc
054ffecc
06580127
0651017e
0622fe9f
0653fd8e
06240204
064d0205
065eff33
065ffdc8
0760062b
075105b5
075a0633
074b062c
075c05c2
074d05b9
074e05b8
07570640
0850002f
08490034
084a0034
084b0034
084c0036
084d0034
084e0033
084f0033
09480000
09490001
094a0001
094b0001
092403f6
094d0401
094e0400
094f0401
0a60fc0f
0a49fbf3
0a4afc01
0a4bfc06
0a4cfc11
0a4dfbf5
0a4efc01
0a4ffc0e
0b50004a
0b510229
0b620315
0b530478
0b6405cb
0b550723
0b5e080f
0b5f0970
