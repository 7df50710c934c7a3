006ae120107011030
001b81168042d1278
0012406c900d30dc9
0fdbdf2fa00c1fd0a
0f09be9b1f7c2ebce
0e9c9f1a2eb35ec72
0f17cf888ec80f636
0f95ffb68f63ff969
0fd960a00fb4a00dd
006111c7a015e146c
009f21d6c099b1f7c
00346154506fb18de
0096d16d202fb14bd
027ed18d616df190e
03f3a0fae370c1541
0358c088b3e4f0abd
01a090c072854096d
0001610340c8b0e92
0e9ae1307f45a1162
0dc9915d9e1501516
0dd4309a8dbbb12a3
0de90ec67deccfbb1
0dae0dcf5dca1e0d9
0dfa2ec04db95e18c
0ea940157e59cf7ef
0e9ff076bec150665
0e6a001d7e6e805a6
0f5bcf38cebbafbdc
0099ee28c0131ea16
00925e8510c26e0fb
000260dae03cef86d
004f6318800a1226b
00eca38800aa938a0
00cfd2d5b0f9533e2
0019c1d8907ff2601
0f2d308edfa5f1390
0e98dfaf0ec60ffe1
0f7f5ff1aed0cfb25
0194504ee08540381
02705fa7524de01aa
0120be9bb1f81f1b2
0faf0df0c044ae39b
0f947da0bf7b7dba2
00091e443fce5dc3e
0089b0379041af247
0162b1ad10ee412b2
01df2108f1c0f197b
013a7fdbc1aba054f
005aa04ed0ba8fd9e
003331b6d0308105c
0069224ca04b222ae
00d821bff09292232
01abe089a13e71328
01ce9f59a1ecdfde6
006dbf6b21420f29d
0f2b90e90fa080120
0fb5f219ff3891a85
00f5a21b30637234b
0123d1fa9139a1fef
003751d1a0c5c1fc8
0ebee05b3f8771494
0d425e295defef35b
0d187d522cec8d7f1
1ebe3dd67dc5dd84f
20c2e0edc0d4d0d36
207170e5f098e0fb9
201e8018704f5098b
2f4def20cfc8ef89a
2e6b8f348eca9f045
2e7cbfd34e515f8ae
2f242fe21ecfbfeda
2f9e9fff3f65ffd97
2052e0e63fe83061a
21342193c0cfb15a5
2128715cd155118b2
20a2212160d4e1320
2177510600d1d11ed
23564033e26990b77
24000f3863ebefa1a
22ef9f5ea39c9f20e
216d1050c22b3fd23
2010111c10bab0bf1
2eed71cd6f710174f
2e67f212ee95820f9
2e1f20fd5e4c11b68
2d654f4f7dcd60178
2d0beef15d143ee5a
2df76fe69d60af592
2ef120bcfe91b065e
2ecbf0f59efc20eab
2e9eb0839e9b00d90
2f554f1d0ee67fe98
2fed8deb0fb8de582
2ffabee34ff6ae15a
2093416ae027d01f1
21bf02efb12ab26b5
223552c6d22022ff4
219e4227f2032276d
207ae1794118d1d7a
2f2230a1bfcbb10bc
2e9e5031feabe0552
2004d017bf1800293
21f1df752119ffdd8
21dc4e8f623a7ef87
2003fe43a102fe549
2ebd4e2adf32ae3f2
2ed08df4aea52e067
2f9f1eb60f26be265
20f20066203aff8d0
221fb0f7d1a420ef9
21ee4feed23ab08b5
20d19f6f31601f7b1
2079c081d07d6fd49
20fb11bc60b22136b
214e81e5213171f78
2185f0fb9164418d9
21c4ff7aa1b0603fb
21284ea9219d0ee04
2fe3bfb9f080bef68
2fb3018b7f9360b33
20e16201b03441ff9
21d4f173a17ac1bc2
21abf17631e2f15b6
20828186c13741984
2e623071bf8ad1200
2c686f12bd3d0faf8
2c944e96ec290eb8d
3e820e692d7cee87c
0102509ef112c07ec
00a9f08e90d510b12
0fe20fd5905ae042c
0ebdbf762f536f8a2
0e34900dbe54dfb1a
0eb3a06ebe5e105c9
0f4a701f9f07004ea
0fd430382f81a0166
00f7a0d6e056c08bd
01d210f0618cf1000
016ef0ccb1b670ded
010770ce211ba0cda
02184013716c30992
03610e78d2e2ef52d
0339fdba03789de48
0232ae9db2ba9e055
0131a01451aeaf639
0043d147b0bcc0b6d
0f8fa2463fdac1d32
0f395268ef6212884
0e58a14afee3d1f56
0d11d02b1da58097a
0d0d80460ccf7011a
0e7dc0cc8dac208f5
0f64a12adf20a0ff5
0f2661614f5c2144a
0ef0b0bd3ef9e1384
0f190ef64efc2fe75
0f2e4e134f1bce3e7
0fd09f856f616e916
0189e17c209b209c8
02fa120b226661f4d
02ff3197d32521d3b
0205d151729171775
0099d11a3161b13b0
0f2510e49fd870f90
0eefb09a2ec490c3a
00837fc39f9b304d2
01b3de71b1577f20d
00becdfbc17dae053
0eef5e8defcc5e40c
0e0d1ec23e510ec76
0e4d0e90fe059ea18
0f935f36fed04ecaa
0178102e008fcfc20
025d0fe08223e03b0
016b7f0ea20d6f6f0
00697f5da0bf0f093
00dd20961074bff0b
01bc215841644112b
01eb811971e7c1557
01bb3ff931d2b0a15
01429e9131924f313
004a9e8240cd0e41f
0fc49050efe26f461
00a151b8900c213f0
01da91494145c1b09
02463092a22a90d53
01f3b0d96236609c5
0093f13a5172a11da
0dfb30e17f59e123c
0c07c068acc970993
0cabdfd39c0910290
1e5f8edced903f5a5
0029812a2033e10d5
0fe41123500e912f5
0fe8909c5fdbd0ee3
0016bf59500e9007f
0f824e71dfe0bec46
0edfceb5ff23de6e8
0f249f447eea0f089
0fa27f93af6d9f6ba
0fb3205dbfb18fd67
0fe1e1b19fc2b110b
002eb1fdd01712006
0ff2716c101e01bbb
00171175dfddb144d
01ba820b60c4d1c5d
038291f4e2c4b224c
0355c15c03b611a99
01ab1118a28fa133b
0ffe710140cb61188
0e8dd0d91f41c0e1a
0d9db0d9edf6d0d4b
0daa5047dd7d40ad3
0e35ce94edf62f870
0e48dd58de52adc60
0e4fde111e3d6d826
0ea7bf989e7b2edf4
0e9bc0207eb770083
0e60bfd09e7250077
0f50bf325ea63f87a
00d98e66e0233ecd7
01056e886135ce42f
0ff14072d0863f46a
0f8b12d4cf95c1bcc
000ab3b08fbca380c
002e9314c02c537e0
0fbd12007ffef2961
0f27209a9f7591542
0eb43f6e7ee4afdc7
0f4cbfb1becbbf5c9
012210a2302290317
0270e05d8209e0b20
01aa4f1ab249ffc70
0049ce05b0e60e7a3
00157d99e00b8db83
0068de20d0481db17
0077a000e0753ef44
00da71d4c090f1101
018881a0113892064
0152a04c119720f0c
0063a03b90e64ffe7
0fd33180500790d55
0fd5624e7fbfd20ed
004722035ffde2420
015c211700c1b194b
01f81feda1cf40832
00d15f7661a17f8f0
0f1b107c7fe52fd22
0f1381da1edb013bd
004c3248cfade230a
00b1623230af623ec
0ff241eac069a21e3
0eda2067ff69215f0
0ddddde1be592f2c9
0db4acae3d96fd069
1eff4d72fe2cbcec2
