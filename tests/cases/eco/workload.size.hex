00000680
000000c0
