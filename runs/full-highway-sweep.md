# Full highway sweep, end to end

Command: `make -f tb/sim.mk` binary for variant 0, then `tb_top +stimulus +expected +latency` on the case
`full_highway` (tests/cases/full_highway.json: 160,000 points in 1,250 full 128-point packets, every grid row
occupied, both heads), RTL as of commit 66b7a54 with the SDRAM clock at 90 degrees and zero pad delays
(the testbench's board delays came in the next commit).

The whole design, from the RGMII pins to the SDRAM models and back out of port 2, matched the reference
model on every payload:

    frames into ports 0 to 2: 625 625 55, out of ports 0 to 2: 0 0 1081
    sdram: initialized, 23960 refreshes
    simulated 183.429 ms
    1081 passed, 0 failed

| Measure | Value | Limit |
|---|---|---|
| Trailer after the sweep's final point packet | 62.5 ms | 80 ms |
| Simulation speed (machine loaded) | 0.24 ms per second | |

The sweep was the first after reset, so its latency includes the wait for both grid buffers and all four cell
maps to be cleared. Not yet run: the same case on highway+ with the later head lost at the close, and the
back-to-back case of two closes 49 ms apart.

## Highway+ with the later head lost at the close

Case `full_highway_plus_lost` (544 x 256 grid, 160,000 points, every row occupied, head 1 silent before its
last packet so the sweep closes on the lost-head timeout), commit 71ea998 with the SDRAM clock at 135 degrees
and the testbench's 5.0 ns out and 0.5 ns back on the SDRAM pins:

    sdram: initialized, 24541 refreshes
    simulated 187.876 ms
    1145 passed, 0 failed

| Measure | Value | Architecture's budget | Limit |
|---|---|---|---|
| Trailer after the sweep's final point packet | 67.7 ms | 69.9 ms | 80 ms |

Still not run: the back-to-back case of two such sweeps closing 49 ms apart, whose budget is 74.4 ms.
