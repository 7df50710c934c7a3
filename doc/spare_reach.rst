This table was written by scripts/spare_reach.py from the final layout build/e4/pnr/6_final.def. Each entry is the median and the largest distance, in um along x plus y, from a cell of the unit to the nearest spare of the type; the count of spares of each type is in its heading (gate: the two-input to four-input logic gates).

==============  =====  ==========  ==========  ==========  =============  ===========  ==========  ==========
unit            cells  flop (22)   mux (172)   gate (126)  inverter (26)  buffer (53)  delay (38)  diode (62)
==============  =====  ==========  ==========  ==========  =============  ===========  ==========  ==========
interpolator 0  11699  909 / 1307  875 / 1279  731 / 1169     734 / 1172   729 / 1167  722 / 1160  717 / 1155
interpolator 1  11634  812 / 1245  826 / 1257  747 / 1188     734 / 1176   738 / 1179  739 / 1180  732 / 1173
interpolator 2  11604  765 / 1100  729 / 1082  722 / 1070     730 / 1071   728 / 1072  727 / 1076  730 / 1078
interpolator 3  11711  722 / 1164  718 / 1161  715 / 1138     719 / 1164   722 / 1152  709 / 1151  732 / 1162
correlator 0     6120   484 / 660   474 / 625   472 / 621      486 / 633    480 / 620   477 / 611   475 / 607
correlator 1     6054   497 / 591   492 / 585   473 / 579      485 / 592    478 / 578   476 / 580   480 / 581
correlator 2     6116   395 / 560   405 / 523   396 / 543      396 / 551    396 / 545   404 / 556   410 / 555
correlator 3     6065   500 / 614   468 / 574   443 / 571      475 / 609    456 / 582   462 / 587   465 / 592
ingest            499    86 / 211    92 / 206    84 / 200       93 / 229     87 / 214   102 / 225   103 / 232
==============  =====  ==========  ==========  ==========  =============  ===========  ==========  ==========
