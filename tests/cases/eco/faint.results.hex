00200130
0021013a
00220130
0023013c
00240136
0025012f
00260139
00270128
0120fd99
0121fd9c
0122fd9d
0123fd9e
0124fd98
0125fd96
0126fd9e
0127fd91
022001cc
022101d7
022201d1
022301d2
022401ce
022501d0
022601cf
022701c5
03200464
0321046a
03220462
03230468
03240465
03250465
03260468
03270467
0420ff33
0421ff39
0422ff33
0423ff33
0424ff3c
0425ff2f
0426ff33
0427ff2e
052002c8
052102d3
052202cb
052302de
052402cf
052502cb
052602d4
052702c1
