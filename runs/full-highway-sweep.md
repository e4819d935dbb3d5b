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
