# Core and device top level around the shell as a black box
read_verilog -DSYNTHESIS {COMMON_FILES}
read_verilog -DSYNTHESIS {SHELL_FILES}
blackbox shell
read_verilog -DSYNTHESIS -Irtl/top {CORE_FILES} rtl/top/lidar_top.v
chparam -set VARIANT {VARIANT} lidar_top
synth_ecp5 -top lidar_top -nowidelut
stat
write_json {OUT}
