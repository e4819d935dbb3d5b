# Units alone

Every unit placed and routed out of context on the RTL of commit e624282 (`flow/ooc_all.py --jobs 3`, which
calls `flow/ooc.py` per unit, and `flow/ooc.py` by hand for the rows marked so). nextpnr-ecp5 0.11,
`--out-of-context --placer static --router router2`, seed 1, each clock about a third above its full-chip
target: sys and receive 166 MHz, pillar 93 MHz, conv 120 MHz. The machine was shared with other runs.

| Unit | Clock, achieved / target MHz | LUT4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| mac_rx (by hand) | 172.0 / 166 | 754 | 571 | 0 | 0 |
| mac_tx (by hand) | 171.2 / 166 | 1,057 | 804 | 0 | 0 |
| udp_rx_buffer (by hand) | 173.7 / 166 | 344 | 478 | 2 | 0 |
| udp_tx_buffer (by hand) | 173.7 / 166 | 352 | 190 | 1 | 0 |
| tx_mux | 400.3 / 166 | 161 | 102 | 0 | 0 |
| mdio_master | 179.8 / 166 | 113 | 100 | 0 | 0 |
| regbus | sys 136.3 / 166 **missed**, pillar 176.9 / 93, conv 145.2 / 120 | 1,827 | 2,003 | 1 | 0 |
| reset_ctrl | sys 417.5, pillar 408.0, conv 365.0 | 58 | 54 | 0 | 0 |
| sdram_ctrl (by hand, `IO_CELLS=0`) | sys 131.3 / 166 **missed**, ports 135.0 to 219.7 against 93 to 166 | 5,356 | 4,748 | 5 | 0 |
| staging | sys 179.9 / 166, pillar 148.6 / 93 | 1,130 | 799 | 0 | 0 |
| regdec | 806.5 / 93 | 100 | 35 | 0 | 0 |
| assembler | 93.8 / 93 | 2,546 | 1,576 | 6 | 0 |
| builder (with its front end) | 115.8 / 93 | 3,337 | 2,974 | 24 | 9 |
| encoder | 104.4 / 93 | 11,308 | 9,952 | 5 | 40 |
| grid_ctrl | 96.7 / 93 | 4,107 | 1,289 | 0 | 0 |
| conv | conv 128.9 / 120, pillar 156.0 / 93 | 10,588 | 10,519 | 45 | 66 |
| packetizer | sys 169.6 / 166, conv 149.6 / 120 | 965 | 1,381 | 1 | 0 |
| pillar_params | no figure: no register-to-register path | 458 | 1,076 | 0 | 0 |

Not run alone: `gige_port` as a whole, because its RGMII DDR cells can only be packed beside a pad (nextpnr:
`ODDRX1F ... Q output must be connected only to a top level output`), so its four parts were run instead.
The SDRAM controller needs `IO_CELLS=0`, which swaps its pin registers for fabric flip-flops, for the same
reason; its pin side is covered by the interface document's budget.

Two units miss their targets. The SDRAM controller's sys clock is limited by the row-status bank select and
the precharge and activate decision, both mostly routing (131.3 to 144.5 MHz over the seeds in
`runs/sdram-ooc.md`). The register bus's worst path is three LUT levels with 4.1 ns of routing from the
register address into the state register (136.3 MHz here, 146.2 MHz on seed 2). Single seeds move these
figures by 10 to 15 MHz.
