00580136
00490134
004a0133
008b0133
004c0134
004d0134
004e0133
004f0135
