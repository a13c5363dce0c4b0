# expect: missing pin edge_data[1] on M4
# the whole pin, and one fewer declared
/^    - edge_data\[1\] + NET /,/+ PLACED /d
s/^PINS 586 ;$/PINS 585 ;/
