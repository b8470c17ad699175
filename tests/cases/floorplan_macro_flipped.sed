# Turns the first upright SRAM upside down (R0 to MX), which moves its read-data pins to the top
0,/\(fakeram_256x128 + [A-Z]* ( -*[0-9]* -*[0-9]* )\) N ;/s//\1 FS ;/
