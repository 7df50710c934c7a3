2c99bec49c4800858
20202d4c4e22cd8f7
21e93eca919bcde10
2f58df78f0f91f6ea
2d53aeb33de43f0dd
2f4c002f8de58efd9
220e33c7f0e3d2046
223b2443d27ae4af4
20e34080f19b92a61
2f454ded4025aeb5e
2cd3ff5eae227e48b
2b72b11bcbbeb07fb
2e6d90a78c5b210e6
233200cd710b806fe
22bc12d733e8e1bf1
2cb8f3320ffff378d
295380521a2d01ff9
2cdd4e00ca692ed12
219dce76ef9e6dfdb
21ae8eee42464ee78
2f5b6e26c0740e8c7
2f459f35eeedce44c
21199278401f70d0e
22af331321f4e3656
24320f784369818db
25002d35b4db0dc2f
227d4fe1743e3e0db
2de5531cd01dc1d92
2cf1225a3cac033c0
20cb6ffe8e91a10c5
230fffd1b2928f987
2ffac0977209304b0
2c89e03e5dd6c0862
2d9000733c86101e8
2fafb1fffee711360
2e1a617e6f65823bc
2b031dc68c633fd25
2b051bd2da867c339
2d679ef55c27acdf7
2eee52ea4e5d51416
2fffc0018fffa001b
2ffff000cfffe0011
2ffef0010fffa000c
2ffd00012ffe00014
2ffc8fffcffc7000a
2ffe8ffe6ffd5ffee
20004ffedfffbffe6
2fff5ffff0001fff8
2bdc4ef72cf07fda8
2dcb7ca09c280dade
22181c8fd018ec3fa
2291dda453000d31e
2f76ad14e1276d958
2daf4c55be2fec848
2e8ecd78ade84cb98
203ecdf63f5bbe0dc
22dc0bac115c5d0b2
26588aa4b4a9ca9d1
26cc1eb2273fdc1cc
21cbe35c04d5c17b1
2c2fe1e6fe952389a
2bd68c0ecb42cf103
2f0f990c7d5f39dff
30e67abfa0485982d
0cb14e374c6240000
003b7d2dfe347d282
026b0f32c1dcee132
005c0fa3e1c52fd76
0e1c1df32eecfeca6
0ed72ef4ae271dde3
004dd3547fb2f1057
0075f5388081f4f3e
008c01f1c06df40c0
0074ee3550abcfbff
0e24ede84f9b4da5f
0b783f15fc85de875
0d25ffc1cb9f7f6fc
01deb15adf8f40594
0266b37f7305c292c
0d26829080270394b
098c1e9aaa9cc0af0
0c841cb90a514d1cf
01651ea0cf355d687
0255cfdcc2739fa11
00806e63117bcf496
0f9cae5c6fd5fde4e
0fec91cb3fb30fd52
00d984093041f36d2
034fb1f0b1e0736a0
05aadf6fb4c8e05eb
03a3504e955b7f7ab
0e03920050e3e1593
0bc3c15f8c1071f6e
0f85a04b6d2610ab0
02ea70d381c7406ab
00d0b0dc927ee1179
0d1dff3a2eb6501e2
0d193f093c97cebce
0ed3b1497e14c0109
0e2c01671edc21ee5
0c68bd354d2c1fa3f
0ca9ea1bdc3e5b101
0ddeccc55d574ac39
0df25189be0a1f566
0e2a82deede692be7
0f39b1a7eeb9d250f
0e2bb12f3f2751479
0a68206d0c62d1085
09267dac7918cf381
0d3d9bcffab5ec5a2
0137ed76dfbdbc461
0fce4f6b012a2ebd4
0cbb9e1a0dfbaf266
0e316c198cc71cdc1
02812d1200678c353
03afeec9b3b46e25c
01477daec2af1e9a3
0f647bce5011fc8a6
0f742c9d7f3fabdbf
00861e2cbfdd1d956
034a7d6fb19fde11d
0741bd015559ecdbd
07b1f04707fffe38c
022623b3357c026aa
0c5241a3feb963763
0cb02bef9ba4ded0e
00f3091f5ec849e27
12df4ac6526509922
0e14428d9d8e2287c
005fa1457f4231ecb
0073f22c80d3a1444
0e83b4cb8f86239f2
0daff3d17dd574ef3
0eee70196e16f1e9a
00feff6460017f2a7
013cc1bd418300772
0e9f32e91024f2a1b
0d24a27aed61e2bc1
0071f2efce3ec27f7
051294632302a3ae1
05bfd3e95606c49a1
02f51f7d148e52231
001cea4691662c95e
0e5079e14f1e69499
0cdfcde97d94fbb1b
0c05905a7c466fa5f
0dd76ef6cc73dfff9
02fd8caf902cadbed
06a47b5515721be46
03fc6adcc6158afa5
0ee32b712138ab06b
0dcd5cbe8dbbcc06c
0f0fdf126e80cdb29
0e8783002f0800edf
0e2535505e11f4ae1
0ffd6308aee114a25
01ca90cec10bd170d
02aed3225244b1855
0390c50d832654a0e
0396c258e3baa41e2
037c1fdc036160b04
04eaf02914167fe3f
04a65ea2f5509fe07
0069cab0b2d0dcae2
0daee8d94e71c9535
0f0da9ad8e258915a
0e543b339f546a649
0a267d05ac475c1ff
0979cd777909bd906
0d199c1a8b238ccd8
0ebb6d38ce6e6c18f
0daa51593e435f406
0e115265fd85628d0
00ac50265f33a1435
03c1817152413013a
0577960f74ef13c8c
03dd56ea4518b741c
00feb309a23eb5479
01afdf2860c380e06
048adcc7033feddd8
03aa7a8724c3abb01
0f8b586111a8b95eb
0d7c18001e0d28001
0e22db0d5da9b8ed2
0e94c1705e7f1e121
0e6ae64ade7ba466e
0ef9e62aee90b6d17
001a73735f8e54dc0
0039a1653061f2475
0eef10100fa600afd
0f13ff567e93af906
13055028f0a6cf85e
0d524009edd761d48
0ea27eccedba1ed49
0fd2e1844f765fe8b
0f9ca2d7ffbe82b9c
00d71fcb8fe721b88
0369cc9342347dd74
03207d0253d3bc569
0fafff67e1861e2c3
0e39217ede6a20806
0077c37f3f163280e
0200f421b19ef4304
00bca0df519002ffb
00632c68802f3e5b9
02a54d43c15d1bea8
0380635a1389b0155
00ca7696e27345d3b
0e3782fdbf3105727
0e65ae602e0a604a0
0ed67e70decabdcc8
0e2a30bb5e828fac0
0f3da0ba3e4e811bd
02772eec40d29fdef
032b8d6a636b2e1c8
0fc38bd551c05cadc
0d845ad1ae1a4b123
0fe3cd466e3dbb827
02d05226f1acbfc0b
0222e37862eaa3943
0030bf9c510661e7a
00383ce87ff4ada59
00a13fa060943db3f
0fafc341b03ff1c8f
0fb922c93f65438b5
01a750d750a221a07
017061d12218b0ea3
0d4dd4094fa7e310f
0a7cc3ddeb4ca44e7
0d40a258db3bf3102
01d601f07fc0b1fd2
02f081a6c2ea11ea5
01a840b4d25441241
013641d6f14b50d4b
00698596610d639fa
0d9166d24f2826e1d
0bb3d2ba3c3a5542b
0d6f8eb04c33f0352
0f643ff9eebb0eae7
0df552fe5f11f1c0a
0bf2b1a15cae22fb5
0d359d698c2a8f7bd
0f4edc11de7eac2c1
0e388e163f32dce36
0be59fb96ce49f203
0c51dfdd1bb3afe8e
0e2faf471d55ffb07
0e62dcccee832e5f2
0eb038ba2e434ab9e
01c028159fee18001
043f4da753762a46a
01836389d394b122b
0bf982c3ceac04173
09ba1da64a367042b
0b8deb4b7a56bbdd3
1e2c8c5face5fbaff
053c7ff045298fa58
03aa4f90c4c44fee0
002ccdd752099ed76
0d4f0bd95e791cc10
0d4bdba21cea1b686
0f52de0b0e3a6c90d
006be12d00294fb93
0ef881fbdffc82018
0c7aefabfdacb11ed
0ba00cbb4bbabe0ec
0d44ec18fc2fdc092
00029dd65ea10cccf
021fbf70e1364ed33
03007f26a2b71f87c
02bcfe0773019e8a7
016ade64e2334deb7
0f7c20f980775f766
0e23244eeea722ae1
0e4a768aae0735a39
0f2b16f3bec1d6f93
0edba5bb1f4276858
0cbba34fbdf4b4a27
0aa98085fb8311e25
0b198ec02a7b4f6c3
0e3beeeaac700e97f
01cc304cf0220f905
03b8412e730270e42
0429d0f044099127d
0493a0c9144d10beb
057b81d88500412b9
0610b31c75e102989
05a5626c35fb431a3
047d1f92252071255
02d8dd54f3bf1e256
00355e9471b19d73a
0c6bb2c89e66b0812
09298644ca8d84deb
090d2608589786abf
0cd022a0da89848ed
01fe9f15df7630adf
05231db7a3fa1e13b
04f0be8af569fded8
02c5803d33f7ef5f0
0071e192b18fb101f
0e82b1d54f6fe1dc9
0cf050f07da8917f7
0c6a3fe1ec797052d
0dd9c072acdeefdcc
00c7636eef3b61af5
033ca712d233855f7
03a437fff3b987fff
0243656ce317b739a
008560f8a15a832d8
0f692e41ffdc1f3e3
0f464e659f333e0a6
009a0f811fb67eff6
03c6ef7ab1fadfaf3
079dae7715c60f002
07fffe0777fffe187
0662feaf97fffe448
00747f4f7396ef178
0b506ef3dd8a2f40e
09b41e2dca09ae89a
1ac10e168a117e033
