# Moves the slice's clk pin one M5 track east, from x = 39.420 to 39.468 um
/^ *- clk + NET clk /,/PLACED/s/PLACED ( 39420 42 ) N/PLACED ( 39468 42 ) N/
