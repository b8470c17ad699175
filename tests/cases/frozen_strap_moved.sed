# Frozen-outline bad input: one M5 supply strap moved by 16 nm
s/M5 120 + SHAPE STRIPE ( 295376 7104 ) ( 295376 90144 )/M5 120 + SHAPE STRIPE ( 295392 7104 ) ( 295392 90144 )/
