# Unit timing reworks of the first closure passes, alone and in the full chip

These are the figures that the units document carried for each rework until it was cut back to the design as it
is. Nothing was run again for this record. Every commit named here is an ancestor of release 1.0 (ec33187), so
all of these changes went through the full-chip runs of that release and later ones. The current figures of the
units alone are in the record "Units alone". The out-of-context command is `flow/ooc.py UNIT --clock CLOCK=MHz
--seed N` (nextpnr-ecp5 0.11 `--out-of-context`), with the targets of the units document's "Clock targets".

## Transmit framer (`mac_tx`)

The header's clock enable was decoded from the state in two LUTs and routed 3.6 ns to the far bits. Commit
08cdc77 loads the header in every preamble cycle with no enable and registers the ready to the transmit store.
The MHz figures of both commits are in the record "Units alone". The worst paths, `--clock clk=166`:

| Seed | Before (d7bb925) | After (08cdc77) |
|---|---|---|
| 1 | header enable, 7.0 ns | ready decode into `q_ready`, met |
| 2 | | checksum adder into `csum_sum`, met |
| 3 | header enable, 6.5 ns | CRC step into `crc`, met |

In the full chip (surround, seed 4) the worst sys path had run from the framer's state through the
combinational ready into the ring's pop, with five levels of logic.

## Register bus, transmit mux, MDIO master, receive buffer (commit 9451503)

Seed 1, `--clock clk=166`: transmit mux 248.5 MHz, MDIO master 249.4, transmit framer 169.1, receive buffer
170.0. The register bus missed 166 MHz on seeds 1 to 3 with 150.4, 164.2 and 148.3 MHz, where the RTL of
0c61740 gave 167.2, 170.4 and 176.4. Its worst path differed on every seed (the conv bridge's response crossing
into the bridge state, the `in_sys` flag into the sys register enables, the executor state into the status
reset). A build without the bank counts' own down copy spread from 143.2 to 186.3 MHz on the same seeds, so the
miss was read as placement spread. With router1 the register bus met on every seed later (record "Units alone",
"Router1, three seeds").

## Sys units after the enable rework

In the first locked full-chip runs (record "First locked run (commit e624282)") nearly every failing sys endpoint was the enable
of a wide register whose logic ran through a reset or a handshake. Each enable was brought down to a state decode
or a flip-flop. Routed sys figures, `--clock sys_clk=166` with pillar 93 and conv 120 where the unit has them,
`clk=166` for the receive and transmit buffers. "First round" is staging f8fcf7f, regbus 2e75e58, packetizer
d561016 and receive buffer a331ea2. The transmit buffer was not run in the first round.

| Unit | Seed | e624282 | First round | After | Commit | Worst sys path after |
|---|---|---|---|---|---|---|
| staging | 1 | 158.9 | 171.9 | 151.4 **missed** | e87f2b2 | ring tail compare into its enable (6.6 ns) |
| staging | 2 | 165.2 | 172.9 | 183.0 | e87f2b2 | met |
| regbus | 1 | 128.6 | 154.3 | 174.9 | e87f2b2 | met |
| regbus | 2 | 133.7 | 166.3 | 173.9 | e87f2b2 | met |
| packetizer | 1 | 134.2 | 147.2 | 195.1 | 208ebc5 | met |
| packetizer | 2 | 150.1 | 143.1 | 182.8 | 208ebc5 | met |
| udp_rx_buffer | 1 | 148.0 | 158.3 | 185.5 | 57e892b | met |
| udp_rx_buffer | 2 | 161.0 | 151.2 | 175.9 | 57e892b | met |
| udp_tx_buffer | 1 | 173.7 | | 198.6 | ca7f479 | met |
| udp_tx_buffer | 2 | | | 179.1 | ca7f479 | met |

Staging's seed 1 path ran from one ring tail through the 11-bit compare with the ring head and the free
crossing's output into the tail's own enable (five LUTs, 5.1 ns of routing), not through the crossing's changed
write side. The same seed with the `cdc_fifo` of d204fc6 routed staging at 185.3 MHz. With the reset copies and
ready flags of b0e6e64, staging reached 181.5 and 169.2 MHz sys on seeds 1 and 2 (pillar 172.0 and 163.9), and
the packetizer of e5b9f9d 184.6 and 182.7 MHz sys (conv 203.0 and 167.4).

