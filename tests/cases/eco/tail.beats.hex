2ecbc195fee2c1006
2f6602027ef841e61
2078f207eff5e2063
20c2821bb0c44210a
200fe20ce07bc21d7
2f6071bc1fa751e9b
2f3ed166cf43018eb
2f0c210cbf35b13fb
2e45f0576eb7e0c09
2d8d0f67ddd60fdc5
2dc73ef72d85cf159
2ee34f30ae443f08e
202d3f28bf8b5f471
21569e3650c57ec7d
224fcd4461decda1f
227c8dc9f28ead4c6
212d9fac72055ea69
2f00013d7018409ab
2dbe7171ae2661801
2e6ce109bddbc13ae
2023c1150f42f0fc4
2155914a60dda13b9
218d40b5e18a71215
214bbf6ae173a017e
20ceae7781170ed6c
2ff49e5b906c7e535
2f12ee8d5f78ce768
2ed60e985ed9de967
2f2e2ec75efb6ea37
2f4a8f5c0f4eff084
2ef5bfe66f242fad7
2f0eafe45ee45ff8f
20156f6d8f7befb20
310ddeb6d0acbf1bb
00d4503db140cfe77
003a314cd08190bc2
0f9d5221cff051cf0
0ef1b1f2af44922ee
0e9720ed0eb3d17d0
0ec85006ce9fc0666
0f3e8fe22f030fdc6
0f81001ecf6b80027
0f6b1fe36f7e901a4
0f3aaeed4f511f798
0f29dde1bf2d9e5ae
0f286d91ef2a6d9ab
0f0bde200f1e9dc3c
0ee02efbfef46e8f8
0ee18f99eed7df564
0f276ff81efddfcc2
0f76e0653f53d0291
0f7a30ef8f85d0aaa
0f17113e4f5391256
0e814100eecd9131d
0e052063ae3bd0b61
0ddaaff81de3101e7
0e284022bdf04ffa2
0f0790aafe858064c
005b20e6afa870dd1
01a1b05f110bc0bc1
021f1f5622041fdef
01669ea991e92ee4d
0fd20f1e00aa0eba4
0e6200a5ef037fcac
0e05124b6e08e1895
0edd12e78e5272c7b
00273217bf8542a74
00e2209ad0a2b15a8
00a4bfb370df60032
0feec00e1049efb9b
0fb141272fb390956
007901c34ff42197c
01f72113312df1965
034b1f7b02b4e0520
03c32e4543a72ebd9
035f7e8393a5de2f4
02a6b01863045f329
020741c41251d1047
016ea22931bfd22d9
0080b0eb0106c1b65
0f2edef3afdedfef3
0e081dadfe885e276
0ddebde2ddc95d987
0f06bf2dee4cbe75e
00df806f4fefcfe25
022590beb1a960bbe
01ded00a2239d07d6
00288ef341233f7e0
0e320e335f1d1e801
0d53ce1aed913e129
0df87e7abd7cae427
0f4bbedcaea21eb35
0ffe5ed51fc9feea3
0f73ce4d7fddfe9de
0e3e8daa3edc7df4c
0d7cdd9addc01d859
0dc53e8f6d808df46
1ebaf03a7e36ef5af
20ced02db0de4f9c4
20e5a168c0dad0cd4
209d0233f0d581e7e
2fcdd20c203f223fa
2f1741329f6301a99
2f0990758ef960c45
2f73704c7f39f04f9
2fa5205dbf9d50594
2f3e4003bf83a044a
2e894f29cee44f9f7
2e111e71ae3f1ebca
2e0d8e7a7e021e5a3
2e4f9f30ee2a6ec8b
2e9e9ff49e76ef9b7
2ef8c0544ec8b031d
2f6f70765f30e0661
2fe430c02fae60921
200b4141200630fde
2fb2019fafeec17b7
2efaf191ef5c91a69
2e52c1401e9cf16af
2e2fe10fbe2b011ef
2ecb911a2e6621118
2ff770faff56a118c
2124603f009900b36
21a8af04d1842fa7d
2131ae1b518b6e758
20139e65d0abee117
2f2090064f869f146
2f0d22140ef591158
2fdc93374f6092d53
20dd62b6b065632ad
2143c115412c21f69
20daefab612430432
202d2f85207f5f69f
2000e07b7ffd7fec4
20a4f158603ba1042
21b080ee91299155f
226c3f2d3221d02bd
227ded3b32890e215
2232ec80925a4ca71
221fed7b221b4ccd2
22735f60d2415e667
22a8f0d4529f303c3
21f9d10112770115d
202ef02ac13130a89
2e0d3f469f148faa9
2ce21f122d45af122
2d813f7edcf67f3d1
2f89dfe94e6aefbf6
2196cfd110aa0fefa
2239bf544224af978
21021efbe1d28f1b1
2ec98f206fee9efe6
2d0ecf90fdc5ff56b
2cd82fd3bcbe1fbea
2df23fa93d4affcb6
2f25ef3f2e9fcf767
2f43eeeb2f61cf0e3
2e2c9ed79ed37ed8f
2ce84f03cd798ee5d
2cb41f76fc9f4f332
2de2703e8d26afd0e
3fa4312cfec440b75
00e9202670bb4f94e
01591145b12910ba9
012761fe615cc1b73
003c91ee80bf8210c
0f620144afbe51a39
0f4390a3af3910e90
0fa640725f71007d4
0fbcb0728fc68074e
0f1cb0274f81705b1
0e2c3f862ea27fdb5
0da01f11bdd12f3c7
0dbf5f3dfd9c7f120
0e411fe55dfb2f8a9
0ec49077fe85f039a
0f36b0a2cefde099b
0fb6409e0f73a09f1
0037e0d05ffaa0ac5
006ec148306241077
001a01b35056a1857
0f5a81cd7fc0f1cb3
0eb251ad2ef9c1c07
0ea9418c1e94619b0
0f63b15d4ef1617b3
007ce0c6ffef1124b
01424f9d40f4f0418
012f8e547156eeef1
00594dd5e0d49deda
0f6deebf3fd82e1c6
0f36d0b8ff332faa0
0ff1f28f5f7aa1bf1
01137310f08473062
01b75202318122b27
0168105171ace127a
00884f5360fcefab2
0ff83fa4e0290f551
004930a730037023e
013b410f00b9c101a
01feb00d21b010bc7
01fb5e0b82180f19e
0161ec5901b65d11d
00fc5c12b11b3c000
01636d4451148c87d
02534ef9e1d7ee225
02c9901e52afcfa9e
01e350530287c0532
0fbea00a90ea7032d
0d8e7feb9e8f0fef0
0cbd5022cce9a0005
0dd0f04a9d1000418
0ffb3ff13edac030d
01b09f2c60fcbf942
01c76e9d11f7aed23
00407ed6412afe9d2
0e30bfc0af32bf3eb
0cec90a0cd64b03fe
0d1530c44cd490cf6
0e2f2027dd9530863
0f0f1f6d9eb95fc22
0ed23f351f18ef3c1
0da3df90be4aef552
0ca0a020ed07afd8f
0cdee0974c8e9060c
0e72b0f4fd8970c75
105fb149cf72c1218
