20026003500330033
2000f002c00190032
20004001e00080025
2fffe00180001001a
2fff1001ffff8001a
2ffdf0029ffe70024
2ffd7002effd9002c
2ffde002bffd9002d
2ffe90023ffe40028
2ffe90018ffeb001e
2ffe1000affe50011
2ffdeffffffde0003
2ffe8ffffffe2fffd
2fff30009ffef0003
2ffef0014fff3000f
2ffdf0012ffe70015
2ffd70003ffd9000b
2ffe2fff4ffdbfffa
2fff3fff9ffecfff4
2fff20010fff50003
2ffdc002affe9001e
2ffc90034ffd00032
2ffce002cffc80032
2ffea001bffdb0024
20005000dfff90013
2000c0003000b0007
20006fffd0009ffff
20008fffd0006fffc
200130009000d0001
20018001d00170012
2000e002c00150026
2fffc00260004002c
2fff90010fff8001c
20008fffdffff0004
2001b00020013fffc
20020001e0020000e
2001c003d001e002f
20022004a001d0046
2003d0040002e0047
20059002b004c0036
2005d0018005f0021
20041000c00520011
200180006002c0008
2fffa000a00070007
2fff10016fff3000f
2fff80024fff3001d
20008002bffff0029
20020002300130028
200380013002d001b
2003f0005003f000b
20028fffe00370001
20000fff60014fffb
2ffe9ffe9fff0fff0
2fff9ffdcffecffe1
20020ffdd000cffda
20036ffee002fffe4
2002300040031fffa
2fff5000c000d000a
2ffd10002ffdf0009
2ffcbfff5ffcafffb
2ffd8fff0ffd0fff1
2ffe4ffeeffdffff0
2ffe7ffe1ffe6ffea
3ffeaffc5ffe7ffd5
0001d003d0029003d
00006003100100039
0fffd002000010028
0fff90018fffc001b
0ffed0019fff40017
0ffd9001fffe3001d
0ffcd0023ffd10021
0ffd30023ffce0023
0ffe0001effd90020
0ffe50014ffe4001a
0ffe00004ffe3000c
0ffdefff7ffdefffd
0ffe7fff7ffe2fff6
0fff10003ffeefffd
0ffed000efff1000a
0ffde000cffe5000f
0ffd7fffbffd90004
0ffe3ffeeffdbfff3
0fff4fff3ffedffef
0fff10008fff6fffd
0ffd8001effe70014
0ffc00027ffca0024
0ffc30021ffbd0025
0ffdf0017ffcf001c
0fffe000ffff10012
0000a00070007000b
00007ffff000a0003
00007fffe0006fffd
0000f000a000b0003
00011001f00120014
00006002d000d0028
0fff50027fffd002d
0fff30011fff2001d
00005fffffffb0006
0001800040011ffff
0001a001f001c0011
0000e003e00140030
0000e004f000b0049
00026004e00180050
00049004100380048
00056002f00530039
00042001c004f0027
0001b000d002f0014
0fffb0008000a0009
0ffed0010fff3000a
0ffee001fffed0016
0fffb002bfff30026
00013002a0005002c
0002e002100210026
0003c0016003a001c
0002c000a00380010
00007fffa001a0003
0fff0ffe6fff8fff0
0fffcffdbfff1ffdf
00023ffe3000fffdc
00038fff80031ffec
00027000a00350003
0fffa000a0012000d
0ffd4fffaffe40004
0ffceffeaffcdfff1
0ffdbffe7ffd3ffe7
0ffe7ffe8ffe2ffe8
0ffedffdfffebffe6
1fff6ffc6fff0ffd4
000330020003f001b
0001b001f00260021
0000e00170014001b
000070019000a0016
0fffc00280003001f
0fff30038fff60030
0fff1003bfff0003c
0fff80032fff40038
0fffb0027fffb002c
0fff3001dfff80021
0ffe50015ffeb0018
0ffe3000dffe10010
0ffef000affe7000a
0fffa0011fff6000c
0fff7001cfffb0017
0ffe6001dffee001f
0ffdc000fffdf0018
0ffe50000ffde0006
0fff60003ffedfffe
0fffa001ffffa000f
0ffee003efff6002f
0ffe50048ffe80046
0ffec0036ffe60042
0ffff0019fff50028
0000c00040007000d
0000afffc000dffff
00003fffa0005fffb
00009fffa0004fff9
0001a00030010fffd
0002400150021000b
0001b00240022001e
00009002000120025
00000000a00010016
0000afff50003fffd
0001ffffa0015fff3
0002e001500280006
00037003000330025
00045002e003e0033
000590014004f0023
00064fff600610004
00057ffea0060ffed
00033fff00046ffeb
0000f0000001ffff7
0fffd000f00030009
00000001efffc0017
0000e002500060022
00020001f00160024
00032000900290015
0003dfff10038fffc
00036ffe7003dffea
00017fff0002affeb
0fff0fff90003fff6
0ffe0fff1ffe4fff8
0fff2ffdcffe5ffe7
00017ffd10005ffd4
0002affdf0025ffd5
00017fffd0025ffed
0ffef00140004000b
0ffd10016ffdd0018
0ffcd000bffcc0011
0ffd90001ffd30006
0ffe0fffaffdefffe
0ffd8ffeaffddfff5
1ffcfffcdffd4ffdc
00018004100240041
000010032000b003b
0fff90021fffc0029
0fff70017fff9001b
0ffeb0017fff30016
0ffd7001affe20018
0ffca001cffce001b
0ffcf001dffca001d
0ffdc001affd5001c
0ffe20011ffe00017
0ffe00002ffe2000a
0ffdffff4ffdffffa
0ffe8fff4ffe2fff2
0fff10001ffecfffa
0ffec000cfff00007
0ffde0009ffe5000c
0ffd8fff8ffd80001
0ffe4ffecffdcfff0
0fff4fff1ffedffec
0fff20006fff7fffa
0ffd70018ffe70010
0ffbd001fffc8001d
0ffbd0019ffb9001d
0ffda0013ffca0015
0fffa000fffec0011
0000900090005000c
000080000000a0004
00007ffff0007ffff
0000d0009000a0002
0000e001f000f0015
00002002e000a0028
0fff10027fff8002d
0fff10011ffee001d
000040000fff90007
000170006000f0000
00016002000190012
00008003e000f0030
00004005000030048
0001b0052000c0052
0003f004a002c0050
0004f003b004b0043
000400026004b0031
0001c0012002f001b
0fffc0008000b000b
0ffec000cfff30008
0ffea001cffea0013
0fff40029ffee0024
0000b002cffff002c
000290027001a002b
0003a001e00340023
0002d001000370018
0000afffc001d0007
0fff3ffe6fffbfff1
0ffffffdbfff4ffdf
00022ffe40010ffdd
0003afffd0032fff0
00028000f00360008
0fffc000b00130010
0ffd7fff7ffe60001
0ffcfffe6ffcfffec
0ffddffe2ffd5ffe2
0ffeaffe6ffe4ffe5
0fff1ffdfffeeffe4
1fffbffc8fff5ffd5
0fffc00480008004b
0ffeb0035fff20040
0ffe9001fffe80029
0ffed0012ffec0016
0ffe8000bffec000f
0ffd60005ffdf0008
0ffc50000ffcc0001
0ffc4ffffffc2fffe
0ffce0004ffc90002
0ffdb0004ffd50006
0ffe2fff7ffdffffe
0ffe7ffe9ffe3ffef
0ffefffe7ffeaffe5
0fff3fff4fff1ffed
0ffed0000fff1fffb
0ffe1fffcffe60000
0ffdeffebffddfff3
0ffebffe0ffe3ffe3
0fffcffe8fff5ffe1
0fff8fff9fffdfff1
0ffdc0002ffecffff
0ffbdfffdffcb0000
0ffb4fff7ffb5fff8
0ffcbfffaffbdfff7
0ffeb0007ffdc0000
00001000efff8000b
0000600080005000b
00007000200060003
00008000900080003
00001001d00060013
0fff20029fffb0024
0ffe20020ffe80027
0ffe5000cffe00017
0fffa0002ffef0005
0000f000a00070004
0000b002000100015
0fff20034ffff002b
0ffde0043ffe5003c
0ffe70050ffdd004a
00006005dfff50058
00024005e0018005f
00029004b002a0057
0001800290022003a
00000000a000c0018
0ffed0001fff60003
0ffe20009ffe70002
0ffe00019ffdf0011
0ffec0028ffe40020
000070033fff8002e
00020003800150037
00023002c00250034
00012000d001c001e
00003ffeb0009fffb
00009ffdd0001ffe0
00024ffef0016ffe2
000340010002f0000
0002700220031001c
0000300120016001e
0ffe6ffeefff10001
0ffe0ffd5ffe0ffdf
0ffecffd3ffe5ffd1
0fff7ffdcfff1ffd7
0ffffffdefffbffde
10010ffd20006ffda
0002b002e0038002c
000140028001f002d
00008001c000d0022
00001001800050019
0fff40022fffc001c
0ffe4002effec0029
0ffde0034ffe00032
0ffe6002fffe10032
0fff00025ffec002b
0ffec001affef0020
0ffe2000dffe70013
0ffdf0003ffde0008
0ffea0003ffe30001
0fff6000cfff00006
0fff00017fff50013
0ffe10016ffea0019
0ffd80007ffdb0010
0ffe2fff8ffdcfffe
0fff3fffcffecfff7
0fff40015fff60007
0ffe10031ffec0024
0ffd1003cffd7003a
0ffd80031ffd1003a
0fff2001dffe30027
00008000affff0012
0000c0000000c0004
00006fffc0008fffe
00008fffd0005fffb
000160007000e0000
0001d001b001a0011
00013002a00190024
0000000260009002a
0fffb000efffb001b
00009fffb00000002
0001dffff0014fff9
00025001c0022000b
00025003a0024002d
0002f004400270042
000490034003b003e
00060001b00560027
0005d00080063000f
0003e000100500003
00015000400280001
0fffa000b00050007
0fff50019fff50012
0ffff0027fff90020
00011002800070029
00027001b001c0024
0003c000800330012
0003efffa00400000
00023fff80033fff9
0fffbfff5000ffff8
0ffe5ffecffebfff2
0fff7ffddffe9ffe4
0001dffd9000affd8
00033ffe8002dffde
0001f0000002efff5
0fff2000e000a0009
0ffcf0009ffdd000d
0ffcafffdffca0003
0ffd8fff5ffd0fff9
0ffe2fff2ffdefff4
0ffe2ffe3ffe2ffec
1ffe1ffc6ffe1ffd6
0000e004500190046
0fffa00350002003f
0fff30021fff5002b
0fff30015fff40019
0ffea0013fff00013
0ffd50011ffe00012
0ffc70011ffcd0011
0ffc80012ffc50011
0ffd50013ffcf0013
0ffdf000dffdb0012
0ffe0fffdffe00005
0ffe1fff0ffe0fff5
0ffe9ffefffe5ffee
0fff0fffcffeefff4
0ffeb0007fff00003
0ffde0003ffe50008
0ffdafff3ffdafffc
0ffe6ffe7ffdeffea
0fff7ffedffefffe7
0fff40000fff8fff6
0ffd7000fffe80008
0ffba0011ffc70012
0ffb8000cffb5000f
0ffd3000cffc2000b
0fff5000dffe5000d
00007000b0000000d
00008000300080008
00007ffff00070000
0000b000b00090002
00009001f000b0014
0fffb002c00030028
0ffeb0025fff1002b
0ffec0010ffe8001b
000000002fff50007
000140009000c0002
00012002000160013
0fffe003b0009002e
0fff3004dfff60045
000060056fffa0052
0002a005500180057
00041004b003a0052
0003a003500420042
0001c001a002c0027
0fffe0008000c000f
0ffec0006fff30005
0ffe60014ffe7000d
0ffec0024ffe7001d
0ffff002dfff3002a
0001d002f000e002f
000310029002a002d
0002c001b00320024
0000f0002001e0010
0fff9ffe70001fff4
00003ffdbfff9ffde
00024ffe90012ffe0
0003800050032fff7
00028001500350011
0ffff000d00150014
0ffdcfff3ffea0000
0ffd5ffdeffd5ffe6
0ffe1ffdbffd9ffda
0ffeeffe2ffe8ffde
0fff6ffdefff2ffe1
10004ffcbfffdffd5