Two misses on the way: the transmit buffer's seed 1 at 162.4 MHz (d3e3e0a) on its room flag, a compare chain
behind the pointer subtraction, mended by decoding the limits from the difference's bits, and the receive
buffer's seed 2 at 160.5 MHz (ca7f479) on the beat count adder behind the queue read, mended by writing the count
into the ring with the length.

## Assembler

`--clock clk=93 --seed 1`: 82.8 MHz on 0c61740, 110.8 MHz on 19447f2 (join tests registered a cycle ahead,
table data out of reset). The worst path moved from the head select through the join tests and the start's
priority into the table's enables to a work queue's level through the room test into `S_IDLE`.

## Pillar encoder and pillar parameters

The encoder rework steps, `--clock clk=93`, each row adding one step to the last. The figures were written into
the units document with commit 621f99b, and the steps follow the encoder commits 5a00f4f (port 3 queue) to
a368dc2 (control copies). Start is the encoder as it joined the full chip. Every run used 5 DP16KD and 40
MULT18X18D.

| Step | Seed | MHz | LUT | FF | Critical path |
|---|---|---|---|---|---|
| Start | 1 | 92.4 | 11,276 | 10,728 | port 3's choice into the request registers' enable |
| Start | 2 | 99.7 | 11,276 | 10,728 | point FIFO's block RAM read (4.85 ns) into the lane operand |
| Port 3 queue | 1 | 99.7 | 11,301 | 11,450 | lookup stage's head 0 end test (`pillars0 - 1`) |
| Lane blocks | 1 | 91.7 | 11,284 | 9,870 | requantizer sum to a multiplier 61 columns away |
| Requant blocks | 1 | 90.8 | 11,285 | 9,454 | centroid queue level through the divider handshake |
| Centroid room | 1 | 108.6 | 11,304 | 9,455 | lane issue start into the centroid registers' enable |
| Centroid room | 2 | 90.6 | 11,304 | 9,455 | factor write address to lane 7's table, 10.5 ns of route |
| Factor copies | 2 | 89.9 | 11,300 | 9,599 | lookup barrier (ID compare, join level) into the record FIFO |
| Lookup barrier | 2 | 102.6 | 11,303 | 9,601 | clear queue level through the walk end into the state enable |
| Lookup barrier | 1 | 88.1 | 11,303 | 9,601 | lane 14's value enable from the shared stage controls |
| Control copies | 1 | 102.0 | 11,329 | 9,645 | point FIFO's block RAM read (4.85 ns) into the lane operand |
| Control copies | 2 | 95.3 | 11,329 | 9,645 | point FIFO's block RAM read (4.85 ns) into the lane operand |

The flip-flops fell by about 1,100 because the lane operands, the multiplicands and the first product registers
moved into the multiplier blocks. Before this rework, in the six finished full-chip runs of the merged netlist
(highway and surround, seeds 1, 2 and 4, no shell lock), the pillar clock's worst path was in grid control every
time. Before the per-group code copies, one code register reached lane 23's factor table through 17.9 ns of
routing in a full-chip run of an earlier merge (surround, seed 1). The run is not named. Before the code copies
got a power-up value, lane 27's code drove lane 24's table in the full-chip highway run (seed 4, 0.41 ns short).

With each register access registered at its reader (487c7fd), seed 1 gave the encoder 102.5 MHz, still limited by
the point FIFO's read, and `pillar_params` 167.4 MHz. Full-chip runs with the shell lock on the RTL of 7647e21
(`flow/build.py pnr`) gave the pillar clock 85.1 MHz on highway seed 2 and 76.1 MHz on surround seed 4, the two
slowest pillar runs of the second release (65.3 and 70.8 MHz there). `flow/paths.py` with a 1.0 ns margin listed
no pillar endpoint in either, where the release runs had the bridge's address into the read-back at -1.02 and
+0.16 ns.

## Grid control scan

In the integrated full-chip runs the scan's 32-row window mux missed the pillar clock. `flow/ooc.py grid_ctrl
--clock clk=93 --seed 1`, highway:

| Commit | Change | MHz | Worst path |
|---|---|---|---|
| 6a80155 | bit picked in registered levels (`C_PICK`), word selected straight from `scan_row` | 128.4 | `scan_row` into the word select |
| cab7ba7 | word registered from kept per-part row copies (`C_LOAD`) | 124.1 | row mark path into the bitmap |

## Not run or not checked

- None of these figures was rerun for this record, and none is a figure of the current release.
- The commit of the 17.9 ns full-chip run is not known.
- The mapping of the encoder rework rows to commits follows the commit messages. The runs themselves name no
  commit.
