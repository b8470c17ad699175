# Every RVT cell of the netlist becomes its SLVT twin
s/^(\s*[A-Za-z0-9]+_ASAP7_75t_)R(\s)/\1SL\2/
