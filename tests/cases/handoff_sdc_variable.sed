# expect: uses a variable
s/^set_max_delay 937.5 /set_max_delay $period /
