# Shell alone: the same netlist serves every variant
read_verilog -DSYNTHESIS {COMMON_FILES}
read_verilog -DSYNTHESIS {SHELL_FILES}
synth_ecp5 -top shell -nowidelut -noiopad
stat
write_json {OUT}
