# Units alone

Every unit placed and routed out of context on the RTL of commit 05523a5, the RTL of the second release run
(`make ooc-units`, which runs `flow/ooc_all.py --jobs 2` and so `flow/ooc.py` per unit, after the fix that
reads a missed clock's routed figure instead of the placement estimate). nextpnr-ecp5 0.11,
`--out-of-context --placer static --router router2`, seed 1, each clock about a third above its full-chip
target: sys and receive 166 MHz, pillar 93 MHz, conv 120 MHz. The machine was shared with the release run.
The receive and transmit buffers are not in `flow/ooc_all.py`; their rows are the runs by hand on the
commits named.

| Unit | Clock, achieved / target MHz | LUT4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| mac_rx | 174.1 / 166 | 718 | 709 | 0 | 0 |
| mac_tx | 171.6 / 166 | 1,056 | 805 | 0 | 0 |
| udp_rx_buffer (by hand, 57e892b) | 185.5 / 166 (175.9 on seed 2) | 332 | 457 | 2 | 0 |
| udp_tx_buffer (by hand, ca7f479) | 198.6 / 166 (179.1 on seed 2) | 332 | 154 | 2 | 0 |
| tx_mux | 400.3 / 166 | 161 | 102 | 0 | 0 |
| mdio_master | 179.8 / 166 | 113 | 100 | 0 | 0 |
| regbus | sys 167.2 / 166, pillar 186.4 / 93, conv 158.2 / 120 | 1,825 | 2,070 | 2 | 0 |
| reset_ctrl | sys 417.5, pillar 408.0, conv 365.0 | 58 | 54 | 0 | 0 |
| sdram_ctrl (`IO_CELLS=0`) | sys 135.8 / 166 **missed**, ports 136.9 to 216.4 against 93 to 166 | 5,363 | 4,830 | 5 | 0 |
| staging | sys 151.4 / 166 **missed**, pillar 165.5 / 93 | 1,226 | 993 | 0 | 0 |
| regdec | 806.5 / 93 | 100 | 35 | 0 | 0 |
| pillar_params | 209.7 / 93 | 450 | 1,162 | 0 | 0 |
| assembler | 82.8 / 93 **missed** | 2,546 | 1,576 | 6 | 0 |
| builder (with its front end) | 115.8 / 93 | 3,337 | 2,974 | 24 | 9 |
| encoder | 105.7 / 93 | 11,396 | 10,016 | 5 | 40 |
| grid_ctrl | 121.6 / 93 | 2,377 | 1,489 | 0 | 0 |
| conv | conv 118.4 / 120 **missed**, pillar 178.7 / 93 | 10,598 | 10,593 | 45 | 66 |
| packetizer | sys 183.2 / 166, conv 212.1 / 120 | 1,070 | 1,447 | 2 | 0 |

Four units miss their target alone. The SDRAM controller's four seeds on the RTL of its last rework gave 144.8
to 159.7 MHz (`runs/sdram-ooc.md`), so seed 1 here (135.8) is at the low end of a wide spread. Staging's seed 1
is limited by a ring tail's compare with its head into the tail's enable; seed 2 gave 183.0 MHz on the same
RTL. The assembler had been listed at 93.8 MHz, which was a placement estimate read by the old parse, so it
has missed alone since at least the release. The convolution is 1.6 MHz short on seed 1 (131.3 to 140.3 MHz
on its own rework's seeds, `runs/ooc-conv.md`). None of the four is among the failing groups of the
full-chip runs except the convolution (see `runs/closure-2.md`).

Not run alone: `gige_port` as a whole, because its RGMII DDR cells can only be packed beside a pad (nextpnr:
`ODDRX1F ... Q output must be connected only to a top level output`), so its MACs and buffers were run instead.
The SDRAM controller needs `IO_CELLS=0`, which swaps its pin registers for fabric flip-flops, for the same
reason; its pin side is covered by the interface document's budget.

Single seeds move these figures by 10 to 20 MHz.

## Earlier figures: the sys units after the parse fix

`flow/ooc.py` read a missed clock's figure from the placement estimate, because nextpnr prints the routed
figure of a missed clock as a warning under `--timing-allow-fail`. With the pattern fixed, the release RTL
(e624282) routes at these sys figures on seeds 1 and 2: staging 158.9 and 165.2 MHz (pillar 148.6 and
160.1), regbus 128.6 and 133.7, packetizer 134.2 and 150.1, udp_rx_buffer 148.0 and 161.0. So staging, the
packetizer and the receive buffer missed 166 MHz at the release too, and the regbus figure above the table
(136.3) was the estimate. The four rows marked with a commit were rerun on that commit, seed 1, after the
sys timing rework described in the microarchitecture document (section Sys domain timing), which also
gives seed 2. The other rows are unchanged, and a missed figure among them may still be the estimate.

The packetizer and the receive and transmit buffers were rerun on seeds 1 and 2 on the commits in their rows,
after their block RAMs were given the DP16KD output register and their fill flags and issued word were
shortened (microarchitecture document, section Sys domain timing). Each now uses two DP16KD cells, 18 bits
wide. The packetizer at 1,069 LUT4 and 1,447 FF is the seed 1 build.
