005800fd
00490105
004a00fd
004b0107
004c00f6
004d0107
004e00fb
004f0102
0160fe67
0149fe67
014afe67
014bfe6f
014cfe71
014dfe5d
014efe6f
014ffe5d
0260fdc0
0259fe62
025aff2c
025bffb8
025c0027
025d010c
025e018c
025f020e
036001db
03590152
035a00aa
035b0040
035cffe2
035dff2c
035efebd
035ffe4d
045800b0
04590171
045afe6d
045bfea4
045c00a7
045d00ec
0466fec0
045ffe82
056001c5
05590092
055a01b5
055b0188
055c0097
055d01c8
055e0180
055f0094
