# Insert the shell's own netlist into the top level
read_json {TOP}
delete =shell
read_json {SHELL}
# every shell cell stays, also where a variant's core leaves an output unused, so the lock binds the same cells
setattr -set keep 1 shell/t:*
hierarchy -top lidar_top
flatten
opt_clean
stat
write_json {OUT}
