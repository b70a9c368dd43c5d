# cells kept out of synthesis and repair: weak and half-size cells crowd the pins, flops without a scan
# twin, latches, and clock gates other than those instantiated
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* ICG* DHLx* DLLx*
