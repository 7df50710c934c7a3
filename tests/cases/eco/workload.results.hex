002000f8
002100cc
00220096
00230068
0024006a
0025008d
002600c7
002700f8
01200299
0121020e
01220177
0123012b
01240159
012501f6
01260285
012702e2
022003d1
022102db
02220218
022301eb
02240277
0225038c
02260456
02270488
03200467
0321033b
0322028a
032302bc
032403bc
0325052a
032605e6
032705a7
04200485
0421034e
042202e8
0423039f
042404fb
0425067c
042606f3
04270624
0520043d
05210335
05220343
0523047d
0524060d
0525074e
05260764
05270600
062003ba
0621030d
06220399
06230528
062406a3
06250778
06260719
06270558
07200318
072102e6
072203cd
07230569
07240699
072506ee
07260639
07270465
08200280
082102aa
082203be
0823051f
082405ec
082505c2
082604e8
0827034a
092001e3
09210248
09220344
0923043e
09240498
09250435
09260369
0927023c
0a20013d
0a2101a5
0a220247
0a2302cb
0a2402e2
0a250270
0a2601e6
0a270146
0b20007c
0b2100a4
0b2200dd
0b2300f9
0b2400f4
0b2500c8
0b260092
0b27006b
0c20ff81
0c21ff45
0c22ff15
0c23ff05
0c24ff25
0c25ff53
0c26ff83
0c27ff9e
0d20fe54
0d21fd95
0d22fd2e
0d23fd29
0d24fdaf
0d25fe40
0d26febd
0d27fecb
0e20fcf6
0e21fbda
0e22fb6a
0e23fbaa
0e24fcb6
0e25fd94
0e26fe1c
0e27fdec
0f20fb86
0f21fa4a
0f22fa0a
0f23faae
0f24fc3a
0f25fd31
0f26fd8a
0f27fcf9
1020fa3b
1021f912
1022f93e
1023fa50
1024fc29
1025fd07
1026fce4
1027fbfd
1120f944
1121f881
1122f920
1123fa92
1124fc64
1125fcec
1126fc4e
1127fb17
1220f8da
1221f8a4
1222f9ac
1223fb3c
1224fcbb
1225fcdc
1226fbc1
1227fa6f
1320f918
1321f96c
1322fab7
1323fc23
1324fd20
1325fcd5
1326fb80
1327fa3b
1420fa08
1421fac2
1422fc06
1423fd1c
1424fd7e
1425fcef
1426fb9e
1427fa98
1520fb85
1521fc63
1522fd5c
1523fe01
1524fdf1
1525fd52
1526fc3e
1527fb9a
1620fd53
1621fe02
1622fe8f
1623fecd
1624fe8e
1625fe0d
1626fd65
1627fd23
1720ff28
1721ff6b
1722ff92
1723ff95
1724ff73
1725ff43
1726ff10
1727ff02
