# Turn the first inverter into a buffer
0,/^ *INVx\([0-9]*\)_ASAP7_75t_\([LRS]*\) /s//BUFx2_ASAP7_75t_\2 /
