config,gds,md5,drc,items,failed,seconds
signoff/salzburg_de_e4_eco_extra.toml,build/e4/eco/pnr/fill/6_fill.gds,428d6e6cddc2a09335cab40680d152ab,pass,3,,3363
signoff/salzburg_de_e4_extra.toml,build/e4/pnr/fill/6_fill.gds,449aef6358ab3fbc24258b7086dc170e,pass,3,,3289
signoff/salzburg_de_eco_extra.toml,build/eco/pnr/fill/6_fill.gds,9dbfb83e8748a22bdbfbf7c6bc51563a,pass,3,,2423
signoff/salzburg_de_extra.toml,build/pnr/fill/6_fill.gds,192ee3c428bed636ffee37d1ae3efbf7,pass,3,,2083
