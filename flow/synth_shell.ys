# Shell alone: the same netlist serves every variant
read_verilog -DSYNTHESIS rtl/common/cdc_sync.v rtl/common/reset_sync.v rtl/common/cdc_fifo.v rtl/common/cdc_handshake.v rtl/common/cdc_pulse.v
read_verilog -DSYNTHESIS {SHELL_FILES}
synth_ecp5 -top shell -nowidelut -noiopad
stat
write_json {OUT}
