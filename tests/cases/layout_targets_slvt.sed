# Move every cell of the case lane to SLVT
s/_ASAP7_75t_R\b/_ASAP7_75t_SL/g
