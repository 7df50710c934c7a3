00580198
0049019a
004a0196
004b0197
004c0192
004d0197
004e0197
004f019c
01580399
01490399
014a0393
014b0398
014c0394
014d0395
014e0398
014f039a
0258ff35
0249ff34
024aff35
024bff2f
024cff2c
024dff30
024eff35
024fff33
