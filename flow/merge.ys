# Insert the shell's own netlist into the top level
read_json {TOP}
delete =shell
read_json {SHELL}
hierarchy -top lidar_top
flatten
opt_clean
stat
write_json {OUT}
