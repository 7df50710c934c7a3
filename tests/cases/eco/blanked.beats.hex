2eae1243bdf702456
2faad20d3f4a72391
2fab1127dfc601b0d
2f4c1ff69f77f0897
2f4c7f508f3c0f8b0
2fa0ef29bf73bf39f
2fd20ea5cfc3deff0
2fa8ad83efc83e1f8
2f418c9a6f78fcf6b
2ee8fcb68f0d1c842
2efffdb88ee1fd246
2f904eff2f3fae5d0
2ff64ff5cfd67f8dc
2f9cbff7cfe050206
2f245e94df4d6f705
2fe7fc97cf50ad8c9
21e33c0110d76c001
2301bdfa52b6ccb24
217c211ee2961f936
2e6192c2dff3c2425
2ca721ddfd2ea2955
2dc54fe53ce3c0dfd
20444ec84f02df28d
21c36f02913dbec2c
20000000000000000
20000000000000000
20000000000000000
20000000000000000
20000000000000000
20000000000000000
20000000000000000
20000000000000000
2dd0efca2dc13fc1b
2f95a0be9e79001ee
21f1a24b70dc018af
227d52a74289a2bca
20d170caa1d831f7d
2ed2ce2e2fb71f680
2e3f7d60be52fd71d
2edd8ee7de7d6df17
2f5060a7af2f5feb6
2ee280ae0f33f0e97
2e047f805e73301f3
2da3ff015db5ef131
2e7ecfec6de3cf51f
209051560f6cd0a6a
22a6a22c71b7d1dc4
2312223833250247f
216fa1c14271f2081
2f68e113c052b16c9
2ef6507eceed80c15
202030335f6e60506
2139100a20cac01f0
211fafdd21529ff1a
2060f00690c12fddc
2016b0e63021e0617
2096c1ebe0410177d
218841e541091218c
2265607f720361533
2273cec9e293ef97b
2114dde3e1f31e358
2ed78dda8ff88dcb8
2d8f9e451df6ae039
3e62af33adbabea76
0dfb61d88d4971b12
0f1971f72ea0b1fab
0f69b13a2f5981b71
0f544ff72f5fe0981
0f6faf360f57bf7b3
0fc75f1c7f97ef200
001afec35ff51f06b
003fcdb15034fe4bc
001d4c9e40384d15d
0fc25c78fff28c665
0f8dad5c1f9bfcd08
0fc29eb86f9d2e061
0ffadfd9afe9df5c6
0fb32ffbafe6b0162
0f733eb3bf7daf80e
006dccde3fbd9dbd9
027cbc69b16d1c5b2
037ade4f8346bd1a7
01a9e11ab2ed2fc2d
0e3ca2562ff642063
0c53614d7ceba20a4
0d7bdf92ac8e3063d
002d7eddbed00f0ab
01ddbf54a1427f001
01a2001de1f57fbba
007000b7b10fd0719
0fa1512eefec90f57
0fd1e18f6f9a01638
00a371b6603531acd
0106217970f561a6f
002360b940bf5129f
0e831fac3f523031f
0ddabf3a7df54f4c7
0f1db0558e452f929
0120026b502a315f7
01dc834431bce324e
00d7516ad182e2a90
0f6dee5490137fd5e
0ee75cfc7f082d4c7
0f1cfe578ef8ad67f
0f35104d5f371f6ea
0ed70089bf12e0b14
0e442f408e8d8ff85
0deefe759e099eacd
0e63af53ae076eb15
0ff011293f0a90365
01d9e29b40f171fff
028aa2ed627052eb2
0148d234c21e92aad
0f618110c04661a2e
0ecc404afed920982
0fdba0339f31202d2
01148053b08f10483
0133c02b014c2048a
007ac01260e2400f6
0fe7e0bae01f504a6
0009f1de5fe0114ef
00e09243b062023b6
020e4147317751ece
02b04fa0b2834075d
01d03e5642774ee6a
0fb29db070d24df06
0e1cedad4eb67d96e
1e6e0e9d5e07ee020
