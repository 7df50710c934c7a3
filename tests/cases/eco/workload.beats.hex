2ee46fed1edabfb56
2eeb70ad6ee870429
2f1ab184bef7d11ee
2fcea1e79f6021cc7
21168188306471cf9
227eb0ab51d1e11f6
234f80085304a0460
230d1043d352f004c
21d08171e28660c24
2035f3092102b23ca
2ef4c44eff80f3bfc
2e73a4db4e9a94ad6
2ea354c79e7a14e01
2f2d146d7ee2e49e4
2fc1a3ff5f78f4390
20484361700633ba0
20ce5264608a72efc
215361217112e1c5c
21a570151187c08a7
2172bfcdc1a18fd2c
208520707113b0061
2efdb181bfce70f7f
2d6052308e2691f1b
2c63e1ec3cc2e22fb
2c9990c8ac53616e8
2e1a8f603d3510117
206a3e527f355ec78
22a72dd4a19a4e034
23f75db16376edbce
23f51da7a4209daad
22d6adc4c380ddacd
21376e5eb20c6dfc4
2fadffb320694ef1d
2e82e185bf0b60962
2dbb831b3e1352667
2d59d3a05d7c7389e
2d8222b5ad59c3579
2e54f0ba8dd691cd1
2fa35ea00ef41fa00
20d79d5a804cadd7c
21407d4bb12e0d2e6
208ede09f1095d9e6
2f1cceb24fe21e6f3
2dbefe92ae5caec02
2d442db09d5c2e318
2e02fcbe5d7d2d2b4
2fbbec811ec8fc814
21cd6d2850c52cbd3
23884e2e42bf1dabe
2474aee0641c6e994
24732f1004901f03c
23b32f3b54261f1a9
2282100053247f854
2112e16141d0f0a5f
2f72329a204832136
2dc142bb6e9672d81
2c80f179fd06a241f
2c822f713c4ca07e8
2e4efd9f9d2ede737
21757ca6dfca5d04e
24729c8063173c7ee
25946ccad5525c9d8
243f6d3da5316d013
317a5dc542ed7d7f6
0ef2cf978ef50f78f
0ed0605d2ee34ff52
0ed53136dec550c97
0f46c1d12efd51947
008c11c1afdff1d64
022f212cb153b1833
032d40b672ccd0df6
031400ba7345e0985
01c3a1a21283d11cf
0fe1e2e820d00239a
0e5dc3f4cf1bb37f7
0db3548f7deaf4517
0ddb3482bdb0f493e
0e7aa4459e26146b8
0f1fb3f9feca9426b
0fb5836a0f7723b44
006dd294601813165
0117a15fc0bb62066
01a2805a316950d3b
0183bffe51afc0045
0093a071c11d101b4
0ef4c14fafd0d0df0
0d4451e09e1101adb
0c38e1a68ca781dfd
0c7f808e6c3b81279
0e0cbf570d1ebfe14
0073be65df291ebd4
02af6e1961abae27c
041d7e010394de0f5
041fcdf37447bdfb6
03157e01c3bebdfca
0172ce6d6244ae178
0fc5cf965094feed6
0e6e3143ef0c706f3
0d88d2e4edf252331
0d10e35bad37434cb
0d4b32971d1793245
0e3b80b36d9ed1bc0
0fa98eb26eeb0fa0b
00fe0d7c906ccdf4e
017dfd5d8168fd45b
00d7de09b14dadae8
0f599e94102bde6c1
0e011e662e98cea04
0d877d7c6d9c1df27
0e50ac8cadc6ecf59
0ffe8c7bef0d4c6cf
01f3ad5521063cc9a
03af2e9822e7bdf81
048a7f7b542b8f1d6
04933fc0d4acafb30
03dbdfcb744cafbde
0298604bc347affda
0103f166d1dca0cc4
0f38d26dc01de1fe2
0d758269be54a2952
0c61510bdcd151d52
0c910f0a2c3b80128
0e738d777d48be390
01a7fcfdaffcfd161
04c69d56d3503d139
06149ddf25b33da12
04f8be1775e23e0cd
123f8e1433b3ae24b
0f23ff308f27ef152
0ecf8fca6f143f667
0e84b084dead90302
0ea051574e7601053
0fb371c5df0c119f6
015531d2107371eac
02b6f1a9322231c8a
02d1019c92eeb19c8
018591f4b25fc1bfd
0f74f29ab090f24c7
0d9823520e6cf3075
0caff3b85cf903902
0cc953e05cacb3d0d
0d5e53db4d0263d07
0e29d3af8dca73c68
0eed2357be85039be
0fc792b84f5c431d4
00b7b1b5303852393
017d10ba512771275
0184603e91a2f06ee
00a1107e713580431
0efb311e6fe950cf5
0d28d16dbe0bf15a7
0c15d112cc78a1641
0c5f90209c03d0a3b
0dfeef1c6d01df90d
0067fe81af2aceb90
02c43e7a01a82e6c2
0439cea223a7ae8dc
047b6e9c24889ea45
0377ae80e41afe8f5
01d60ea2c2b14e7c8
00083f7420effef7e
0e6b80d85f2d5019e
0d2b624ffdbbf191f
0c8182dfbcc112c02
0cb4822bcc78f2ae2
0de010907d2e11721
0fa35ed72ec1ffac8
01615dd5309d9e431
02177dcb11dabdb08
01761e3ad1edbdf96
0ff46e80c0c28e6fc
0e9f3e1cef363e55b
0e473d102e4e5d95a
0f19fc499e8d0ca7e
00b67c70ffdd0c3af
02708db6b19dbd009
03abcf77332a6e9f7
046390d4e417003ca
047a214dc47b51225
03f81135f44ac1384
02b2d1275366c1247
00e9e188f1e3c14fb
0ed7e1fa0fe431d16
0d1b818e5de011e36
0c3e3016cc86d0efe
0cb7ee2c6c4e8f1e8
0ed40d1b1d9ffd7d2
01e88d82e04a5d1d8
04d9fef0537a3e239
0666402015e6af9f4
05c9102d766260544
13716f4374c32fcd3
0f7c4ee77f7d6edc5
0f198f5f4f5cdf208
0e78cff58ec6efa94
0e3920cb7e4a405ee
0f074190be84312ea
0099520b2fb8b1dd9
02151238b170922c7
0282122ca286c2352
0160e22e1221b21e7
0f3b726d705db247a
0d3162cace26829cd
0c1a63247c86b2fcc
0c29a34cfc10b3319
0ccd03696c6293610
0d92236f5d25036f6
0e6ae332bdfd134d5
0f5282c1eee1a3126
006bb1d52fe702545
014fd0f880eea168e
017ec076a18fe09dc
00ab1088d14670680
0ef730ee4fe880b82
0d23611d0dfc91128
0c0eb0ae7c6dc0f7d
0c4f1fbc5bf7303b3
0df0dede8cf36f483
00689e931f157e963
02d0decc81a77ea83
044edf3b33b6bf059
04a9df5ef4a2bf52f
03cf3f0ea45d5f3af
022c8ef79314aefdf
005baf69014e1f17a
0e7dd0686f6c2fda4
0cf1d1957da5f1038
0c1572063c60e1ec9
0c2b017d6bfac1eae
0d85d03f2cc170f0d
0fa6df006e833f90c
01a36e48a0c6fe82b
02982e61c254fe439
022aaead62860e84a
00b96ea7417e1ec86
0f6d3debfff9ce67e
0f2c1cd6ef23cd682
00143c42af7ddc6a3
018c6ca0b0bc3c453
02e27e2e623a8d520
0390804da34c3f447
03ce2210d3c501456
03c5a2c103cf028c4
036df28a53ad52b9d
0270d21ee30972595
00c051d3f1b6a1f0a
0eafe1897fc111bbf
0d0230c26dbcd136c
0c63af2e9c81200a3
0d31cd736c99ee4e3
0f4e0cd18e24ece92
01fdaddd9095bd181
048c400db35b5ef00
05eb61e53571912a4
05b36221b60812519
13f510bd94eee18d8
0fb56edb2fb6dec04
0f4e6f2bff8f5ef71
0e90bfbaeeefff783
0e20007bae57f00c5
0ebde1623e5600ec6
0038f213cf67a1c7b
01c61271d107d24ff
0253c26a0240727df
01473249b1f4724bd
0f2d52566048324bb
0d1fa2880e10c26cf
0bf602d34c6942a9d
0be213049bc242eb2
0c7fb3248c1b83120
0d58d3382ceb43362
0e29a31ccdb5f330c
0f1592b49e9852f1d
003e51f56fa932502
0138d10e00c87184f
017b908f018470c62
00b4b088a13170857
0f0640d29fff30b52
0d2930d4be0da0e61
0bf6604dbc6f50ac7
0c3f5f6a8bef7fd6e
0de31eae9ce58efbf
00641e938f141e8cb
02b35f2ed19f9edd3
04567fdb739f8f8eb
04b5101dd4b020185
04125fdca487a00d7
02992f75e3624f9c7
00bf6f6c81bbff569
0eb6cff5afb41f9f5
0ce4e0abcdbb30556
0bc290ffdc3620f00
0bcb50a5bb9930f62
0d2eafbe8c4f80347
0f809f06be46af545
01babed0a0b76ecc6
02e05f22b2871ef39
02a07f67e2efef473
01676f12e20fef593
0034fe1460b2fe9ef
0020ecf14007ad79e
00ff6c5eb0686c91a
024fdd04a1a5ec92e
03256ecfd2cf3dbe0
0357d0fff3527fdd1
0306c2dd533441faa
02cac3bae2e5936d5
0293738f72aff3d20
01e782f8e251b3457
0087d219714de2871
0eaf51419fa301bad
0d0ae0281dbf60cb3
0cad9e8b8cac4f650
0da82d03fcfd1db86
0faeeca05ea21c9dd
021cfe0770eebd194
041c00b383413f468
0559b2f164e1020bb
053b235d7569d3829
13f181b394bc32bcb
0fccaedd4fd49ec24
0f599f196f9dbefab
0e98cfa53efa7f5b4
0e2840699e4d90006
0eacd1492e48f0da0
0027820acf4d31ab6
01b9827ad106f25a9
02501270d22be27ed
0141e24cf1f3e2586
0f30525a4043824a1
0d1b02830e19c25f5
0be2f2c14c5b02ae8
0bd6b2f18bc512d91
0c80531d3c1f03060
0d3be32c9cd5931bb
0e0ed31b3d9db3229
0efa22aafe8792ecb
002361f61f8a62598
011de12fa0af7189a
017ee0a5016d70d69
00b8c09a3131808f3
0f0e70c12ffa20b00
0d1f009e0e0aa0b44
0c070ff72c67a04cf
0c45df0c3bfb9f840
0df4ae6f9cefaea74
0055de9b5f154e6da
02a78f87718c3f007
042910883381d00b2
0495f0f4148860dbe
0422e0b5b47b50f4a
02e4500ca39760662
01214f8ef20b7fcf2
0f0bbf9950176f978
0d0cdfe7ddf4bfce2
0bb6e0011c3f50072
0baa7fa29b843fe56
0d04ef19ec25bf63d
0f636ed5ee283eee4
01b55f31709d3ef7c
02f70fdaf281ef878
02d33014d30f20185
01c56fa33258dfffe
00d4ae75e1301f158
00cb0d3a50a68dce8
01a7ccbb112c4cd48
02d05d71a2429cee0
03632f3f932fee424
0315c1717356a0595
026d034622be326f3
01f20437f22c43e3a
01cc5417c1d4d44e7
015e235f61af73cf4
0056124c00f932dd2
0ea4c1253f84f1c54
0d2dcfdaddda7089f
0cdebe390cdf4f0ff
0df31cd62d391d6d5
0ffd1c8fdee3cc7c2
022f1e23b1181d197
03fb10eec3251f6e6
04fe3358549ad259e
04fdb3cdb52153ec7
13d9c216848db329d
0fb0eed2cfd0feba0
0f4e0f297f901ef4c
0e85cfbc9ee99f694
0e325082de503016d
0ecee1646e5fd1054
005652168f8041cb6
01ea0256f13472421
0266724c62541260a
01524244520c2244d
0f3cd25ee05c724bd
0d3112a48e132285b
0bffc2e08c7162c74
0bded3149bd672fdd
0c82f3242c2a8318a
0d3913325ce3a32a9
0e05a3165da003239
0eeef2ba2e75b2e78
000ae1f46f7752585
0104f13ec09e418d0
016780c0d16250f2d
00b450a9e13890a62
0f1fb0adcff900a81
0d2e7064fe13f097f
0c08ff95dc7ae0008
0c52ce9aac00bf16b
0deb9e19dd02fe486
004ebe8faf12be43a
028affd3d187ef1c6
03eaf11c135ce0798
045d71c4f441a1899
0403c187944991bad
02fef0b4d3977124a
0161efe5b245b0501
0f67bf7d00828fa2f
0d5fdf4b6e5cef66e
0bea8f310c897f3c9
0bc0decd8bb19efcc
0cfa1e810c38fe951
0f440ebf5e03ce94c
01916f7c50842f05a
02e61046c2623ff13
02d5b0b443019092d
01e4c018c269908d8
011d6ed411725f798
011ecd7931080e159
02097d05d1890d19e
031a0dc6a29d9d39a
03770f81235bce87d
02f061ba73427093f
021a537b0287f2a4e
0183c458c1b8940b8
01689443d1739475f
012cf382016613f9c
003ff25c80ce92f98
0e9991269f7a71c37
0d3e7fc6ddde8070c
0ce3ce2c8cda5efaa
0dfbacd3bd43cd61b
0fffec8a1eeb1c821
02347e20b1222d12d
03ff20de43236f727
0522b33cd4aa42399
0519039bf54b73b5a
13e661d2c49d62ef3
0f939edd2f939ed36
0f1ddf5a6f65bf0fa
0e81aff74ed8ff9ca
0e42e0cbae4570677
0f15f19bae806136f
00b392075fc911dea
022ee22a018aa22ee
028ea2185290121b6
016ef225a226d2182
0f43c26b1067923d5
0d3d92d8ee34a2a60
0c21e3109c8d12f8a
0c0bf32b7bf3e3244
0c9243337c4d432e2
0d4f332e3cf4033a7
0e05d30a9da673316
0ee1c2a44e6cb2e5b
0ffc71fbef6362609
00fee144d083c1952
015ce0d7014d310a3
00bb70acf12d00be1
0f29e0a0500360a07
0d4920282e29d06bc
0c212f43fc9cdfbfd
0c758e464c21dec05
0e092dec7d258e01a
00566e8bff1cae1bd
02616ffa61675f2f2
03ad31798326c0c63
041f225b4407720ae
03dd6220c40bb258d
02f1b132c37881af8
018c502b224ad0af5
0fa16f6150a27fc3e
0da15f094ea4ff377
0c246eb06cc53ee08
0bdd1e531bd51e88c
0d0b3e2a4c410e41a
0f404e910e1c6e4f3
0189ff8cc07a2f01c
02c7307fa256100b8
02cfc0dc82ef20d0a
01eef033b26e40b0e
012ebeea8180cf9ec
01384d9301194e1de
021d9d17319f3d2e5
031a5dc7c2ad2d44a
0376cf86a363ce930
02f801a0034bd0900
02273362828d22927
01bd444511e653fa2
019f542e21aba457a
0160d35d118e63da7
0055924800fc22db9
0ea3213a2f9441b86
0d1ebfed0dc5f0998
0cc62e5facc7cf2cf
0dc22cfdad15ada00
0fb5aca1aea97c94f
021eee08e0f40d0fd
0438d09733347f3b9
059052ac650071cd4
057b02d6b5b8c30ea
13fd112944d702248
0f523efd1f69cee88
0efa4f8c2f2f7f401
0e6fb04dfeb54fea0
0e735127ee5f60a92
0f67a1bf4eccb16e3
010e11fc502a51e46
0280d1e841db81dd9
02bde1c952c311dc3
017b3201c24641dbe
0f5df280107602445
0d5423058e3ea2c48
0c44234dfca5532ab
0c268350cc1c23556
0ca93342bc61f340e
0d52733efd0063461
0dfeb3107dabd32a2
0ed002a38e6212ebd
0fe832053f5a1262e
00eff156a079019bb
015650e8013d710bf
00c1f0c35137f0cc7
0f29108ec00d00ab1
0d5270080e3180588
0c3f5f0f0ca6af9b4
0c7ebe22ac2d2e999
0e161dcbed24addb8
00534e8caf291e082
0243c0179162cf364
039301a8330420eb8
03fe427f63dfb23b3
03bcd24d53eb72864
02e641574363c1deb
0198003bc24f50c93
0fb5cf6fe0b4ffc5a
0db2ef00beae1f31a
0c239eb0bcd4deda0
0bd84e590bcb7e89d
0d057e3b7c417e45a
0f46be963e0c4e59a
0188ff7f507a7ef44
02d5a05fa25cbff38
02cdf0b302fff0a03
01eb7006626f906e0
010dceb81170af64c
010a1d65d0e61dfdc
01d87cda41597cfe8
02ddfd83825dfd0d0
035aef3e9335ee50b
031831615353c04fe
02a6133352dad253d
026263ff5275e3bd3
024c03c9525f64038
01e102ef223da3676
0093f213e148b2832
0ea1515c4f9f41bb6
0cfb605bcdb0a0e3e
0c897ed52ca01fa48
0d60dd4c7cba4dfb2
0f6a9cc28e461cda7
020dbdd8e0b0ed1c5
0482e012635fcee5b
060461af8573810cf
05c551b0d62991e71
13d2b042f4ec811f6
0f260f329f2acf0f7
0ee47fbc3f054f6f4
0e81d09b1ea310329
0eaff15dee7b20fe8
0fc251cf1f27c1a3e
016101e0d085a1db7
02bf719f222cb1aed
02dee18982f47184e
018bf1e8f25331aef
0f6dd296c08b423d5
0d831326ee5912e17
0c72e3766cda135ec
0c4b93831c4eb382e
0cd053664c871375e
0d6d63567d1ff3610
0e14f31f5dbe433ba
0ee912a14e71a2e37
0ff401fe8f67825bd
00e7d157b079b19ba
015eb0e4b147a10ab
00b9e0bf313760bb4
0f24a0888008f0a21
0d56e00e5e3300605
0c35ef1bdca25fa3c
0c795e2b5c231e9a3
0e134dda9d1cbdeb8
004dee891f205e0d3
0257fffe4171af34f
03b0e17bc31b40c76
0420f25673fdc201a
03d25207c413d246a
02fc010eb380619ed
017e2015b25530903
0f858f7a40909fbdd
0d713f48ae79bf513
0bf69f295c8d3f36f
0bba9eeacba6ff09c
0d02ceb72c279ecf7
0f4daecb1e0e1eb7f
01a6cf4c4093cf072
02f0eff0d2752f9f2
02d11026230400132
01b43f8be24fafe6d
00989e55b115fef17
0068ed19305f6dae6
01312c75d0b3ac9c6
02615d1311cf2ca09
03249ebf42c96dcc9
036450dc335edfc8e
0351f2a2b36251d85
03576349235523137
032d82fdb348832ee
025d925042f0629cf
00c841d4a1aa920ce
0eb1619c5fcb61c02
0cff60e93dbaf1544
0c54ef76dc76703d2
0d03fdc87c7c0e959
0f0fecf4cddd8d3a3
01ed8da0a06d1d24d
04cb9f43b36e6e5e9
065b208265c490009
05d390709652909b5
13678f6144bc0ff2a
0f095f5b8f037f3ae
0ec510148efcdfa67
0e9b10e93ea7a0772
0ef171a56ea8014f1
002051c78f6cc1d62
01b9219770e421c42
02f1a145b268e16dc
02f3b147b3210137e
01a1b1d2d27431876
0f92f2ab809e02380
0db1c36a1e845317c
0ca693c4fd13939cc
0c9ed3c04c8c23c18
0d13c3a45cc793b22
0dbfa37d6d66738d1
0e57032b4dfc435a9
0f26b2ba2eb2c2fa1
002611f72f9db2573
010fd13840af11915
016ff0b7315ce0f15
00bef0a8b13aa0ac0
0f1450a7200610ae8
0d3650487e28c08b6
0c1ddf77ec90afea1
0c56ee8d9c04eefa0
0dfbce208d0b5e413
00557e8e1f1dde3a1
0284ffc311737f200
03f88104e352c0667
0478917bb45ac16bc
04131130f4657176c
02ee704de39ab0d02
0142dfb302291feca
0f12bf9da0337f8b4
0d08afeb2e0d3fb4d
0bbad036bc42f01f1
0ba96ffb3b86b0326
0d131f7e5c33efc66
0f826ef93e41df330
01ba3eda90af9edc2
02e95f2072822ef10
02966f47a2e5ff3df
012f9ee4a1f18f277
0fe92e03b076ce8b0
0f8f0cdbff916d703
00540c368fcbfc795
01a7aca120ed3c4b8
02cbee3b423c1d571
039c702f733d4f346
040ed1b4a3d4b10e5
04281223241fd20da
03c3f1cc63fee2173
02a9b17603491198a
00eef19c21d70179d
0edd11e1efdec1d24
0d0ef186cde401d51
0c41902e1c83d0fc6
0cc32e4dac549f39f
0eb94d339d88fd97d
01d25d62a0389d20c
04e4ae6de3735de3a
06666f4df5e1eede1
058eaf4a5635df671
12f1bea60463cf04f
0ef9cf95def90f5e7
0ec9f043bef2bfeed
0ecec1286ec1c0b73
0f3601c8cee5018f4
007b61caefcb61d9b
020b51515149819a3
032820eb42b7c117c
030480f94337f0d06
01b001b55282114d9
0fb0e2c4d0b7c238e
0e02c3b8eec083415
0d1ad42ded6ca3f53
0d1e14173cfdb4308
0da2e3f43d56c410a
0e4173affdf0b3d7c
0ee0a35d2e93138bd
0f9a12be1f3db3119
008cb1d0c00f92417
014ba0e780fd715b3
0189d06e718c90a11
00b74090a13bd0719
0ef360d29fee40ab1
0d1d60cd8e11f0de8
0bfdf0497c6ab0a58
0c3d4f596beddfc6a
0de24e9bace7bedfb
0054fe940f17be7a6
02b95f43718c4ee80
0451affbd3a5dfaaa
04be2024b4a950273
04156fd8148330162
028f6f5b335cff8f9
00a2bf5101a61f483
0ea2501d8fa88fa69
0ce18118cdb5309b9
0be541b00c41f17b3
0c1041466bd4a19b9
0d77b02c2ca9c0c81
0fa0df033e8b3f8b3
01a05e4030b6ce834
0278ae31d240de2c9
01e8ce84325cde5ca
005dae8d1130de93c
0ef24df0cf8f5e4af
0e817cf7ce89bd857
0f42dc430ebf7c828
00cc4c708fed8c335
026bddabe19eccf95
03b75f6643210e8a1
0474f0874422d0030
0491e0c8d491d0c61
03f57092e46740bd6
02bae0b4436630994
00f8d17441e0c108c
0f01823e1ffeb1e25
0d48f21bbe1f42509
0c4230c6fca59193e
0c8e4ed67c405fcdc
0e83dd5bfd5a4dfac
01abad0f20062d1e3
04ce1d984360ed4f0
063a6e29e5c17df37
051aee5045fece4c7
125bce2883dc3e3e1
0eedafd1eedc9f924
0edd508a4eec1029c
0f05e1635ece00fe5
0f8a61d77f3371bc3
00ceb1b0702b31dee
025b50f5919e41549
0349705832e6f09e5
03089083e35230595
01bd8189928710f16
0005c2eea0de82395
0e9224183f30f390c
0de7a4a49e18046cc
0e04b495ddd894b15
0e8c543f2e47047a0
0f2ca3f0cedcf4245
0fbaa36f1f76c3c2f
005f7298f004b318b
010d716f90b2f1fe6
01957070e15b20e28
01806001d1a70026e
00a5106df122602ca
0ef2813a0fd130d08
0d2f81af1e196187b
0c27a1565c81c19b2
0c6c3044fc1a50d3a
0e00df230d0d3fb85
0069ce765f249ec6d
02c87e5d31af5e5a8
0439ee8303a69e684
046c2e7984830e86a
0369ee58d3ff6e660
01b7ee9082a0ce5a8
0ff33f6f90cf5eeb2
0e71a0ff6f221039c
0d53927d9dc101d07
0cc203180cea22eb7
0cf7225a9cb9e2dd3
0e1b40a58d66a191e
0fb51ec0aeda9fa7c
0123ed9420784e0e4
01b65d7e419a1d6e3
01029e1e9179cdbd5
0f7e2e919057fe6e8
0e17ce528eb92e865
0da76d66edacedebd
0e5cac90dde71cec3
0004cc735f2a4c578
020e4d5df0f7accc3
03a80e8af2e0ddee9
047ccf63243b7f029
04955f9484a87f8c9
03d63fa6543bcf92b
02944031c3472fd3e
0106716791d7d0c2d
0f54c284d034a20da
0da7b28d0e7832b42
0c60f149cce7f214e
0c8d0f36dc43f0436
0e65cd861d2dce4c2
01871cca3fdb3d02e
049b7cdd8346cccbc
05d64d3ca5825cffd
0494fd85d57a8d6f2
11cd4de0b3430dbd6
23d31f2af43e9ed35
22529109d320efe72
2136a3f8e19e0277e
21b2d5f9213d653f4
233844f8527205e83
23bc413e93b9b34d2
22340dcb532f3f42d
20240d4e2113fd212
2fa21f30bfa39e1d2
205d00c30ff910281
202a70e3e07e00f56
2e60c0e54f6480cc3
2cdd21de4d6fc1460
2d4dc3047cd2e2829
2f2293502e2553487
20ece30b40179332f
222ec2aeb19ed2e3a
22acc1adb292724f7
2171dfce525650cb5
2e379e8bb002aef7f
2ae1ef60ac633eb17
29b9c15719f8405f4
2a8842109a0271f69
2b2ab0f9cafbb1ab6
2ae8dfb6fb14b0409
2b63df4c5aee9f6e0
2dc4eeab6c5f8f1cf
209a8ccbaf4beddf5
217fcacda1639bab4
2ffd9add40f7aa7b5
2dde6d7e5edbfbeec
2d14b0c87d3def3ae
2deac232fd5ac1d67
2f0c10e84e8df1d6c
2f15ce9bdf3cbfb45
2e4d4e0c2eb25dfab
2e955023de2f7ed63
210ee2b07f9501927
2412d2c612b1d322f
24bc5054d4d1b1b96
22942e3183e32f07d
20501e64313fbdffb
20640fe6b0058f210
2238e0b2f139a0758
23b00082f31940ab8
2402604693f7405c1
23b7202653e9603b0
22e17fca23645ffd3
214bdfd33228bfae8
2fdaa11e307590513
2fcc82c68fa152089
209702c90034f312a
205790d3e0af01f6a
2eb69ebdcf9c7fac2
2d977dc6bdf47e21e
2e358d1e4db6dd7ee
2f324bfd7ece4c952
2eb00b9a6f2acb932
2d2afd843dec7c409
2cc980e6acb8ef2f8
2e6512f95d6442447
208e620f9f8ae2e21
216b3f44813780be8
30a34d20212ecdf8e
03b1eee2c4188e7da
0259d105d3049fc16
018ea403b1cdb2811
0255f5d761bbe534a
03cb6467a31fc5976
03d3b0a00410b29e6
01c25d7142e58eb5e
0fbf5d6400984d0b7
0fa4cf6c3f719e4f0
008780bab01410401
003250cf109880e80
0e5f012fdf6420d6a
0d2852687d78a1bac
0deb83749d4482f81
0fcf7360aed8a3853
018832d510c953154
02aaf234e232c28e0
02d5310b72f1b1b62
01152f5d223ee031b
0d90aef8ef663eeaa
0aa5b0909be4ff907
0a2262a31a09d1b6f
0b2bd2fb6a9fb30d3
0b66b1ac1b70f269d
0aec10a0eb2d710ea
0b8b60222afcb05f7
0ddc8ed98c939fa8b
0027ac71cf338da96
00648a7aa0969b415
0eb79b310fb6da791
0d4e8e6c1dea2ca16
0d6581a26d19302c4
0e91b27f4de0c2740
0f3d20d06f0301ed4
0ebfee9fff23ff965
0df5de7cde37fe2bf
0ee320af1e0ecf5fd
01dcc29d203e81e46
04b441dda372f2979
048d3f54e50340ae1
01f6ddc8b366ae413
0ff21e8020c0bde48
0082bff21ff23f410
027c10666176b04e9
03c34ffad34b7042f
04018fbfa3fe6fd48
03a66fb623df3fc44
02bbcf7c73494f8af
01263fbde1f0cf790
0ffa213d606c90517
002c82d46fde52338
00e142ab4090530a2
005d20ab20d171c14
0e731ecb6f81af92c
0d5abde8cdbe5e450
0e076d44cd901da3b
0eec3c0fce94dc9db
0e4a3bbeaec82ba48
0cf98dee3d989c87f
0cf161500caddf98b
0ebef321adad7289b
00c581eb9fe222dbd
0158ff0cf14c40733
10508d0820f8edc84
0347fe7123ab2dca6
0260a0e582bedf7b8
027a13f38244c282a
03cda51d130ab4e36
04be42e9a471246bc
0374bf0d545c50fc8
0099fce692126d9b2
0ef09de87f7f0d137
0faa7fdb6f123ee91
00d1d0a2f06150596
002990d580c010b7b
0e8101ef8f42c13fb
0e28f36f0e18a2c87
0f8f73e83ea523e67
015962fe307363847
02a2c1e7821032676
036410e9f317b1687
02bd8fa8334f104be
0ffc2f0da194af303
0ca31067de3c5f72c
0b1ee3267b8f51c33
0bd2a4d84b4984409
0cab44475c6314c88
0c1bf2fddc8663a13
0b6fd2504ba1028f5
0c3301755b9bb2023
0dff1f07bd23906d3
0ee44bf0eeabfd676
0e14cab35ea6daf0e
0cfdeca85d703b402
0d08a03dccd35e621
0e6a72b8ada431c89
0f99a297bf17f303b
0f6ad07bdfa8f1a16
0e1e1ee75ec50f7c5
0da62f6f0da52ee2f
0fac71437e62d05c5
0324d1e3114c41e11
051b901e8483c13d0
03d25de194dbeee27
00efcd71526b8d622
0f8f9ebe0ff47dfc2
00c33fe00fe5af805
02b16fc371c8bff94
03b95f24b375ff70c
03d6af05a3e82f077
036a9f01f3b1df0ec
0273ceff93101ef49
00fc5fa931ab1f22f
0017d179005b80773
00ade2e5e0420253d
014922539115b2e18
00470067510631785
0e2d7ef88f364f8a0
0d210e519d6d2e8c3
0db85d6ded433df87
0e4bbc10be2e6cc44
0d8f9c340e0c1bda8
0ca14ebe2cf01d365
0d57620dccb78075e
0f90a3431e5cb3036
013481649088b2a3d
010dbe7a71608ff38
1f98cced80678d6a8
02ca5dfac30b9d366
028b20c4828c0f32b
03a0837e02feb24ea
0534b3b784808418a
051cf0ed257ab29b5
02662da5640e7f144
0f365d0200adeceb6
0e805eae1e720da9b
0000f00d9f1b1f843
00f5f05c50c66050d
001b40f930c05082c
0f15a2b1df79f1cff
0fa004081f3293901
0139f39ad06fd4059
027c41fc61f892c97
0342909a82f641330
0364df69e36e40065
01eceeaf72ecaefb8
0f03bf8280905ec50
0ca782466d8a80aea
0cb0351d7c61a3ec8
0dfcf5dc1d51f5d11
0e3364dc6e41c57c8
0d0c83feedb8a44e2
0c5ec3846c8923bb5
0d2332252ca01307d
0df5bef95d9f30aa3
0d928bfa3df03d580
0c82fba81d032b70c
0c4afe271c318c9a4
0d8d317dccbeafd84
0f62e32c3e81b2a4b
0039525c900da30de
0f4e205fefed8159f
0db9bf513e7a8fa24
0dc48028fd6b8f84c
00499168bec520db3
03c4811d722721986
05052f0014d0d03a2
031f8d2be4695ddc0
005f9d70d1a59d08a
0f7ffef3bf87fe244
00ee7fd100055f992
02d4af5cc1e73fb0a
03b17ea4c369cef3c
03b5de8e43bece834
0348cea8738c5e932
022a9ebb32e1aea42
00ca6fb45177af0e0
0057e196205e10944
011f82d1b09cf2641
017ef206b17092b6e
0021604260fd811b6
0de9ff12ef005f955
0ce86eac0d1fdeed1
0d788d978d1a5e455
0dbe9c590dbfbceca
0ce2fcc6cd63bc36d
0c77afbb2c81ce00e
0dfac2be6d04015e5
00611324af3473604
018b00da01306236c
00764e0b412def3e9
1ebdad2eff90ad560
0226ddb492381cc1a
02e72089e2628f1c7
04cb729e13c7b1e88
0617a1c895bb02973
04ac4ed505d8b066c
00e68ce812f09d99d
0e0c9db1ef25cd046
0e6f9f80fddccea9e
006660289f732ff8e
0101701370f8f00be
003a614b90a58074c
000f73339ff402413
012483e6d07b53dea
0269129f81e1736de
031aa0cb32d3a1a84
0356af59a34000004
02e03e4b13415ebe7
01093e4c22298e15c
0e74904f5faa6efd9
0d6173beadaa71f33
0e5fe6147dba952a5
0fa296186f32665b4
0f43b5096fa7f59a0
0df01488fe8cd4aca
0d3ff4291d68d4757
0dadf2454d6503804
0dae9efafdd2e0b9b
0cb7fc566d5cbd616
0bb17c895c272bfd9
0c1acf21bba86d9c8
0e0dc2171cf750b53
00049348cf2252f10
0080e22d408342e3f
0f3d304dc000f136c
0d9f0f97ee412fbb1
0ddcd074cd653fd98
00a0f1703f12511da
03f630b2427371547
04eb6e7a54de4fb77
02bc8ceed4186d7c0
0008ed7371483ce77
0f6e0f1dbf699e503
00fc5fbf000f5f998
02cd0f1681fdff85d
038c7e5ff3530ea81
03912e40a3aa4e49c
0320fe69e364de596
020cde8582ab8e706
00bcffb2c1487f06e
007491af205f50a8c
0165d2a850dc62671
01a861b821bba274e
0ffd9015b10760e2c
0daacf5c4eb4ef9f3
0cb65f088cebef3f3
0d2d0dda2cf1ce936
0d1edcbb7d51dd25c
0c480d986caeeccbe
0c9f80bb5c44df0b5
0ede133ffd952247e
013612c1e03d73676
0178f010819a51871
0faabdcaa0bdde9f7
1de05dad3ea2ad629
01b58d9f416b1c91e
034b103b424e7eff4
05b0714ed47701133
063ecfcff65df0e1a
03a7ad5de5536e8c8
0f667ce2217bccce2
0d751ea3cdffed9dc
0eb1700ecdcf4f80b
00a8fff3efc530206
00f23fec510f9fbdf
007ea17fa0b8907cc
00faa355209fc2833
02418369e1a293a30
031781b5b2c3f2a7b
03338fd65323b0c8c
031d0e81f3254f1a9
025dddb752d87e044
0065ae555182bdc2e
0e5a50f6af415f749
0e18245bdded42c12
0f7606542eb775aaf
008e0601902786617
0fc1f5011059f5795
0e4f24b68f05b4d13
0db4445b7dd5c4b4b
0ddde2608dc793a60
0d92ff011de150b19
0c75cc915d162d71a
0b848cce0bd9fc4df
0c210f534ba60dfb3
0e31923bfd0390fa5
001ab33b0f3b82fc3
007ea221909612e32
0f314049cff76128f
0d950f962e3e3fbc1
0de4c074dd678fe03
00b381717f0ff10ef
0403409d227951469
04d58e61a4db8f978
02b24cece40c3d654
0fff3d80e13f5cf58
0f708f1a2f621e59f
0107bfc150170f9dc
02cdaeffc1fb7f78f
037e4e3943486e90a
03836e1b4394ce1ae
03045e31b3566e325
01e10e7ca28aae47a
00a56fc1d131eeff6
00a661ba607960b93
01c0227e5129f2630
01cd116fc20e522a0
0fc91011e0fcc0b0b
0d63ffbd3e76cfc36
0ca4ff81dcd0dfbaa
0cde8e34fcc95eed0
0c84cd2e3ce42d820
0bed1e909c13ad924
0d1391b6cc3490207
0ff1a377ae7c92eb4
01f0f223113843275
01339f49f1e040b76
0ed00dc64006be4c2
1d4e0e698dda2dddf
01631da7a0cabc955
03a09fc102543ed21
05f9b02064f0003e0
05e08e5d36666f634
02936caa94899d508
0e994d38205e4ca7a
0d4d9f481d6e7e327
0ef1d0403de7b003d
00bb3fb95ffe80227
00ef5fe140faaf9f9
00be6191e0bc309ae
017fc34370fbf2961
02b0e30ae21ee370b
03366147030d2247e
031ebf7e9331f04a1
02e9ee39a311cecc4
021d2d91f2b54dd55
0049ae4ee14d3db29
0e5a3116af31bf8e4
0e38b4897e08a2dd8
0f9f46523ed045b08
008c45f7b042865b5
0fbf6501005a9574c
0e3db4b2cef054bca
0d874449adbde499f
0dcc424a9d9db3916
0db1cef53de0e0b99
0cb0bc6c7d3f1d6fe
0bb61c79fc189c0af
0c1f2f147bb26d923
0df202030cea20946
0fd6333a4ef992eb0
00688241a06582f2b
0f4480519fff0147e
0da28f749e586fa4c
0dcff059cd640fb9c
00883163fee800fb4
03e340e2025df1708
04e6fea164e93fe6e
02d49cf6f4386d8e9
0001ed7971582d018
0f6d4f13bf5c9e4f6
010c0fac000f3fa6d
02cacef7e1ff3f75a
037cbe2af3411e72f
03619e02c378cdf9e
02ddce14b3388e0c1
01bade66025dae228
009d8fc1c1129ee6a
00d8f1bcf08720cbc
0201624d416e62398
01dbf122524af1dae
0f97a00490e900778
0d3100132e3e5ffdd
0ca80fe57cbd4022a
0ca34e8b2caeff4d6
0bfb5de0fc67edf5a
0bd3ffa6fbb54e6da
0dd652777c817139f
00e3e35e1f5c334cf
024f016021f7c2a3a
00bfeed5d1ceb00a9
0e2d1e137f70ce32d
1d048f35ed4d9e7cc
013badaba0782ca96
03c19f8192612eb2a
060eff841515ffcdf
059badc846438ebe0
020f8c8964228ce9f
0e4a9d627ff61cb11
0d4c7f818d546e669
0f1180448df38020b
00c07fb7f010f0123
00f4cfd390fddf8ad
00b0f19190c64090f
016c6342f0f0c29cf
0294531c820a5375c
0330d177330482679
03280fb2d32c508ed
030fde77032c6f010
02697dbc52d48dfd0
007c6e54f1905dcbb
0e5e10bd3f611f486
0db11411edcb525dc
0ec3e6359e23d56dd
0fc816120f71165f2
0f3995068fa535943
0db5646f1e7fa4a05
0cfca408dd3774557
0d718238dd31535be
0dda4efa0dbd00ad9
0d4cac1b4db58d526
0c407be50cc53b996
0c40fe4bdc175cd57
0d88a1744cba6ff34
0f5d9328fe8a42a17
0030c26c6ff673020
0f48e05bffede1675
0dcd4f387e7fbf9b5
0dbb2015cd6edf80a
003e01661eb290d57
03b0612ce20aa1933
050dfef314c3303c8
030f3d1bd4608dd02
002b2d75117b2cfb4
0f69ef183f687e47b
01068fb0afffbf9f2
02cd2eed320a1f6bb
036ebe0593498e600
0352fddbb36b4de68
02cb6decd30ebde6b
018c8e4d92383e078
00923fe180ed7ef2a
0116c1afa09f80d15
024bd20d71bd0223c
01e110d7726fb1824
0f5fe009b0c110494
0d27b070de1880381
0c9dc040fcb210838
0c608ee06ca4df989
0bb82e69ec17ce5ff
0bf450621b899f26b
0e6912f15ce9c1cc8
018d7315601a236a2
026520d8826432337
0069cea5a1a83f932
0dc70e5caf013e43f
1cf74f982d15aee8a
01424da290782ca49
03b1ff8152662eb42
0608dfc3150d5ff1c
05ceee2106594f141
02775ca3f4752d273
0e9b9d3b8064bcaaa
0d535f1ddd85ce234
0ee0502d6dc8bfe4e
00bb8fe2ffebd0234
00f42fec51059fbd0
0082b17490bd0077d
00d6334ce094627a9
01fa2393a16703b18
02d0322bb27022f3f
031f906c3300d13ac
034e9f23333b0fc17
02e66e56d3331ea73
01269e4f622fce27b
0e8bcffddfd55ef9f
0d00f321ed88b1843
0d5c15a1ccf404907
0e72d6050deb46192
0e5164eace971584a
0d0e23f6ddbd445aa
0c4143725c7313c77
0ceb61fbbc7ba2f1c
0e029efb6d7d70a7a
0e138bed7e3c9d4d5
0d250b33bda93b1eb
0c82dd5d0cbc0bf7e
0d3bd0d2ccb85f207
0eca32f6cdfa622e6
0fce9283cf8073161
0f58906eafbfd1885
0de96f07aeaaff806
0da7bfc14d90ef1a3
0ff2915f6e837098b
03855179c1c351c36
051cef5f64b88092c
03321d329476de102
00485d6fd1aacd11f
0f70cf0c4f86ce3bf
00fb7fc5900abfa14
02d00ef0e20f3f670
03651df5733ebe5bb
03415dc92360fdd1b
02b16dcec30bddc16
017a1e4a9227cdf02
00940fe220dfdeed3
013561af90ab80e11
0267d1e021e54211f
01d790a96274115ea
0f4e201c40ade047d
0d27209e6e0510517
0c99b0637cc500ad9
0c5a3f0b8c948fc53
0b9a5eb3fc098e94c
0bf4a0ae4b81af718
0e9d63053d1a2202f
01b53308804fa3642
026f50be4275d210c
0052cea4d19b0f8b1
0dc4ce645ee9ee3db
1cf4df9f5d141ef05
01638da1c0e82c925
03843ff542574edc6
05d690dd64c3b0b0e
06369f72b65bb063b
038f9d5f053c9e5bf
0fa86ce2518c3cd28
0d966e422e36dd7a9
0e8a5fce3dc83f363
008a40141f91a01de
010d4017f1081ff5d
0052513300b310707
0fe3d32d6feaa2405
00c444087047d3da7
01f9931e016363bd7
02c40176a26912463
03560044831820cfb
035eaf53d3822fca4
01f70eba22e61ee4f
0f152f5c70b44ecde
0c90b1c3fdac00625
0be77473fbecc3399
0cce85811c5ad5343
0d4444879d3dd5357
0c67f3576ce8f3ecb
0b9952a59be122ef7
0c5ef18d1bc56241e
0e0f2eff6d2b107af
0ee4abea0ead0d701
0e3b2ab11eb63af51
0d15bc781d994b360
0d0ea0093cef0e320
0e48d2a09d99b1a40
0f8322a4eeff23008
0f6c807d6fa521b00
0e22deec3ec2af82a
0daf7f6eeda73ee48
0fb551568e5e10603
034231bd5178f1d4c
051b3fb6a49c90e42
03695d6f64adee686
00700d68d1df2d299
0f695f0dbf8f2e2d9
01060fc880038f92a
02cefeeef2058f7b2
036aee0693472e69c
0351ddcb635d3ddc4
02b67dd7630b7dd01
01791e4b521c9df7c
00937fdac0e3aef33
0132c1b110a860eb5
025e51f8e1dfb21dc
01da10ca327461668
0f54d01d80ba4040a
0d2a20896e0450430
0c9b904dfcc490987
0c751ef29c9cafa68
0bb5be73bc243e67a
0be9c055ab911f143
0e3912da1cd291bbd
0147b3350fe4e3674
02551127023862640
00a46ecf91bf9fd91
0e1c3e19af56be3ee
1d172f133d4f8e7f2
01e36db191b9eca09
0313307122562f0f6
050412543405a1a6c
061c61ab95d6f2601
04c40f1915d3007af
014b3d0d53202dcda
0e740d633fa30cea2
0e691f114e0f7e25e
001b0022df2b4fc25
0103505c60ddc0484
0019110470bdb07e8
0f04529b8f7c11b3a
0f3a23f8beec33781
009843c3ffd6940f7
01fc128e2152c3379
02f22169327c91ec3
037480750352b1000
02999f7ab333f0011
0ff85f0f916fff280
0c9910589e3abf730
0afcf2d5fb8091940
0b79447dbaf893e7e
0c38c40afbe2b47a4
0bdbc29b6c26e355c
0b2311b7cb6ee20cc
0bdd00ed5b4bd171b
0df21efdfcd6602bd
0f960c1c5ef8dd9b5
0f349a69efa50afbb
0dc5bbd7ce88bac3e
0d1f0f403d3b1d701
0dd7723f8d4e510ba
0f23129fce7cb2d22
0f5bb09f5f6861bd4
0e5f0ebe8ef58f89f
0db15f249dcdfea04
0f6541360e39a01ea
02ef320b712461e3e
051cb033d466e172a
03c29dc6c4d5aeda0
00b61d7222342d3ef
0f7a5ef1dfdbee16c
00eabfcdc004af911
02d07f31f1f9efa68
038fde51d34b7eb8d
03683e0f438ede1cd
02e4ee1733413e057
01bbbe69026a5e240
009e1fc8b108defc5
00e6d1bc108bd0cd5
02199240a18c323a8
01db7103223f41bbb
0f8f6013f0def0658
0d3de01f8e307ffc7
0c996fdd0cb9802a4
0ca75e85bcbb1f4c5
0c168da2bc728de17
0bde2f40cbd18e238
0d66021b7c6100aa0
003af374eed723220
01fa41ff416f730cf
0137cf5e01f6c0adf
0efb5dc8501cbe51e
1d76be339dff9dbfe
02b1ede9f2decd162
029630d03284ef370
03908397b2f9f25d2
04ff8414144784361
051d919115482318e
02fa3e47743c7fd39
0001bce5f169bd3b4
0ec53e1b7f127d456
0fc1fff06f088f0cf
00d170983073906ee
002050d200a8e0b32
0e7ef1d41f4b412e9
0df1234badf90299c
0f0153ce6e58b3be7
00cec3362ff0539a9
023c7254018fa2c3b
0316e197a2bb62036
02e63062732c41184
00b74f2eb2119fb7e
0d3c6f513efc2efa8
0a9cd1409b9e101c4
0a6f3339aa3e42624
0b58634a9af89379f
0b7611eb0b9c92aea
0af050d67b2de1447
0b93f0424b08c0985
0de74eee6ca87fd04
00069c586f333db5c
001cda7d50652b2bd
0e8adb53bf6b7a852
0d3d5e9f7dc14cc95
0d8111c7dd26e0626
0eb432848e0082880
0f4a50bdaf2511d20
0e979eac3f1eef8a2
0ddabecece142e5f9
0f2270f16e16ffc89
027c725a50a191ef9
04fbe0fa7401820a6
042d1e6fb4fb8fb06
013a4d7ed2ba9da58
0fa94ebf70147df09
00c05fe8efecdf771
02c20f9de1c74fed6
03bdbedc33692f4b5
03c65e9ae3d86eb7f
03472e8e438d3e9d8
02255eb5d2beee9c1
00b9bfb731621ef85
0076819a706630ab6
017532ad00e5325aa
01bdd1b1b1d6d2587
0ffea015510a90c80
0d8aff80deac2fa05
0cc00f322ce75f5ae
0d28adedfce3cea70
0d0d8cb9dd373d358
0c422d993cb69cca7
0c9600a4ac355efbc
0ea9e328bd78122ee
010922f17fe5736f5
018a6066118b71d4c
002e2de39107fefa3
1e7d0d4e2f45dd472
03828ea4c3dfbe15b
0259d0f012eb0f980
01e8540151e9e2716
02cee5a5d236951a6
040e340ca38b65401
03c7802e843c8247c
01935d5192ca7e6a8
0f995d6b30790d016
0f941f7fff5fee6ab
008b70cc1016304e4
002bc0e02094f0e2f
0e5bb126af5850ecf
0d20a24bbd81d1b4c
0dbef3548d2cf2f6a
0fa0735faea9237b2
015452f2f0929325b
0284f26431f782a88
02c9615702d851fd1
0145af8e3252e0753
0de36eb0dfb7def1b
0abd3fe7bc192f127
09dd01f249f030fe3
0ab912789a35d2762
0b3ff13d6b2e42010
0ae5a00c7b16f08e8
0b62bfa03ae89fd92
0dcf2ec86c782f5f3
007dcc9c0f449dcf0
0105da9ea101eb74d
0f699afc70793a6c3
0d933de04e6a0c301
0d2e01327d1c7fa9e
0e3a925e5d8cb21db
0f2bf0db2ebf91d74
0edd7ea33f27ff982
0e197e51be64fe13f
0eba207a4e21cf2e6
01a352b07fefe1c56
048392273341d2c9a
04a16f86c4fda0f16
02202dce638b5e6a8
0ffa0e7c80c86de54
00880fe84fed5f455
026d1055d16f5049f
03c66fead34f701eb
03fbbfa7140a4fc33
03b02f8243d08fa00
02ac6f55b34a3f667
010dffb391e45f62b
000431530060f05f1
006222d8e00d724e0
011c727a70dd62f9f
0050407e90f9a18ae
0e4d5edcaf47ff99c
0d32ae380d82be6b0
0dc5cd5ebd5a2de22
0e640c17be462cbee
0db37c110e31abd49
0cb23e867d219d09b
0d2dd1df2ca84043f
0f3a9339ee1ec2f41
0116219dc06092c56
012deeb1115e3032d
1fe99d0340a2cd87d
