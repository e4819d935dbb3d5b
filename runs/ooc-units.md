# Units alone

Every unit placed and routed out of context on the RTL of commit d0d81fd, the third closure pass
(`flow/ooc_all.py --jobs 2`, which `make ooc-units` runs, and so `flow/ooc.py` per unit). nextpnr-ecp5 0.11,
`--out-of-context --placer static --router router2`, seed 1, each clock about a third above its full-chip
target: sys and receive 166 MHz, pillar 93 MHz, conv 120 MHz. The machine was shared with the rate runs and
a clean-clone CI. The receive and transmit buffers are not in `flow/ooc_all.py`; their rows are the runs by
hand on the commits named.

| Unit | Clock, achieved / target MHz | LUT4 | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| mac_rx | 174.1 / 166 | 718 | 709 | 0 | 0 |
| mac_tx | 142.6 / 166 **missed**; 184.7 on 08cdc77 | 1,061 | 806 | 0 | 0 |
| udp_rx_buffer (by hand, 57e892b) | 185.5 / 166 (175.9 on seed 2) | 332 | 457 | 2 | 0 |
| udp_tx_buffer (by hand, ca7f479) | 198.6 / 166 (179.1 on seed 2) | 332 | 154 | 2 | 0 |
| tx_mux | 248.5 / 166 | 200 | 183 | 0 | 0 |
| mdio_master | 272.6 / 166 | 119 | 105 | 0 | 0 |
| regbus | sys 156.4 / 166 **missed**, pillar 158.4 / 93, conv 190.5 / 120 | 1,834 | 2,066 | 2 | 0 |
| reset_ctrl | sys 417.5, pillar 408.0, conv 365.0 | 58 | 54 | 0 | 0 |
| sdram_ctrl (`IO_CELLS=0`) | sys 144.2 / 166 **missed**, ports 140.1 to 209.9 against 93 to 166 | 5,555 | 4,777 | 5 | 0 |
| staging | sys 169.9 / 166, pillar 175.7 / 93 | 1,246 | 1,007 | 0 | 0 |
| regdec | 806.5 / 93 | 100 | 35 | 0 | 0 |
| pillar_params | 185.2 / 93 | 456 | 1,165 | 0 | 0 |
| assembler | 110.8 / 93 | 2,241 | 1,546 | 6 | 0 |
| builder (with its front end) | 115.8 / 93 | 3,337 | 2,974 | 24 | 9 |
| encoder | 102.5 / 93 | 11,390 | 10,059 | 5 | 40 |
| grid_ctrl | 121.6 / 93 | 2,377 | 1,489 | 0 | 0 |
| conv | conv 138.2 / 120, pillar 180.3 / 93 | 10,720 | 10,532 | 45 | 66 |
| packetizer | sys 190.3 / 166, conv 167.1 / 120 | 1,087 | 1,420 | 2 | 0 |

Three units missed their target alone on d0d81fd, and `mac_tx` meets it from commit 08cdc77 on. The SDRAM controller has now missed on three reworks (135.8, 147.3 and
144.2 MHz on seed 1, against 166); its worst paths alone are the pick's next-open decision into the urgency
flag (1.3 ns of logic and 5.5 ns of route) and port 0's request FIFO pop, so what limits it is the spread of
its scheduler over the unit's area, not one deep decode. In the full-chip runs the controller's paths meet
125 MHz. `mac_tx` fell from 182.9 to 142.6 MHz with its reset taken out of the header registers, because the
header's clock enable was then decoded from the state in two LUTs and routed 3.6 ns to the far bits. Commit
08cdc77 takes the enable off the header (it loads in every preamble cycle and shifts otherwise, from a load
flag set a cycle ahead with one kept copy per seven bytes) and registers the framer's ready to the transmit
store. Alone it then reached 184.7, 178.0 and 174.0 MHz on seeds 1 to 3, against 142.6, 173.7 and 153.7 MHz
before. The register bus
fell from 176.6 to 156.4 MHz on the same seed with no change of its own in this pass, and its earlier seeds
spread from 148 to 176 MHz. The assembler (110.8 MHz) and staging (169.9 MHz) meet alone for the first time,
and the convolution reaches 138.2 MHz.

