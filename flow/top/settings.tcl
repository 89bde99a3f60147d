source $platform/setRC.tcl

# DFFHQx4 and the latches have no scan twin, and the RVT cells serve the port drivers only
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DHL* DLL* SDFL* DFFASRHQN*}

# Repeaters stay LVT. The spine's long nets take thousands of them, which in
# SLVT would pass the limit of a quarter of the cells.
set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}

set_routing_layers -signal M2-M7 -clock M4-M7
