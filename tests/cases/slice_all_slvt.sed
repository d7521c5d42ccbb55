# Bad netlist for the flat SLVT count: every LVT and RVT cell of the slice becomes its SLVT twin.
s/^\( *[A-Za-z0-9]*_ASAP7_75t_\)[LR] /\1SL /
