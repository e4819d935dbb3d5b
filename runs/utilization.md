# Utilization per unit

Yosys `synth_ecp5 -nowidelut` netlists of commit e624282 (`make utilization`, which runs
`flow/utilization.py` on `build/synth/<variant>/lidar_top.json` from the first locked run, `runs/first-locked-run.md`). A cell is counted in
the unit whose hierarchy its name carries, so cells at a unit boundary can land in the neighbour's row. LUT4
here counts Yosys's LUT4 cells. nextpnr counts every carry cell as two and every LUT RAM as its slices, so its
TRELLIS_COMB figure is higher (51,477 for highway in `runs/pnr-round1.md`). The customer's columns are the
estimates from the requirements' table. They are no target.

## Highway
| Unit | LUT4 | FF | DP16KD | MULT18X18D | Customer's LUTs | RAMs | Multipliers |
|---|---|---|---|---|---|---|---|
| Gigabit ports (3) | 6,592 | 6,362 | 7 | 0 | 7,800 | 12 | 0 |
| Register bus | 1,639 | 1,978 | 1 | 0 | 1,800 | 2 | 0 |
| SDRAM controller | 4,422 | 4,861 | 5 | 0 | 2,600 | 6 | 0 |
| Shell, other | 517 | 263 | 0 | 0 | | | |
| Point front ends (2) | 1,245 | 2,180 | 0 | 18 | 4,400 | 4 | 24 |
| Pillar builders (2) | 3,736 | 3,766 | 48 | 0 | 5,500 | 24 | 4 |
| Pillar encoder | 9,429 | 9,952 | 5 | 40 | 6,000 | 12 | 16 |
| Grid control | 4,105 | 1,290 | 0 | 0 | 3,200 | 12 | 0 |
| Convolution | 10,368 | 10,286 | 45 | 66 | 12,500 | 44 | 68 |
| Packetizer | 811 | 1,149 | 1 | 0 | 1,500 | 8 | 0 |
| Sweep assembler | 2,266 | 1,579 | 6 | 0 | | | |
| Pillar parameters | 911 | 1,077 | 0 | 0 | | | |
| Staging | 855 | 801 | 0 | 0 | | | |
| Core, other | 2 | 54 | 0 | 0 | | | |
| Top level | 134 | 0 | 0 | 0 | | | |
| Total | 47,032 | 45,598 | 118 | 124 | 45,300 | 124 | 112 |

Other cells: $_TBUF_ 1, EHXPLLL 2, IDDRX1F 15, ODDRX1F 19, TRELLIS_IO 32
## Surround
| Unit | LUT4 | FF | DP16KD | MULT18X18D | Customer's LUTs | RAMs | Multipliers |
|---|---|---|---|---|---|---|---|
| Gigabit ports (3) | 6,592 | 6,362 | 7 | 0 | 7,800 | 12 | 0 |
| Register bus | 1,639 | 1,978 | 1 | 0 | 1,800 | 2 | 0 |
| SDRAM controller | 4,422 | 4,861 | 5 | 0 | 2,600 | 6 | 0 |
| Shell, other | 517 | 263 | 0 | 0 | | | |
| Point front ends (2) | 1,230 | 2,180 | 0 | 18 | 4,400 | 4 | 24 |
| Pillar builders (2) | 3,844 | 3,830 | 48 | 0 | 5,500 | 24 | 4 |
| Pillar encoder | 9,456 | 9,959 | 5 | 40 | 6,000 | 12 | 16 |
| Grid control | 3,732 | 1,291 | 0 | 0 | 3,200 | 12 | 0 |
| Convolution | 9,516 | 9,510 | 45 | 66 | 12,500 | 44 | 68 |
| Packetizer | 814 | 1,149 | 1 | 0 | 1,500 | 8 | 0 |
| Sweep assembler | 2,160 | 1,579 | 6 | 0 | | | |
| Pillar parameters | 914 | 1,077 | 0 | 0 | | | |
| Staging | 855 | 801 | 0 | 0 | | | |
| Core, other | 2 | 54 | 0 | 0 | | | |
| Top level | 134 | 0 | 0 | 0 | | | |
| Total | 45,827 | 44,894 | 118 | 124 | 45,300 | 124 | 112 |

Other cells: $_TBUF_ 1, EHXPLLL 2, IDDRX1F 15, ODDRX1F 19, TRELLIS_IO 32

The encoder (9,429 LUT4 against 6,000) and the SDRAM controller (4,422 against 2,600) remain the largest gaps.
The encoder came down from about 13,900 LUT4: bias and rounding moved into its requantizer, its lanes restart
through flip-flop resets instead of input multiplexers, and its divider takes one step a cycle. What is left
is 32 lanes of 28-bit adders, compares and operand multiplexers, the requantizer's eight-way read and the
544-bit row-bitmap multiplexer toward the convolution. In the SDRAM controller the crossing FIFOs of its six
ports take about 1,500 LUT4, the port adapters 1,800 and the skid buffers 570; the scheduler itself is about
1,200 (`runs/sdram-ooc.md`). Grid control grew by about 1,000 LUT4 with the registered clear strobes of its row
bitmaps.
