# nets that a later change of metal alone will rewire keep below the held masks
set_net_routing -layers $::env(ECO_NET_LAYERS) [lmap net $nets {$net getName}]
