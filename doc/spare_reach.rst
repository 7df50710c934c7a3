This table was written by scripts/spare_reach.py from the final layout build/e4/pnr/6_final.def. Each entry is the median and the largest distance, in um along x plus y, from a cell of the unit to the nearest spare of the type; the count of spares of each type is in its heading (gate: the two-input to four-input logic gates).

==============  =====  ===========  ===========  ==========  =============  ===========  ==========  ==========
unit            cells  flop (22)    mux (172)    gate (126)  inverter (26)  buffer (53)  delay (38)  diode (62)
==============  =====  ===========  ===========  ==========  =============  ===========  ==========  ==========
interpolator 0  10944  1047 / 1418  1012 / 1378  690 / 1103     693 / 1109   690 / 1104  689 / 1097  685 / 1092
interpolator 1  10872   859 / 1275   876 / 1287  699 / 1121     693 / 1110   694 / 1113  690 / 1115  687 / 1108
interpolator 2  11168   806 / 1259   825 / 1266  660 / 1038     677 / 1042   668 / 1035  669 / 1046  672 / 1046
interpolator 3  11052   793 / 1227   784 / 1226  686 / 1124     704 / 1135   699 / 1134  686 / 1119  699 / 1137
correlator 0     5746    547 / 825    510 / 790   514 / 742      535 / 745    510 / 740   527 / 754   533 / 756
correlator 1     5502    467 / 607    466 / 626   457 / 619      471 / 626    462 / 618   458 / 599   458 / 606
correlator 2     5607    319 / 607    338 / 625   317 / 605      308 / 596    301 / 588   325 / 611   320 / 608
correlator 3     5355    497 / 599    472 / 576   452 / 572      484 / 613    465 / 584   470 / 598   473 / 598
ingest            500     85 / 210     96 / 218    91 / 214      105 / 244     90 / 220   101 / 227   107 / 238
==============  =====  ===========  ===========  ==========  =============  ===========  ==========  ==========
