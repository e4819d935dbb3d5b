# Units alone

Every unit placed and routed out of context on the RTL of commit e624282 (`flow/ooc_all.py --jobs 3`, which
calls `flow/ooc.py` per unit, and `flow/ooc.py` by hand for the rows marked so). nextpnr-ecp5 0.11,
`--out-of-context --placer static --router router2`, seed 1, each clock about a third above its full-chip
target: sys and receive 166 MHz, pillar 93 MHz, conv 120 MHz. The machine was shared with other runs.

| Unit | Clock, achieved / target MHz | LUT4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| mac_rx (by hand) | 172.0 / 166 | 754 | 571 | 0 | 0 |
| mac_tx (by hand) | 171.2 / 166 | 1,057 | 804 | 0 | 0 |
| udp_rx_buffer (by hand, 57e892b) | 185.5 / 166 (175.9 on seed 2) | 332 | 457 | 2 | 0 |
| udp_tx_buffer (by hand, ca7f479) | 198.6 / 166 (179.1 on seed 2) | 332 | 154 | 2 | 0 |
| tx_mux | 400.3 / 166 | 161 | 102 | 0 | 0 |
| mdio_master | 179.8 / 166 | 113 | 100 | 0 | 0 |
| regbus (2e75e58) | sys 154.3 / 166 **missed** (166.3 on seed 2), pillar 184.0 / 93, conv 147.1 / 120 | 1,790 | 2,054 | 2 | 0 |
| reset_ctrl | sys 417.5, pillar 408.0, conv 365.0 | 58 | 54 | 0 | 0 |
| sdram_ctrl (by hand, `IO_CELLS=0`) | sys 131.3 / 166 **missed**, ports 135.0 to 219.7 against 93 to 166 | 5,356 | 4,748 | 5 | 0 |
| staging (f8fcf7f) | sys 171.9 / 166, pillar 173.6 / 93 | 1,217 | 993 | 0 | 0 |
| regdec | 806.5 / 93 | 100 | 35 | 0 | 0 |
| assembler | 93.8 / 93 | 2,546 | 1,576 | 6 | 0 |
| builder (with its front end) | 115.8 / 93 | 3,337 | 2,974 | 24 | 9 |
| encoder | 104.4 / 93 | 11,308 | 9,952 | 5 | 40 |
| grid_ctrl | 96.7 / 93 | 4,107 | 1,289 | 0 | 0 |
| conv | conv 128.9 / 120, pillar 156.0 / 93 | 10,588 | 10,519 | 45 | 66 |
| packetizer (208ebc5) | sys 195.1 / 166 (182.8 on seed 2), conv 227.4 / 120 | 1,069 | 1,447 | 2 | 0 |
| pillar_params | no figure: no register-to-register path | 458 | 1,076 | 0 | 0 |

Not run alone: `gige_port` as a whole, because its RGMII DDR cells can only be packed beside a pad (nextpnr:
`ODDRX1F ... Q output must be connected only to a top level output`), so its four parts were run instead.
The SDRAM controller needs `IO_CELLS=0`, which swaps its pin registers for fabric flip-flops, for the same
reason; its pin side is covered by the interface document's budget.

The SDRAM controller's sys clock is limited by the row-status bank select and the precharge and activate
decision, both mostly routing (131.3 to 144.5 MHz over the seeds in `runs/sdram-ooc.md`). At the release the
register bus's worst path was three LUT levels with 4.1 ns of routing from the register address into the
state register. Single seeds move these figures by 10 to 15 MHz.

## Rerun of the sys units after the parse fix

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
