# expect: reads a file
3a\
source /opt/signoff/sdc.tcl
