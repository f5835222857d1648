# CELLS KEPT OUT
# The platform's list, plus the flops that have no scan twin and the latches. Synthesis, repair and the back end
# all read this one list.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
