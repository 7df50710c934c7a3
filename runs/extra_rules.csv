config,gds,md5,drc,items,failed,seconds
signoff/salzburg_de_e4_eco_extra.toml,build/e4/eco/pnr/fill/6_fill.gds,712cdfa5abc081f6d73050ae58a861b9,pass,3,,3408
signoff/salzburg_de_e4_extra.toml,build/e4/pnr/fill/6_fill.gds,27164759ec59d11652bf5a804b2b90fd,pass,3,,3118
signoff/salzburg_de_eco_extra.toml,build/eco/pnr/fill/6_fill.gds,d40f8c9366735bde81511b1514202089,pass,3,,2074
signoff/salzburg_de_extra.toml,build/pnr/fill/6_fill.gds,bd4e659df96aca70b0f2b94ede8038ec,pass,3,,2362
