# cfe_top settings with route-17's taller outline, which the routed top at the outline fixed at freeze must fail
source flow/cfe_top.tcl
set outline {272.16 212.76}
