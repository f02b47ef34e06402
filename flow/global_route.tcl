# routing capacity by layer
# The rails take part of met1, so it keeps more capacity back for the detailed router than the platform's even
# 0.2. The narrow logic block and lane strips route mostly upright, on met2 and met4, and need nearly all of
# it. met3 and met4 keep little back.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
