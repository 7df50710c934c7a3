2f4771444f35e156d
2f7031161f5ae12e9
2fa000deaf8750fb5
2fd5a0a18fba30c08
200f1062eff200822
2049c026f02c70445
2082aff1b066a00b4
20b67fc6909d6fdab
20e1efa870cd6fb5c
21020f9910f38f9ed
21147f99610d1f974
2117bfa961180f9f7
210b2fc801136fb6f
20ef8ff3b0ff2fdc6
20c6502a20dc700db
20925068d0ad7048a
2056f0ad3075408a7
201830f49037b0d0a
2fda513ccff8e118b
2fa17183dfbd11609
2f7141c81f8811a66
2f4c82085f5d41e8c
2f3542439f3f2226a
2f2c32791f2ef25f2
2f3112a81f2d02917
2f4252cfbf3842bcd
2f5d82ef1f4ee2e07
2f7f83052f6de2fb5
2fa4b3109f91f30c4
2fc943101fb74311e
2fe9a3026fda230af
200292e67ff732f64
2011b2bb900b82d2e
201522819014f2a07
200c22392012325f1
2ff691e3a002e20fe
2fd541836fe751b4b
2fa9811b7fc091502
2f74f0afaf9030e5c
2f39a0443f5800799
2ef98fddaf1a10100
2eb66f805ed83fad9
2e71cf303e943f566
2e2cfef07e4f5f0e1
2de8eec37e0aced78
2da63eaa1dc75eb44
2d658ea41d859ea4b
2d273eafdd460ea7e
2cebeecaad092ebb9
2cb46ef08ccf9edc7
2c81af1d2c9a5f065
2c551f4b7c6a8f346
2c301f76cc418f61c
2c148f9a7c210f89d
2c040fb2dc0acfa84
2c000fbd3c006fb9e
2c09dfb7fc033fbc9
2c220fa2dc142faf5
2c486f7ebc337f928
2c7c1f4dcc60af67a
2cbb5f12ec9a6f315
2d039ed1dcde8ef2e
2d519e8e7d2a1eb02
3da1be4cdd79ae6d3
0f0a311baef4d1258
0f2ea0ffdf22410ef
0f7470d50f4e60e26
0fad309f2f9640ba3
0ff850664fcc4089f
0033403b101680526
007ce012205970260
00b57fec1096e0016
00e5cfe120d1dfe2b
010fafd3b0fdffcc2
011d5fd77116afc67
01239fe2f11e4fcf8
01169ff8811e5fe68
00f2f01a41024008e
00c0504890d2f0372
0083a08460a630675
003c40b41063e0917
0ff290eac01550d17
0fa6f1228fc9b10af
0f5a615f7f7db14ac
0f18b19aaf3ab17e3
0eee31dc9f0601b74
0ecbd20aeedf61ef7
0eba923bfec352281
0eadb2698eb4d24ec
0eb6a2992eb0c2869
0ec722bbdebd42a81
0eefc2d8aed9b2d39
0f04a2ef8ef162ea0
0f2ca2e7df1c62f77
0f5332f6ef3ce2fa3
0f66d2e06f5d72ef1
0f8602b7bf7902cd6
0f98627bcf98a2999
0f9af2430f97025fb
0f9781e68f9982140
0f8b21808f92b1b65
0f7ba1172f880153b
0f54b09f1f6710d89
0f37602a6f48506ba
0f073fbc0f20cff26
0ede4f484eefbf802
0ea55eeb6ec35f22f
0e735ea84e8c3ec62
0e37ee66ce4b3e800
0dff2e3d3e16be4e2
0db72e2b9ddb5e33b
0d7aae281d9e9e23b
0d3ebe304d576e321
0d002e4d7d1b6e406
0cc0fe767cdbfe5a7
0c8eee93acabee7d2
0c630eb82c766ea46
0c3efed25c52bec27
0c27feecec323edd8
0c209ef1cc1a9ef20
0c233ef69c282ef11
0c3e9ee4dc2f9ee7b
0c6a3ec8dc5baedbb
0cae2eac4c88aeb9d
0cec4e751cd0ce9b0
0d3ede471d18ce63c
0d982e0fad6dee379
1df6ade32dc0ddfe4
0fb5a15c6fb0b17ea
0fd031242fc9a14b9
0fe820da3fe461070
0003b097fffd10c37
003750493020606f8
005e9ffc7048501d3
00819fbbc0666fe39
00a35f82408bcf9bb
00c0df66c0baaf6b0
00d74f4a50cacf54d
00eb3f4b00e02f489
00f0df5a40f1df516
00f08f7d60f1df60c
00cc4fb6e0e5af9a8
00c5d004e0c9ffdf0
009ff04a90b2501ce
007e909e909540630
006320e9a068c0c80
0039714cd049711cc
001441a2502c216f6
0000c1dee00391c8c
0fef922f3ff4c211a
0ff6426feff4d249a
0ff9e2a70ff7f28e5
001642ced00052b99
002c72eda01b52de4
004e9303b041e2f79
007d4300f07483051
00a402fdc08e83058
00bcc2f8a0b4d2fde
00d7e2e280c372eb5
00ee02b550de62ca9
00e4729200e262ada
00d4024c10daf26c9
00aec20ac0c6222cf
007a01c3f098b1e91
0038b1668061219bc
0ff9b11a6017f14a3
0fa010c94fc350e9d
0f460067df7320a09
0ee7e023ff16e04d1
0e920fdd9eb8bffc6
0e2bcfb2de5d8fc36
0dde2f851e08cf9c6
0d8e6f75ddbe2f7df
0d45af71ed680f682
0d0dff801d2d6f838
0cd7cfa86cf2af9af
0cad1fd32cc22fc50
0c80500c1c914feed
0c5970473c6e302af
0c4510836c56f062d
0c2c10b39c38a09f2
0c26b0dbdc2780c90
0c1e20f7dc1f60e90
0c2200ff6c18110a4
0c2f30f05c20b0fb3
0c39d0d3dc3650e36
0c55e09ffc4810bb1
0c7c705eac63f07f8
0ca470147c8c50398
0cd3afbdecb73febb
0d093f61bcec0f92a
1d458f094d28cf31c
0ff1c1684fed01847
0001c1268ffc2149b
0005e0db5ff7c106a
0022508d301a60ba4
003ed047d0309066a
005fcff05049301df
00835fad9065afd07
009e7f80a08dbf9b9
00bd9f59f0abef6b0
00db5f42d0c72f4d1
00e2af4730e09f4c9
00f60f5b60eddf4ce
00eecf85c0f47f6e6
00e1cfbe90e5bfa06
00c00008d0d3afe0e
009df05250b2602b1
007670a6d086c079c
004580f3005de0c8b
00167146202ff11e0
0fe21195cfff716ce
0fc0e1de7fcb51bb7
0f97c21aefa9c1fe4
0f81b259df94f23b5
0f82828faf83427c0
0f7902c54f7fa2a59
0f8342e9af7bd2d94
0f96b2faaf8892ee0
0fadf3037fa3d305a
0fce13147fb833125
0fdc230e9fd4a3141
0ff22301ffefc30f8
0004c2e12fff72faa
0005c2bbd009b2d66
00089287d00172a4a
0ffb223d5001d2635
0fde21e82febc2185
0fbd2180dfc811bac
0f8e9115efaf9151c
0f6850a41f8200db1
0f35d0321f53206b5
0f033fc4cf238ff7a
0ed7af5b0ee72f8e4
0ea5cefc3eb60f2cb
0e6e8ea96e877ed84
0e3a2e6e1e523e823
0e020e3d4e223e50b
0dd1fe1abde34e23e
0d941e0c5db1ce0fd
0d595e0c9d7bce11c
0d1e9e1bad3e3e171
0ce31e29cd037e220
0cc4ee412cd3be365
0c8f2e551ca98e48c
0c715e5eec80de522
0c5a9e6adc5eae63c
0c567e5f1c4dae5cc
0c594e555c5f2e55f
0c803e3c3c6eee47d
0caffe1f5c986e28a
0cf8fdfa0cdeee0bb
0d4dddd1cd1c8de78
0db56db37d7d6dc9c
0e1f8d8dade2ed9bb
1e8a1d701e5c5d839
0eccd0ef3eafc0f5c
0f0000da4eea20e7f
0f45e0b30f20d0ce1
0f93b08fdf6b009b8
0fd3406affb0b07c0
0026504010081059a
0081201ee0565037c
00b58ff8009820108
00e4aff360d1dff3c
010e4fde20fe4fe05
01279fdfc11e0fdda
01298ff481287fe8a
0111d006411cfffbd
00f0602cb10760119
00c1e05410db002b0
007f0087709f8060d
003f60bd105ce0983
0ff4e0e6301920d7d
0faab12f9fcc61090
0f72e170cf8eb14ac
0f4021a71f54418e8
0f13d1e19f1d61c4a
0ef8622c0f01d2021
0eead2613ee73241f
0efa328e5ef192767
0f0b32b49efb12a91
0f2a32e84f17d2d34
0f4a03051f3cc2efe
0f8653121f6b5304d
0fb4a30e5f983310c
0fdf83056fc573109
000542e54ff112fb2
0019a2c2a00cf2ca9
0024f281c01822a03
001f1231c01c825ad
0008d1e0e011920bb
0fe8917f1fff31b61
0fc1011eafd741496
0f7eb0b92f9ed0eae
0f3b604edf5c00767
0ef07ffb9f1b20247
0ea93fa8fec65fc3b
0e4ccf5aae7a6f7d2
0e05bf316e32af451
0db73f14ede09f27d
0d74ef0f1d939f111
0d27cf258d465f197
0cf2bf421d003f34f
0cb28f74dcce7f60d
0c88ffb4dca3ef95c
0c66dff5ec6fffd57
0c3e00397c4b401a7
0c2220757c36c0599
0c1c10b00c2050903
0c1620db8c1150c96
0c1b60e36c1490e69
0c18e0e53c1a00eab
0c3f10d60c2a00de2
0c5890b2ec44e0c53
0c7d0077dc6af09b7
0cadb0334c89a04f7
0cd03fe5ecbb80114
0d0b0f92acef0fbb6
1d383f44bd1e4f654
0f3b61406f35e1594
0f45110a8f4b011f5
0f70e0d10f6130ebd
0fa82098af8d30b3a
0fe0c067efc2f07f4
002df043e008804de
006cb028a055b032b
00b5e015808fe0121
00e5d00ec0d2a00dc
010ad002a1000000a
011fafff21224ffef
0128fffe012adffde
01170005311f4000f
00f17019610450096
00c4203c00d920293
008d806bf0a8a051a
005ee0ac00775081c
003470f5c04a80cf7
000da14b6023911b1
0ff5b19ee008b16f8
0ff681e6cffbd1c23
0004e23d100112139
001702716009924c2
002f92a890265292f
0049d2ccd03f12baf
005f02ec4054a2da7
007782fe906652edd
007963044072a3014
006aa306b075e306e
005c930b7063a30eb
0045b2fbb04d930cd
0024e2e4902c42f3f
0ff7e2b7900952d26
0fcb9286bfe302aa2
0fa7923f8fbda2614
0f8491dd0f94e209e
0f69f17d0f6be1aed
0f4b4104ff60613a0
0f44908bbf42c0c5c
0f31400d1f3cc0551
0f212f935f2a6fd17
0f028f270f121f5c8
0ed86ec21eee1efcf
0e971e80fec0cea1a
0e4eee539e781e6ee
0df79e4d0e25ee463
0d957e5efdc43e4a5
0d332e952d6a0e73b
0ce3feeb3d073ebc1
0c95ef542cb7bf1f7
0c681fcacc71ff8be
0c41b0490c52c0076
0c24b0a9bc3de073a
0c29e0f61c31f0d7f
0c267131ac34211ad
0c37714dac361141e
0c3d01384c426149c
0c4db1039c3ef12f4
0c5af0bc4c5380e7a
0c77f05adc6e408c0
0ca70fe06c86f01cc
0ce4cf555cbeafa34
0d2f3ee08d038f191
1d932e611d612e900
0ecf20eddeb6f0f38
0f09c0d5fee5b0e54
0f4cd0b48f1f50c3c
0f8fd0932f7270a20
0fe8d0650fbfa07f7
002e103e1006004d4
007d500e4055e0276
00baefeb40a10ffe3
00e25fc9f0ccafdc1
010bafb890fc9fba1
011d8fae11125fb3c
011b5fc0211f4fbea
010dffdde1164fc2a
00f7b003f1027ff26
00be8042a0de901f8
0086b07210a5b0543
003d20abd067f099e
0ff2f0f1e016f0cdb
0f9f91209fc8b10b5
0f48114ecf6f21381
0eeff1786f1ae1627
0eb391a36ec8a18a1
0e79b1c64e88c1b5f
0e5831e9ae6151e20
0e35321b0e4482020
0e3f62500e3ff22c2
0e5bb27efe4722609
0e8cc2ac2e70a2923
0ebbb2d74e9c02baa
0f0062ee7ee4a2dd2
0f4292f1ff23a2ea3
0f7a42e26f6502e9d
0fb0d2bf9f96d2d0c
0fcd82849fc142a2d
0fd6a23cbfd5225d1
0fcf61e52fd412137
0fb5b17ccfc631b91
0f9471185fa63153d
0f6a10a67f7be0e09
0f3850315f53006af
0f0a5fbacf1b5ffb9
0edfdf411ef3af808
0eb97ee08ed06f0ea
0e980e7d9ea45ea6e
0e7c9e32ae8ede4d9
0e59cded1e706e0e4
0e22adc55e446de01
0dec5dbafe0e5dbac
0da97db09dd0bdadf
0d672dc8bd882dbcf
0d1eade12d428dd53
0cd0de19acedce0a7
0c8f5e59fcacbe3ec
0c518e8c7c6dde7e5
0c31aed7ec42febf7
0c1e4f100c1e5ef90
0c200f262c1d1f23a
0c300f366c262f32c
0c592f2dfc3c8f32f
0c8d8f0cbc6ecf1e2
0cc80ecedcacceee5
0d15ee904cf3deacd
0d758e442d45be72e
1dd92e03fda8ce1f9
