00600101
00490101
004a0100
004b0101
004c0101
004d0100
004e0100
004f0101
