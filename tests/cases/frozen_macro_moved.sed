# Frozen-outline bad input: SRAM 1 moved up by one row
s/fakeram_256x128 + FIXED ( 39798 6720 ) N ;/fakeram_256x128 + FIXED ( 39798 6990 ) N ;/
