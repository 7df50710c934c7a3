200f5d4f5f9e1d728
20e74e2160833d8ee
21536f99112dcedfb
215c3069e15ee023a
2147d04c8154506fb
20fd1001512e801f5
2046900dd0adbffd1
2f868033bfdb50251
2f6f301aaf5f4030a
2003dfc3dfaddff55
208c3f36c0552f85a
20a0be61d0a27ed44
209c8d8720992dec2
20d0ed3b20b18d47a
20e5bdb0e0e8fd626
2065de7350ba2e128
2f7f0f0cbff5bec73
2ed28f89ef183f4aa
2ec210140eb63fce9
2f2c906d0eedd04de
2fa7a038cf6f60667
2fcb9f9b3fc8ffee5
2f7b2f3eefaf0f58b
2f0b7fc06f3e9f5f3
2ef6811e4ef0f05be
2f4a529aff18b1e9a
2f9253395f78c3120
2f60029c9f8b130cf
2ebc21736f16e2078
2e1580c18e602100e
2dfaa0c59dee70b3b
2ec400e38e42b0dd4
201d20951f6ce0cb8
20f5eff9a0ac904a6
207a2f75b0e3dfafc
2f2c0f46efd75f513
2e792f8e8eab3f5ad
2f093033ee9f1fdc6
2003f08e3f8f3079b
20451fd0304500581
2fb2be29300c8f086
2f038cf1ff52fd672
2ec05d421ed12ce58
2f020ec38ed11dee6
2fb5305def506f9b9
2081a193902241039
20b8c29a90ba62193
200043753076c3133
2eeb73b5df7103af9
2e6473232e8d1384b
2e974206de6de29ec
2ef3f0cf0ec9a168b
2f2b0fceff1190432
2f90ff56ef506f7d2
2070ef947ff33f602
2170e04230f83fe66
21dd70ca91c310938
215e10d4b1b9c0dfe
204ec07c30dc40b04
2f8640063fd3a0416
2fad2f9cdf787fce9
2098ff5030168f725
21649f2861127f371
315b5f3b717d4f27a
000f5d4f5f9e1d728
00e74e2160833d8ee
01536f99112dcedfb
015c3069e15ee023a
0147d04c8154506fb
00fd1001512e801f5
0046900dd0adbffd1
0f868033bfdb50251
0f6f301aaf5f4030a
0003dfc3dfaddff55
008c3f36c0552f85a
00a0be61d0a27ed44
009c8d8720992dec2
00d0ed3b20b18d47a
00e5bdb0e0e8fd626
0065de7350ba2e128
0f7f0f0cbff5bec73
0ed28f89ef183f4aa
0ec210140eb63fce9
0f2c906d0eedd04de
0fa7a038cf6f60667
0fcb9f9b3fc8ffee5
0f7b2f3eefaf0f58b
0f0b7fc06f3e9f5f3
0ef6811e4ef0f05be
0f4a529aff18b1e9a
0f9253395f78c3120
0f60029c9f8b130cf
0ebc21736f16e2078
0e1580c18e602100e
0dfaa0c59dee70b3b
0ec400e38e42b0dd4
001d20951f6ce0cb8
00f5eff9a0ac904a6
007a2f75b0e3dfafc
0f2c0f46efd75f513
0e792f8e8eab3f5ad
0f093033ee9f1fdc6
0003f08e3f8f3079b
00451fd0304500581
0fb2be29300c8f086
0f038cf1ff52fd672
0ec05d421ed12ce58
0f020ec38ed11dee6
0fb5305def506f9b9
0081a193902241039
00b8c29a90ba62193
000043753076c3133
0eeb73b5df7103af9
0e6473232e8d1384b
0e974206de6de29ec
0ef3f0cf0ec9a168b
0f2b0fceff1190432
0f90ff56ef506f7d2
0070ef947ff33f602
0170e04230f83fe66
01dd70ca91c310938
015e10d4b1b9c0dfe
004ec07c30dc40b04
0f8640063fd3a0416
0fad2f9cdf787fce9
0098ff5030168f725
01649f2861127f371
115b5f3b717d4f27a
01039d8a407d9dac8
019e2e4eb169bdc3a
017d8fd621a2df0da
011750e0414630793
00fda0f220ff11039
00f700910102b0c4f
0076003f10c95062c
0fa81005b00d701f2
0f5d9fdbff691fedc
0fe13fceff8ccfd28
00a6afaa8047bfc63
012e3f1840f4af719
018dce44c15e9eabb
01ea2de0b1bdcdfa5
01f63e2e92022df62
01594eb2a1bc9e761
004c8ee910d8bed9c
0f5c6efc2fc97eef4
0ee31f579f0e1f1e2
0ef57fe24edd3f9db
0f6d3018df28600fd
0fea6fbcbfb30ffa2
0ff99f2f50062f701
0f7abf2acfc91f105
0ec010174f1d1f836
0e42a1985e7660d30
0e22729c6e28623b1
0e39c25aae2bc2a72
0e40f11f1e4401cb2
0e09bffd0e2cf0794
0dd22fb2dde56fbbe
0e33f0149de81fd8b
0f6890837ebbb0548
00aa1085a01be0964
00dd1ffa80ef70500
0ff02f2b907d3f903
0ef7fed37f5fdee40
0ee66f70aecf8f048
0f8af05fbf2ddff4b
003090486fe6a0853
00871eca20667fab4
00901d1d8093cddda
00450cc430765cba4
0fcb1defd0083d359
0f8eafb17f9f4ecd5
0fb2013e3f99f0838
0fa11264bfbd01df6
0ecab305cf4f72c8f
0d9d22f6fe2e9315e
0d17f2534d3a62b12
0d90f1715d39b1e31
0e74f0851e0170fb8
0f2d5fa6eeda6011a
0fbb9f332f743f57d
00607f904009df443
01060092d0b70006f
0154616f013df1130
0108b1810141f1951
004ac0d5f0b1a13be
0fa4a0002fe94065d
0fb2af89bf8f7fb31
0088df95900c9f82e
0176cfd4410a9fb5f
11adefede1afffe7a
0e7b7e202df0de48c
0ff6ee6e3f2ffe2a0
01092f0fb0986ec2f
0137ff4d413a0f406
00e42f3871157f416
00803f8120b9af4eb
0001202e1038dfd99
0fa6408f1fcf60741
0fb47033cfa0d075b
0ff79f7fafdccfddc
0fdafebacff90f1eb
0f660e0a4fa30e63a
0f1d9d66ef2e3db1d
0f64ed3c3f328d36c
0fb11dd04f93ed6f4
0f7d5ec28fa9ce46a
0efbef9aff3e5f32c
0ebbe03c5ec63ff8d
0efcc0a2cecea0755
0f81d0adbf3f50b86
0fc220361fb0e078f
0fa1bf96ffc4bfdc3
0f3b7f6f4f6def6f3
0f02c028ff0b9faed
0f46b1818f1bd0cb0
0fdaa2d10f95c2399
000e633ad00a332c6
0fa742962ff633083
0ed511811f415209b
0e1b30d9be6c9115e
0e0410db1dfc60d22
0ec610e73e4d00e73
00156094af66c0d06
00f5300870a0f04ff
00903f86a0ee5fc5e
0f5b2f31bff88f4d8
0e921f4aced32f2ef
0ef06ff39e9d0f91d
0fd2608b5f5f2050e
004c500ea01c607a9
00390e74104e0f5af
0ffcbcef201a7d946
0fc43cd24fde8cb24
0f879e1f8f9b9d5b8
0f8bdfd17f82aefaf
0fc6314e8fa9809df
0fb5426c8fd611e56
0ece53099f59e2cfc
0d8f92ea3e23930c9
0cf8e22e4d237298f
0d66414bcd11a1bd1
0e5090601dd8c0d63
0f2d9f9cdecf2ff9f
0fcf4f2acf850f4cb
00654f85701a8f39e
00cd609ac0a3c0020
00e561a290e9512e6
00a351d280cd91dc5
001e611a8065018a9
0fb4300dafd9e08d9
0fcadf798faccfb10
006f0fade00f4f80e
013c704fc0dc7ffeb
118fc0b3c17870926
000f5d4f5f9e1d728
00e74e2160833d8ee
01536f99112dcedfb
015c3069e15ee023a
0147d04c8154506fb
00fd1001512e801f5
0046900dd0adbffd1
0f868033bfdb50251
0f6f301aaf5f4030a
0003dfc3dfaddff55
008c3f36c0552f85a
00a0be61d0a27ed44
009c8d8720992dec2
00d0ed3b20b18d47a
00e5bdb0e0e8fd626
0065de7350ba2e128
0f7f0f0cbff5bec73
0ed28f89ef183f4aa
0ec210140eb63fce9
0f2c906d0eedd04de
0fa7a038cf6f60667
0fcb9f9b3fc8ffee5
0f7b2f3eefaf0f58b
0f0b7fc06f3e9f5f3
0ef6811e4ef0f05be
0f4a529aff18b1e9a
0f9253395f78c3120
0f60029c9f8b130cf
0ebc21736f16e2078
0e1580c18e602100e
0dfaa0c59dee70b3b
0ec400e38e42b0dd4
001d20951f6ce0cb8
00f5eff9a0ac904a6
007a2f75b0e3dfafc
0f2c0f46efd75f513
0e792f8e8eab3f5ad
0f093033ee9f1fdc6
0003f08e3f8f3079b
00451fd0304500581
0fb2be29300c8f086
0f038cf1ff52fd672
0ec05d421ed12ce58
0f020ec38ed11dee6
0fb5305def506f9b9
0081a193902241039
00b8c29a90ba62193
000043753076c3133
0eeb73b5df7103af9
0e6473232e8d1384b
0e974206de6de29ec
0ef3f0cf0ec9a168b
0f2b0fceff1190432
0f90ff56ef506f7d2
0070ef947ff33f602
0170e04230f83fe66
01dd70ca91c310938
015e10d4b1b9c0dfe
004ec07c30dc40b04
0f8640063fd3a0416
0fad2f9cdf787fce9
0098ff5030168f725
01649f2861127f371
115b5f3b717d4f27a
0e2532180df2b1fd5
0f6381922eaf11eec
007b80a4900cb11b6
00564ffb509470415
0f3f4fbe5fd7efd22
0e515fb23eb3cfb62
0e124fb11e1fcfafe
0df6cfce8e0e1fba3
0d5e60103dbb0fed4
0cb970373cfa902cd
0d416ff54cc6f025e
0f68ff4e7e2c0fa99
01dffeacb0bd9ef45
02909e89828abe862
00bc3f0e51eabeb89
0de9e0029f4a3f80b
0c7d90fd3ce9f085f
0d5fb1991caf515c3
0f3461966e4fc1ad2
0ff460fe6fcca158a
0f21803c5fae4098a
0e33cff19e8d0fff0
0edbe079fe47f01be
0114f1880fdc20fb9
031be2553240e2033
033fa2527376126fe
018a21a9228bc2093
0f93e0fdc078e149b
0edf50b92f05c0ce5
0f8c30ac7f1660b2e
0097b075c018e0999
011e001a70f0e046d
01254007c128f0014
013d3071812780309
019b30e3316790b5a
01cbc0aca1c3e0e3d
0146dfbaa1a33042b
002e4ecc00c24f335
0f598ea4dfab6e9ad
0f95ef239f4fdedc2
00d54f5ca020ff583
021a9eb5818bbf239
02472dbb925f6e2f8
011d5da731d3fd842
0f8f4f01104bae2c5
0efcc0ecef156ffd3
0ff741f1cf4dc19ef
01a9c16df0d211dbe
028ac0275249d0ccf
01cc0f6d525cbfa87
002a4fd220feaf7ee
0f3e10d49f86904e0
0fe981a6af62d14c5
0179620440ad21e15
0268222e9219c21b1
01f59248225742401
00d9f206016732396
0051d11d207631a66
00a0ffd000693078b
00cb5ed270cf7f3c7
0fdc0e91307a6e9b2
0e36beb3ff0b0ea25
0d4f9e748d94aeab3
1e039d724d794e094
0f91dd5f6f229d7f4
0094ee27d014dd9e7
01421f7930fe2ed63
016ad01d01632fecc
01471ff141609016a
00e09fc6b11fcfcfc
0029100a408c1fdee
0f8580543fca40398
0f86202f1f6db0504
000b3faddfc2bff5c
005b6effd0444f5a6
0031de259051fe968
0003ad5c30104db74
0030ad2140112d265
00543da7e04d4d50a
0fed7e8930347e167
0f2daf4c0f8eceef2
0eb6dfe8fee05f9eb
0eddc06d4eb8a0304
0f60e098ff1be0952
0fbf50367f9c40773
0faa1f961fc45fe25
0f404f6aff797f67a
0f0180267f132faa8
0f56918fff1930cdb
0002e2d8dfad9245c
0055f337b042732cf
0fe4128ac03542fa3
0ef6c1952f71e2092
0e3e81295e88c149c
0e47813e7e25b12cf
0f2f3117dea4e13c3
0069106b0fd310ce6
00ebffa930d10001b
00281f5a60af4f6f2
0edacf8adf7a7f657
0e70f000ee78cfc11
0f4840784ec130432
003c507c5fd6f0951
001f3f8f10567024f
0f1a8e107faa4ed0c
0e3fad389e97bd7c1
0e327dcc4e1b9d54d
0ee3af438e770e7c8
0ff8c0977f670ffd4
00fb418c5086e119f
014bf28401417202a
00aa837d0113b3087
0faca3db1028f3c8f
0f20e3496f51e3add
0f1e621baf1592bcc
0f2c20dabf283174b
0f283fe34f2560531
0f84df6cef428f96f
00812f8a5ff3ff6b1
0197dffd1117afbe6
01fd605f21eb7036b
0160c07c51cc20770
003ed05f30d290751
0f7d3014afc3b0402
0fafff9faf75afde3
00908f1fd017ff5ba
01350ed640f80ef07
11127effe13c8ed95
00322d4e5fa2ed6d1
01294e2a30c35d91a
0169cfba216b9eefc
012360cd114b10618
00ff00f42107e0fec
00e990a8d0f760d2e
0079b052f0c4b080a
0fb910059019c029c
0f5e2fc55f743fde0
0fdcffca1f8a2fc25
00a35fb5f03d0fcf8
012d1f1be0f82f7f1
016b6e1b61520e9f1
01891d93b1818dc37
01530dcc8187fd9c0
008aae73e1025e1d5
0f659f13aff09ec9b
0ec27fd62efa3f6eb
0ee81082aeb540345
0f8540ac3f3d10afc
0fcc00281fc3707d4
0f778fa11fb0dfd68
0f081fd6df391f9e7
0f4780cc7f0d003d4
004591f4cfb37161d
013932c780d4526e6
014562e2916c22eb0
0057525dc0e792b1c
0f1fa1a83fc182002
0e4e31477ea6c167c
0e30c127ce23f12fe
0ee260f77e7881124
0007d0999f7040cee
00e56034f08ed0664
00c66fbe60fad0034
0fd1bf24f05a7f73d
0efd7ed0ff52aee6b
0eef3f4a5edb5ef0a
0f72903f5f269fca8
001cb05defc3407be
00a54f128061afdef
00ec5d51b0e2ce1fb
00920cc990d28cd41
0fd4ede7802e5d29d
0f89bfcfef947ed29
0ffb61707fb630a50
004aa295f031d2061
0fd523703025530c5
0f1f53c5bf74c3af2
0ef7533fbef473a02
0f42d21eef1a02bf3
0f4cf0d77f4f01733
0f2450005f30d05fb
0f817f88ef3bdfb08
00962f5e5ffc3f711
01aeaf6b313aef638
01f16fa741ed7f85b
0139800b11b66fd4f
001ef04e10b080310
0f7b602eafae004e7
0fad9f9b1f771fea7
0089ef12e0198f4ef
01473ee870f52eeb5
1145cf27a15cbefac
022dae71b12f6e429
02561f743285eef99
0180a0b5b1f7cf835
0090c1a3b0e5d0d29
003d1164a03821f9a
0faf50f4e06fd0de7
00ace142607ed11dc
0ff210536051e0f0f
0f4a9f2e4f956011b
0fb29effaf9acf3fa
00b95fa73f5f906e7
0106d07890488034d
01aa7fae717460017
02bd4f819269efa02
0277cf2962c85f641
02040ff6e2b8df6e7
00e51f8471f3d0866
01473e6a209dc0031
0f352eb3f08a9f017
0faf5f92bf535ef52
0f38afa41fe26f25d
0f9be070ef86f0018
00395f380fc5ef13e
01071ebb3021ff9ca
0fdf5ec7d09a6f7e0
0dd4cf7eee767f3bb
0d985fdebddaefccb
0cd130e50d46c0807
0e18400d0d30bfec8
0e6c1f642dd4ef863
0e54aeb0adb6ceb02
0eb03e8abe143e31a
0f6b4002aed68f1ee
0f8f1040beec602f6
003230673053a08bb
00e5f00900eb21213
00ae3e3aafe0ff022
000bce60df00be2dd
0ff6cf195e827e731
0f30f037ae9f80673
00e13f0dffd8100ce
017b8e8001549f4b8
02312e3461d31e19b
0158be30a259fe32d
00129f3a80a9cdf03
0f599fc3efb25fa1e
0efb3167af189130f
0d58724b2e38517f2
0c9c813f6d2ee161f
0c64a0190c70a09b9
0c001fa94c0780241
0dedbf66cdb3504f0
0f035fecce3daf364
000a1fa83f422fada
014baf76807ecf55d
0ff8203ef011dffe5
003c6249809650f42
0f57b1ec50b5d1edc
0fb2815b001b0207a
0f252089aff560e87
008daf38b04dcf6a3
008a600750a92f4d2
005e30a890d7cf819
11419155d1514137f
00248d4fafb25d733
00f5de21e0965d8ee
01565f9e01368ee1e
01582075a15d502bf
0145505b9150207df
0100000c412eb02d5
004b800fa0b25003b
0f87e02ebfdf0022c
0f6c30166f5e202af
0001afc6afaa4ff42
0091ef40b0562f8c6
00b10e6e60ad7ee04
00b47d9210adedf83
00eb0d4320cb3d512
00fe0db5e1027d68f
007a8e7340d0ce155
0f8e8f04d0081ec37
0eda0f7aff241f3ec
0ec030042eb8ffbe2
0f252063cee850409
0fa300384f683061e
0fd00f9d4fc88ff04
0f85cf39ffb7af584
0f107fb09f482f54b
0eead1096eee70484
0f2e028b8f03d1d63
0f7173346f584307d
0f48929cbf6d930bd
0eb2316d7f069205d
0e1130b02e5a90f52
0df150afcde8a09e9
0eb3b0d70e3560ca7
000ec0991f5c00c73
00f4300730a39054e
00866f7d40e9cfbc4
0f3b6f3edfe6ff515
0e7e6f7c0eb6cf4c0
0f012025be9d2fca1
0ff9808eaf8400726
00481fdb903fa05f5
0fc9ae31a019af143
0f259cec4f716d694
0edc7d2f4ef26cd85
0f0beeaebee4edd8f
0fac9051af505f8a2
006de191501300fcd
00a0629b10a3d2198
0fe47370b05cb311d
0ecc43ab7f5353a7c
0e45c3184e6d53794
0e8062000e522295a
0ee9f0cbbeb901640
0f2b7fcbaf0d90403
0f93af534f532f796
006e8f954ff3ef5e0
0168e04bf0f29feb6
01d560db31ba30a17
015b10e3b1b3d0f0f
0050908250dc10bb4
0f8870047fd64042d
0facff9bcf798fcbe
00991f579015ef750
0169ef36e114bf42d
1165cf47c185bf367
000ead4edf9dcd729
00e6fe2020837d8f2
01534f9ab12d9edfd
015c706a915ed0239
0148104ba154106f6
00fcd001412fb01f2
0046c00ec0ac7ffcc
0f8610338fdbc0250
0f6fc01bbf5f702f5
0003cfc27facdff53
008d2f3640547f877
009ffe61d0a34ed4e
009c9d87009a8debf
00d02d3b00b0bd478
00e50db150e94d611
0065be7250bb0e122
0f7ecf0c8ff62ec7d
0ed37f88ff179f4b2
0ec270148eb6dfcef
0f2c706c6eeda04e1
0fa6c0390f6ea0677
0fcaef9c3fc8afedc
0f7bff3ebfae4f597
0f0bffc0ef3e0f5ef
0ef6111e5ef1305b6
0f4a129a6f1911e85
0f933339cf79c3121
0f5ef29caf8be30c6
0ebbb1732f1722076
0e14a0c0fe6071018
0df9b0c38def10b2d
0ec3e0e3de4280dd0
0f07d0274e806fc22
004500ae8fab507d9
00d8b06810b2f0aac
005ddf66e0b7aff51
0f847e993fed6ee70
0f1f5eed3f3bfe9bc
0f5a40054f2bbf76b
0ff2406f2f9ed066d
00b6ff5a1052100e7
015c0daf7115fe7bd
015c0cf7c1770d23e
00a04db4410ded2d5
0fc99f3d002c0e6df
0f6070cfaf89100ce
0f07f1ffbf3dd177d
0e27a280feaba25ac
0cffe235ed8eb2722
0c7d6176ec9c61dd3
0d0a50be2ca511151
0e263023ad9230702
0f282f878eafffd53
0fe17f273f8ccf454
00678f85302a8f391
00c1209c809c50036
00d6d1a730d691339
009991d660c251e1b
001fe1170061718da
0fb2a00e9fdfe0903
0fc1ff7c7fa61faf4
00743fac100c8f7ee
0150903430e95fef7
11a69074b19430640
0ec13df6ae0fadfe4
00069e5f4f5bfe15d
01059f1430c42eb65
014b4f67c1502f50f
00eb8f3de10b7f5c6
007d8f8e10baaf3d1
0ff4a031203d4fb40
0f9ab0904fd280615
0fbd404cdfa380794
0fe2ff646fc50fe1c
0fb8fec55fd99f069
0eed4e116f340e682
0e910d82ce7f9dbbf
0ec74d85ce8e1d6a0
0f147e15cf00ddb7a
0f1dcf370f230eb0e
0ed6901ffef76fb5d
0eed20ea5ee8106d8
0f81f0ee5f30a0e1b
0fc180914fd490d72
0fbc4011cfcd903e2
0f42bfb7cf944fce3
0eff80189f281fdf4
0f8a0123ef330086a
00ad021ef00b51918
01c9728e2159d24cd
01c0f27311f8a290a
00da5222315c22544
0f91d1e6001d31de0
0f0a21f38f1b61db0
0f7161d64f2481fa7
002110f41fac918a0
00bbdfc2e06dc07c9
00747f4010b0bf5ea
0f75cf879005ff2e4
0e932079cee9f01f1
0ef740e86ebb50e29
0ff640a9cf7350d41
0065b017d068c07ec
0f4a8f3980092fa6b
0dc35ea1ce881ee31
0cfa1e9fad1d8e905
0d90ff528d2b3ef31
0f5fc035be63afeaf
00d0d0baf00950715
021350f4717c70be8
0285d1be124e91483
0231e30ef2870262e
0188637ca1db7357b
00bc62ff61097359c
002941f3f07b126c3
0f73e0f16fd6c13c7
0f1a50026f4190700
0f9fcf80bf483fc7f
00a17f43a0065f663
01977f07e14f0f188
01c38f7f01cdaf414
0131d003019a2fa89
0034c04b3096b028b
0f8110350fb4a04f4
0fc02f77df8cfffe8
00240e9dafedbf0e9
0075ee64e07aae687
1045fede707b4e847
00183d50cf9e6d724
00f83e21c0919d8e9
01589fa2713beee22
014f6089b15ad0369
013bd0814144f09d3
01055034912a80577
005f001bd0c010201
0f9300190ff1101bf
0f602ff9bf5da00c4
0fee9fd07f967fe6b
00a78f88c0525fb5b
0117fee900e94f46f
016cde1d313f7e7e2
01d32dc8a1a0fddb4
01edde2871f13de64
0161ceb761bbce757
00633eeba0e7cede9
0f789eef1fe42eebb
0efc3f30bf2c0f03b
0ef82fb14eec2f6f7
0f5adffd6f1e1fe52
0fe99fc7cfa36ff3d
002f2f44301cdf888
0fd75f0780184f156
0efadf885f756f2d2
0e01c0ac7e79600e0
0d6201a85da0513e4
0d5dd1a98d49f1cf0
0dcff0a61d8d813ec
0e34ef63fe0baffdb
0e3f4eb95e43fef3e
0e4a1eed7e3a6eb92
0ee07fc5ce7fcf4e5
0fe930a27f61e0405
00a1a0c0505b40d2e
009f1fd3c0b6e065c
002bdeadb06a7f338
0fb50e81cfec6e6c3
0f6bbf706f898ee2b
0f92704e0f69fff93
0080f0100fef10568
01ed8f06f1360f921
02c83e3e8280ee8c9
02480e41d2b45e269
00df2ee5a1a0ee84b
0f7bbfdab0218f5c4
0e6ae0ba3eede0567
0d6990e9cdebf0eff
0c8620225cecb0a0c
0c45fef8ec4a6f889
0ce1ae58ac7bce8d5
0e010e7b1d68be57a
0f385ee05e9faeae6
003a2f2c7fc47f073
00b4ff9a908e4f594
006ad067e0a8bff75
0f9141450005c0dd6
0ed861a1cf27318af
0ec57139feb7b1860
0f4e80542efd30cd4
00019f9bafaaefe52
00721fafb0476f863
0072708c207e900e6
103bb177c05851108
