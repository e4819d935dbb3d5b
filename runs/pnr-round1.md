# Full-size runs after the reset tree and the registered boundaries

Netlists from `flow/build.py synth` at commit 735ec78, which holds the per-side crossing resets and the
registered reset tree, the registered SDRAM client ports, the builder's and the convolution's DP16KD output
registers, the encoder's registered multipliers, the assembler's pipelined timer comparisons and the grid
control and MAC reset fixes. nextpnr-ecp5 0.11, `--placer static --router router2`, no allow-fail option,
and no shell lock (`flow/build.py pnr --no-lock`), because the committed lock was taken from an older
netlist. The eight runs went side by side on a machine shared with other jobs.

| Variant | Seed | sys | pillar | conv | rx0 | rx1 | rx2 | Hold | Crossings over bound |
|---|---|---|---|---|---|---|---|---|---|
| highway | 1 | 103.1 | 52.5 | 92.8 | 100.8 | 126.3 | 133.2 | no section | 0 of 12 |
| highway | 2 | 83.9 | 59.6 | 71.1 | 157.0 | 151.7 | 137.6 | no section | 0 of 12 |
| highway | 3 | not routed: router2 overuse rose from 3,302 to 7,435 between iterations 13 and 28 | | | | | | | |
| highway | 4 | 91.1 | 62.4 | 75.9 | 140.4 | 114.4 | 126.5 | no section | 0 of 12 |
| surround | 1 | 81.8 | 54.9 | 76.0 | 139.9 | 154.3 | 123.6 | no section | 1 of 12 |
| surround | 2 | 81.1 | 55.5 | 82.0 | 134.5 | 139.3 | 133.9 | no section | 0 of 12 |
| surround | 3 | not routed: stopped at iteration 57 with 359 overused wires | | | | | | | |
| surround | 4 | 85.9 | 66.8 | 82.8 | 145.4 | 156.1 | 141.2 | no section | 0 of 12 |

Frequencies in MHz against 125 (sys and receive clocks), 70 (pillar) and 90 (conv). Highway uses 51,477
LUT4, 48,398 FF, 119 DP16KD and 124 MULT18X18D, surround 50,952 LUT4 and 47,694 FF. The hold self-test
(`make hold-selftest`) showed in the same run that nextpnr prints a hold section when it finds a violation,
so the absent sections are passes.

Against the first full-size runs (best sys 93.7, pillar 56.8, conv 79.2 MHz, four crossings over bound on
every run), conv now meets its clock on highway seed 1, every receive clock meets 125 MHz on surround seed 4,
and the crossing delays that failed were the shared reset nets, which are gone. The one crossing still over
its bound on surround seed 1 is the SDRAM controller's single sys reset flip-flop reaching port 4's reset
synchronizer (9.8 ns against 8 ns).

## Worst paths

| Clock | Worst path (seeds) | Cause |
|---|---|---|
| pillar | grid control `writes_acked`/`writes_issued` through the clear-port request logic into the LSR of the row bitmaps `rows[0]`/`rows[1]` (15.0 to 19.1 ns, all six) | the bitmaps' clear is a deep combinational decision spread over 544 flip-flops across the die |
| sys | `sdram_ctrl.port[0].adapter.sys_rst_crossing` into other ports' FIFO flags (11.7 to 12.3 ns, four runs); register bus address decode into register enables (9.7 to 11.0 ns, highway 1 and 4) | one reset flip-flop for the whole controller; the register write decode in the access cycle |
| conv | the row loader's FIFO-valid chain into `issue_row_addr` and `write_slot` (12.1 to 13.2 ns); the row bitmap's shift copies (12.2 to 13.2 ns); the requantizer's high product (14.1 ns, highway 2) | control decided in one cycle over units placed apart |
| rx0, rx1 | receive parser fields into capture enables (6.4 to 9.9 ns) | the port logic lies up to 36 columns from its pins |

The fixes that followed: per-port local copies of the SDRAM controller's sys reset, the register bus's
writes decoded a state ahead, the receive MAC's datapath without reset, and (under way) the grid control's
bitmap clear registered and the convolution's loader decisions taken a cycle ahead.

## Routing

Six of eight runs routed, in 43 to 112 router2 iterations. Highway seed 3 diverged again, as four of nine
runs did in the first record. The estimated demand map of the earlier runs puts the densest spot on the
multiplier row at y 58, where the encoder's and the builders' multipliers share sites, and a second on the
544-bit row bitmaps next to the convolution's loader (`runs/pnr-shell-lock.md`).