On the RTL of commit 4d06ef4 (the first round of this pass) the same run gave mac_tx 182.9, regbus 176.6,
sdram_ctrl 147.3 (port 0 160.4, missed), staging 181.5, assembler 110.8, conv 120.3 and packetizer 184.6 MHz.

Not run alone: `gige_port` as a whole, because its RGMII DDR cells can only be packed beside a pad (nextpnr:
`ODDRX1F ... Q output must be connected only to a top level output`), so its MACs and buffers were run instead.
The SDRAM controller needs `IO_CELLS=0`, which swaps its pin registers for fabric flip-flops, for the same
reason; its pin side is covered by the interface document's budget.

Single seeds move these figures by 10 to 20 MHz. The units are routed with router2 here, while the
full-chip release runs use router1 (the third closure pass, "Router1"); the two misses and staging were run
again with router1 below, the rest of the table was not.

## Router1, three seeds (commit 9994dd3)

The two units that missed alone, and staging after its verdict change, were run again with router1, the
release router, which `flow/ooc.py` now uses by default (`PNR_ROUTER` picks another), on seeds 1 to 3 side by
side with a full release run and a CI run on the machine.

| Unit | Seed 1 | Seed 2 | Seed 3 | Target |
|---|---|---|---|---|
| regbus, sys | 200.1 | 186.5 | 196.9 | 166 |
| sdram_ctrl (`IO_CELLS=0`), sys | 155.9 **missed** | 165.4 **missed** | 160.4 **missed** | 166 |
| staging, sys | 181.2 | 186.2 | 177.9 | 166 |
| staging on fe8bc77, sys | 192.7 | 195.7 | 190.3 | 166 |

Staging was run on 9994dd3 with its verdict reading fill flags registered already selected by head, and
on fe8bc77 with the per-head flags registered as before and selected by a local copy of head (the third
closure pass, "Staging verdict"). The register bus meets on every seed with router1, so its earlier miss was router2's. The SDRAM controller
still misses, by 0.6 to 10 MHz. On seeds 2 and 3 its worst path is port 0's write FIFO, a DP16KD read
without its output register (5.05 ns clock to out) into the incoming-word register:

```
Info:   clk-to-q  5.05  5.05 Source port[0].adapter.genblk1.write_path.write_fifo.mem.0.0.DOB2
Info: 5.05 ns logic, 1.00 ns routing
```

and on seed 1 the prefetch reservation count of the same port (2.45 ns of logic in two carry chains, 3.96 ns
of route). Both sit in the shell, so changing them means a new shell lock. In the full chip at 125 MHz the
path has 2 ns to spare, and it was not the worst sys path of any routed run of the third pass's run C.

## Figures of the second release cut (RTL 05523a5)

mac_tx 171.6, tx_mux 400.3, mdio_master 179.8, regbus sys 167.2, sdram_ctrl 135.8 (missed), staging 151.4
(missed), pillar_params 209.7, assembler 82.8 (missed), encoder 105.7, conv 118.4 (missed), packetizer 183.2 MHz,
the other units as in the table above. The assembler had been listed at 93.8 MHz, which was a placement
estimate read by the old parse.

## Earlier figures: the sys units after the parse fix

`flow/ooc.py` read a missed clock's figure from the placement estimate, because nextpnr prints the routed
figure of a missed clock as a warning under `--timing-allow-fail`. With the pattern fixed, the release RTL
(e624282) routes at these sys figures on seeds 1 and 2: staging 158.9 and 165.2 MHz (pillar 148.6 and
160.1), regbus 128.6 and 133.7, packetizer 134.2 and 150.1, udp_rx_buffer 148.0 and 161.0. So staging, the
packetizer and the receive buffer missed 166 MHz at the release too, and the regbus figure above the table
(136.3) was the estimate. The four rows marked with a commit were rerun on that commit, seed 1, after the
sys timing rework described in the microarchitecture document (section Sys domain timing). Seed 2 is in the
record "Unit timing reworks of the first closure passes, alone and in the full chip". The other rows are unchanged, and a missed figure among them may still be the estimate.

The packetizer and the receive and transmit buffers were rerun on seeds 1 and 2 on the commits in their rows,
after their block RAMs were given the DP16KD output register and their fill flags and issued word were
shortened (microarchitecture document, section Sys domain timing). Each now uses two DP16KD cells, 18 bits
wide. The packetizer at 1,069 LUT4 and 1,447 FF is the seed 1 build.
