# Core and device top level around the shell as a black box
read_verilog -DSYNTHESIS rtl/common/cdc_sync.v rtl/common/reset_sync.v rtl/common/cdc_fifo.v rtl/common/cdc_handshake.v rtl/common/cdc_pulse.v
read_verilog -DSYNTHESIS {SHELL_FILES}
blackbox shell
read_verilog -DSYNTHESIS {CORE_FILES} rtl/top/lidar_top.v
chparam -set VARIANT {VARIANT} lidar_top
synth_ecp5 -top lidar_top -nowidelut
stat
write_json {OUT}
