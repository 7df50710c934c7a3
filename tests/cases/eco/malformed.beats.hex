2ed3409a9fcd907bc
2d4fa09c6df1b0a9f
2d0420183d00d069b
2dba0f820d495fbf5
2ed1cfd0ee41ef81a
2fd7e1326f5d906a8
2052a2a8a02fb1ff2
2fd3433b4033a3145
2ea592e6ff438326b
2dd282136e2022897
2dffb0d96dca21838
2ec7cf63ee5cb01d3
2f96ee71cf30cecb8
208c3eb0c0061e691
21d63fd7a12c4f354
22b6a103e2679078f
222391bf82a2f1704
204ee20be14d81f47
2eb451b3df6081fae
2e7dc07b0e67a1308
2f7adefe4ee3dfb12
20bcae7d4021ce8e2
21799f6a61353eceb
212a10d4b179e0263
2f9cd193808711538
2d79416f1e8961981
2c1990ca7c9ca1277
2c45afdf6c00005bd
2d684ef23ccaef5fe
2e786eb6ddfceeb1b
2f338fa34edc1f0b6
2fd9410b2f88505ce
202f81aaf017f1835
2fbdf10e8010f17e4
2ee56fd88f4d70785
2ec08ec65eadcf441
2fb1de2a0f1f3e65d
20cede54004fee1f4
210abf9001107ed0f
205b115c90c710775
2f67426d3fdf22104
2eb86206bf0182656
2ea580dd1e9621752
2f6c301a4eedb0636
20b81002000fafff4
2182701b613eb00f6
211f0032a17480251
2026d06680a1e0496
2faea07a9fd0c07d1
2fcdeffc5fb6e0505
2fb50f198fd3ff8c4
2f1e8e8bdf719ebe8
2ec18e8feedade817
2f263ea36edd8ea0f
2fdc3e7b1f842e931
203c0e7f901b4e6ee
20446efde045aeb29
203b4f884040ff4c6
2009cfa3d02bcfa4d
2f905f848fd31f934
2f2c9f8aef52af825
2f443f875f28cf919
2f92af36bf6ebf65b
3f8dcf1d5f9ecf13f
0f11c04d700890783
0d76dfd57e2b9016b
0d107f468d12cf9c0
0dcaeedccd530eff9
0ec57f3d3e4e4ee21
0f6a50b9bf2c8fdeb
0f9082638f89a1a2f
0f01e3090f5eb2e71
0e01d287fe8492e22
0d4b51886d935209d
0da9706c0d5c20f30
0ec89f3a9e2e3fd51
0fe9ce6cdf649ebf6
00c2eeb6605a8e680
01a3f019a1335f4aa
02421193e204f0e6b
01c1c24a12327213f
000c522861017245c
0e68d16a2f1c61d93
0e3bc0457e1cf0e0d
0f7fbf0d4ebf0f9d7
00f5eeb7304f4eb63
019a0f9c9167ef06b
011500ee917ad0550
0f8d2167906a31552
0d8090ce6e8581384
0c23cfbc4ca930433
0c48bedf1c0a1f481
0d935e477cdd2e8c6
0ec99e364e433e22b
0f50ef18ff26ae886
0f7d20ad0f629fe11
0fa431a3af97914b9
0f7ed122bfa411901
0f10dfcc6f4ec08be
0f115e992ef3ff258
00022e24ef718e40d
01258e7eb0a66e3d8
0142ef9e015a8eee7
0033811dd0da60601
0ee532145f7e91bdb
0e3411be5e74d2197
0e532097fe268132f
0f2e7feb4eadf0296
006d1025ffcdfff49
0152d08b40fbb05e4
012cb092b16380996
0037507230b26081c
0f8e30646fd030685
0fbe000adf94a047d
0ffc4f3deff00facd
0fb66e6c2fecaec8f
0f45ce378f729e43f
0f811e6b2f44fe4d7
003a1e874fd5be82d
00a66e9560817e886
009adf0380addebfa
00667f8bb07f4f4f4
002fbfb460523fb71
0fd2af74f00d3f96e
0f682f4d8f9acf598
0f612f57cf4dff50a
0fc71f32ff905f488
1fe62f010fe9bf07d
0ecb11840f9030f31
0dc481f3ee2c81da1
0d898155dd8e31bd2
0e164090adbd30dfb
0f6d109a6eadf0700
0100a173903960f9f
01c4d264e18b21f7b
012d330371a422bfa
0fe7d32ac09383247
0ef5729c7f5bb3007
0eb0e1316ec2c1fbb
0ea4ef9a9ea7a05a0
0f0bceae8ec49f024
00562eaaaf938e9d7
020ddf1451379eda3
03009fb3a2b6ff50e
025510caa2dd50361
00c2f1ec118de1665
0f6182006ff77228b
0ee070989f0011666
0f3c9ee49ef4cfa92
003a7e536fad7e674
013fff27b0ca2e972
0144a0a9116e8fde3
0fe021fa70bb71562
0df6c2b3aee4826d0
0cd612832d38f2c21
0ce5d15b1cb80207d
0d7ef0126d2020a37
1e654fb7ede50fbd2
0f721030603700ac8
0df56f1e9ea20f9fb
0d750e588d8beeacf
0e242e075db25e213
0f07de8d3ea7ee2ca
0f3f8ffecf3a7f2ab
0ecd21b6cf1740e54
0e2432777e7972403
0d5571deadc1124ec
0ce9b0a64d131143b
0d677faebd033017d
0ebe6ef9fe006f4e4
003e5e8f7f899ebb7
01164eda90ba9e900
016a603f81440f6d2
018a81fca17dd1291
010bb2c9d15fc299a
0fa2f247606e22b0e
0e2e110a9ed891af4
0e099fcc9de8b0698
0f721f039e9fef56d
01153efef05b2ee3d
01ae9ff4b18e9f642
00f7d121c179e0936
0f72b14e504831642
0dc570271e9710e4d
0ca07e9fdd141f5d3
0cbc2da50c888e01a
0e05ad726d565d7d5
0f60ddb76ecd0d872
0fbbce994fafae12d
0f5ff009ef9e3f49b
0f19313b6f3090c33
0f0fc1246f0f9162a
0f2fbfd04f1f8093e
0f80ce8b7f408f16a
006eee39afe08e3cc
017f8ecfd1014e6ca
018cafd861b0bf506
003b70ea5100f0645
0e7d2181df4a214d5
0da9e127ddf6c16ec
0dfcc0250db9d0aa7
0f003f968e76ffc01
001c4012df8f3fbd4
00ee80e1b095f087f
0105710b9116411cd
0043109a00afa0d92
0f83003b1fd190659
0f99300c1f738027f
002e4f813fe24fdbe
0061dea0805f7f15b
0018de25003c8e4b5
0004fe382ffaee177
0098aea53043be70b
011acee1c0ea2ecad
01048f3341225f0b0
00a1dfa8d0d6ef6d7
005d8fd190758fd06
00206f8680475fbf3
0fc86f332ff90f54c
0fa2ff210fadcf18f
0ffcef2c2fc65f27c
104d0f0a60340f1f3
0f9f8040204330e1d
0e596edb5ef4af8e2
0de28ddf9dfade4aa
0e8acda25e17fdae1
0f51fe321ef11dd10
0f56ff923f788ecb9
0e94f12a0eff50698
0db441f8ce2151c46
0d12e1669d5a61d52
0cd80019dcdfc0bf4
0d586f28dcf91f93b
0ec4eec7de00cee93
0056aea16f97aeaa0
013f1efb90efceb78
01533051b161cf883
01142214e1423137e
007522f800d8f2b01
0f54224e9ff5e2d53
0e1a00cfdea8219da
0dffff851ddcd0122
0f655eea5e90cf1c3
01225f2d905bdef64
01b49026d19a9f9de
00e2e141316e60b9c
0f640145b028d1714
0df27ff43e9cf0c41
0d1cde179d6cfefa9
0d49bd051d0aad6c7
0e79acff8dcd7cec9
0fc87d8aaf330d3c7
00245e6da0211deb8
0f872fb41feaff038
0ee170e5ef1d205ef
0ecf51004ec5e11c6
0f25dfd85eeef0804
0fbc7e943f6f9f210
00ad7e4f402a4e472
01a32f1181313e99b
01ab201251d56f900
004270d5411dd0829
0e6a811baf4a1112c
0d7ce0a8ddc8e0fbd
0de30fc5ad8b1040b
0ee74f57ae613f73d
0ff56ff57f7b5f854
00a590f6805b70764
00c2a14d50c511422
0034a0baa08a9110d
0f8eb0323fd3b0692
0f820ffccf6d700bc
00308faa5fd16fde8
00af0ee3607f7f4a1
00925e40d0a97e815
006c7e3d20758e23c
00cb6eb69090fe711
014f2f1d5115def28
0142ef6b51583f424
00c70fc8b106ef93e
00675fee608e3fe80
0044dfa83059ffd96
0005af2e70214f67a
0fd90f0bafe50f179
0015ef277ff01f20d
00848f30e053bf313
0f9f8040204330e1d
0e596edb5ef4af8e2
0de28ddf9dfade4aa
0e8acda25e17fdae1
0f51fe321ef11dd10
1f56ff923f788ecb9
0ebd90d16fb4308c4
0d5a20feddefd0fbb
0d157075bd1090ceb
0dc10fd19d5c5019e
0ef0d0123e4b0fd1c
0021f156ef9050a4b
00c222a6f0913217f
003e433540a823116
0f01730c8f9fa33d5
0e1d224b7e74f2b9d
0e3791008e1221b29
0ec0ff6e8e77702f2
0f703e7d8f140ed2a
00767eb4dfe46e733
01ebdfa98134af203
02e560af628bd02f1
023be179c2c2d11c0
006cd1ff216511cb6
0ee581cf7f8bc20be
0ea1f08dae91314fa
0f736ef63eedefb5a
009ede71c0026e827
0166af51111aeeb84
012be0c2717530137
0fac01abc09641552
0d8cd1d09e9e21ce8
0c382154ecb381a32
0c5be05d2c17a0e2a
0d618f46fcd39fc3f
0e61defadde67f01e
0f405fe0eeccff4f3
00164127efae80932
0070219ba059c1885
0fd0c0ffa03fa1665
0ecfefe7df49b07a5
0e9b4ee67e928f5ef
0f8bfe32cefcee7d5
00a06e48001fae1b3
00ef7f9280e8bec17
00801174c0ceb08bb
0fb2d285101d7226a
0f02d21dbf4f62773
0ed3c0f7decc518db
0f8d7026bf1080750
00d3dfe1a030dffc9
01862fe471515fdac
010a800d1165afe99
0021306dd097103ea
0fc710868fd650867
0fca1fe8dfca0049f
0f815f193fba7f81f
0ed92eb46f32ceca2
0e8c6ec41e9dbeb8c
0f042ec54eb5ded2a
0faebe7d8f578ea1f
0004ee880feb5e738
0019bf09b015ceb41
0023ff8b10287f531
0fe8afa0a01bbf9fb
0f71cf93efb41f9a4
0f1bdfaeff3b8f9f4
0f3cbfa4af175fb75
0f763f40bf5c7f759
1f674f410f7fbf1e7
