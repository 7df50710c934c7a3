2f98e0690f5d204bb
2fdff0866fc4f0795
2fe130c39fe9409bd
2faaf1594fca7102f
2f79e2306f8c31c0a
2fa56304ff7fb29f1
204a539fefeb935c2
210e83d560b203cad
21612360814cf3b57
21131200114a32cec
209acfe3b0d080ff4
209cfde650865eced
21295d1550d9ad4c1
218f1dc9316f9d450
21147f3c6172be7f7
2fd33034a0809fd75
2ebbe02f5f30a04d0
2ea80fd9de8c6ffbb
2f7c70481f016fecc
205461b93ff750e9a
2084333ec083128f1
2049b3a8506873a32
2060e2b11041d3504
2104212b60a701edb
21924010a15c90879
214d1f96118f3fc4e
204def4870d88f718
2f80bee3ffd0af16a
2f9d5ebf6f701ec0f
20537f3baff40ee98
20adbffd80995fa21
203e4014f08a802c2
2fa75f14efe6efb1f
2fcb4dd3ff9b2e64a
2092adc150297d933
20d23f57b0d8fe617
2f99e1674066706f1
2d7de2298e8ea2066
2c47b1181ca8f1cf2
2d36bf854c78603e8
2fa9af386e5c0f246
21b2207e60d9bfb9c
2202d1c9d21411456
2125515561a141d68
20ad4f0ac0c6b0564
21588ca720e48db8a
2237ac0001dc1c0c6
21cb8d4a823abc775
2fcdff2780f04e422
2da2c037de9f0fd3b
2cf4005fed0c205da
2e06306ffd53405e2
2f9190d46ed7e09bb
202f80fc600a00fef
2fb88028f00aa0b65
2f22ae94ff5f9f66b
2f393d76cf15bde1c
2fc0fdc0df7b7d6c1
2ff70f0abfef4e5a2
2faa2febcfd9df9ee
2f859f6dff84afda6
202dfe005fbe7ec1a
214bfce890bead570
31bc7ce091ac1cc3b
0f7a404a9f42b01d5
0fc210790fa5d0666
0fc170aebfcbf08da
0f75e12c9fa330e31
0f1751f05f4301885
0f08b2ca2f00625dc
0f7e03891f34232fe
003523f41fd993ce0
00abb3aed07f23ee2
00ae4266e0b8932cb
009a104af09d8168c
00ef3e4060b38f306
01a0bd5d81451d9d8
01faedfad1e64d82b
015aff4f31cd0ea2c
0ff80022f0b48fd81
0ecdaffe7f4a802a5
0ea7ef997e968fc0c
0f5740097ef1ffab5
0ff451884fb680b0b
0fea4323e003e2682
0f9663adbfbc23970
0fc462e04f940369d
00a4118170258231f
0179c075f120a0e96
016f0fe74196a0247
00902f6ce10e4fadd
0fc66edf20182f243
0fce8eabbfaddeb0c
00667f3440161ed97
00aef00bf0a08fa5c
004b8031b08da0433
0fda3f3480050fd15
0021ddeecfe25e82b
00ebfdcde086cda88
01068f444123ce60b
0f9a5121508060440
0d5d71b1ce7ac1a59
0c24508dac83f1488
0d1a7f180c594fbcc
0f83bf0b4e3dfed4a
0170809500a6dfb00
01b1921111c6a1773
00f1e1ba6158122e4
00c7af85c0b5b0c6e
01cdad2e312dbe3be
02e6ac7542749c8fc
027b6d7fb2f15cd25
004e5efcb18cee48f
0ddd3fb96efd8f7a5
0cea3fc5ad231fc8b
0dca9ffa9d2d6fcf8
0f4440a4ee8e90480
0ffa8106bfc370f03
0fc010474ff0b0cfc
0f6ebea55f8aef812
0fabad6bef7abde4d
00284d9fffee6d54c
00316ee360421e33b
0fbddfd32ffd8f7c1
0f98bf79bf925fd19
00680e3bafe15ee51
01bbdd46a113bda72
1256dd3b9233ad260
