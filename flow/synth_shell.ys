# Shell alone: the same netlist serves every variant
read_verilog -DSYNTHESIS {COMMON_FILES}
read_verilog -DSYNTHESIS {SHELL_FILES}
synth_ecp5 -top shell -nowidelut -noiopad
stat
# library cells come back with the core's netlist
delete =A:blackbox
write_json {OUT}
