# expect: not understood: + POLYGON M5
/^    - clk + NET /,/+ PLACED /s/+ LAYER M5 ( -12 -42 ) ( 12 42 )/+ POLYGON M5 ( -12 -42 ) ( 12 -42 ) ( 12 42 ) ( -12 42 )/
