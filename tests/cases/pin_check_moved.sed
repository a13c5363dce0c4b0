# expect: moved: pin clk on M5
# clk one M5 track east
/^    - clk + NET /,/+ PLACED /s/+ PLACED ( 178092 /+ PLACED ( 178140 /
