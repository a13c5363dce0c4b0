# expect: on another layer: pin edge_data[0] on M5
/^    - edge_data\[0\] + NET /,/+ PLACED /s/+ LAYER M4 /+ LAYER M5 /
