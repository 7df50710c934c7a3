0060fe02
0049fdfd
004afe00
004bfe00
004cfe01
004dfe01
004efdff
004ffe02
01600332
01490333
014a0336
014b0335
014c0331
014d0335
014e0335
014f0330
