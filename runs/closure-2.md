# Timing closure, second pass

The first locked runs on commit e624282 (`runs/first-locked-run.md`) missed sys on every run, rx0 on highway, conv on surround and
pillar on surround seed 4. `flow/paths.py` listed every failing endpoint of those runs
(`runs/failing-paths-1.0.md`): 346 and 352 sys endpoints on highway seeds 1 and 4, nearly all of them enables
and resets of wide registers whose logic ran through a reset or a handshake. The units were reworked against
those lists (staging, packetizer, register bus, receive and transmit buffers, SDRAM controller, receive MAC,
convolution loader and bitmaps, encoder, grid control; see the microarchitecture document's timing sections
and `runs/receive-parser.md`, `runs/sdram-ooc.md`, `runs/ooc-conv.md`, `runs/pillar-paths.md`), and the
merged design was placed and routed twice without the shell lock, which the changed shell netlist no longer
matched. Every run below is `flow/build.py pnr --no-lock` with `--placer static --router router2`,
`PNR_THREADS=2`, on a machine shared with other jobs.

## First merge (receive MAC, first sys round, convolution and encoder first steps)

Only highway seed 1 was let run to the end; the other three were stopped while router2 was still far from
converging, to free the machine for the next merge.

| Run | sys | pillar | conv | rx0 | rx1 | rx2 |
|---|---|---|---|---|---|---|
| first locked run, highway 1 | 100.9 | 81.1 | 92.8 | 104.6 | 141.7 | 144.8 |
| first merge, highway 1 | 110.2 | 78.3 | 107.4 | **151.3** | 186.8 | 169.7 |

rx0 and conv gained the most, from the receive parser's registered capture strobes and the convolution's
registered bitmap bits. sys fell from 346 failing endpoints to 19, led by the register bus's soft reset into
its command state (-1.07 ns), which the second sys round removed.

## Second merge (all units), with and without the DSP plan

The second merge (commit f2fab58) has every unit's rework. It was run on four seeds per variant. A copy of the
same netlist was also run with `flow/dsp_plan.py`, which binds the encoder's 40 multipliers to every other DSP
block of rows 34 and 58 before placement (below).

| Run | sys | pillar | conv | rx0 | rx1 | rx2 | router2 |
|---|---|---|---|---|---|---|---|
| highway 1 | | | | | | | stopped, overuse 9,319 at iteration 11 |
| highway 2 | | | | | | | stopped, overuse 4,514 at iteration 76 |
| highway 3 | | | | | | | stopped, overuse 6,844 at iteration 13 |
| highway 4 | 122.2 | 68.1 | **99.6** | **159.9** | **189.0** | **176.6** | routed, 96 iterations |
| surround 1 | 107.2 | 63.2 | **95.3** | **185.3** | **211.2** | **168.7** | routed, 75 iterations |
| surround 2 to 4 | | | | | | | stopped, overuse 5,511 to 9,681 at iterations 12 to 15 |
| surround 1, DSP plan | 109.3 | 67.1 | **95.2** | **145.1** | **188.1** | **174.1** | routed |

The receive clocks and conv now meet with room on every routed run. sys is down to 3 failing endpoints on
highway seed 4 (worst -0.18 ns, a reset between two SDRAM ports' copies) and 14 to 17 on surround (the
register bus's soft reset register, -1.33 ns, and port 1's receive-buffer commit, -1.15 ns on the DSP-plan
run). pillar now misses on every routed run, by -0.41 to -1.54 ns: grid control's 32-row scan window into its
row word, the register bus bridge's address into the pillar parameter tables' write enables, and an encoder
lane's factor lookup driven from another lane's code register, where synthesis had merged the per-lane copies.

## Routing congestion and the DSP plan

Router2 converged on two of eight runs of the second merge. We estimated routing demand per tile from each
placement (`flow/congestion.py`, bounding boxes of every net bit, 8 by 8 windows). On the runs that did not
route, the densest windows reached 120 to 147 against about 100 on the routed ones, and in every one of them
the largest share (21 to 38%) was the encoder lanes' multiplier products (`lanes.lane.multiplier.p`, 28 bits
from each of 32 multipliers), with their operands and the builders' front-end products next. The placer put
all 40 encoder multipliers side by side on one of the three DSP rows (y 34 in the release run, where they and
20 convolution multipliers filled all 52 sites).

`flow/dsp_plan.py` now binds the encoder's multipliers to whole DSP blocks, every other block from x 31 on rows
34 and 58, so that a block never mixes two clocks, and leaves the rest to the convolution and the builders.

| Netlist of the second merge | Densest window, no plan | Densest window, DSP plan |
|---|---|---|
| highway seed 2 | 91.1 (overuse 4,514 at iteration 76, stopped) | 110.3 (overuse 1,394 at iteration 24, then rising to 3,309 at 35, stopped) |
| surround seed 1 | 113.2 (routed) | 110.5 (routed) |
| surround seed 2 | 147.4 (overuse 9,681 at iteration 15, stopped) | 115.6 (overuse 218 at iteration 56, then rising to 2,511 at 85, stopped) |

The plan lowers the worst peak on two of the three seeds, but the builders' multipliers then crowd the
blocks left free on row 58, and no seed that failed without the plan routed with it. The plan is therefore
off by default (`PNR_DSP_PLAN=spread` turns it on), and the runs now keep router2's congestion heatmaps per
iteration (`--router2-heatmap`), so that the next run that fails to converge shows where its overuse sits
instead of our estimate of it. The cause of the non-convergence is not fixed.

## Fixes after the second merge

The failing endpoints of the two routed runs and the DSP-plan run were fixed at their cause before the
release run:

| Clock | Group, worst slack | Fix |
|---|---|---|
| sys | register bus soft reset register, cleared from a decode of the command state (-1.33 ns) | the decision goes through two plain flip-flops (`sys_reset_due`, then `soft_sys_reset`), one cycle later |
| sys | one reset flip-flop feeding every SDRAM port's crossing copies across the die (-0.18 ns, no logic) | a kept root copy per port, which feeds that port's own and its crossings' copies |
| sys | SDRAM pick choice into the shared-bank flag, bank touch into the column-ready flag (-0.09, -0.07 ns) | own kept copies of the choice and of `touch_all`; the logic depth is unchanged |
| sys | packetizer state into the header copy's shift enable (-0.08 ns) | the reset left out of the enable |
| sys | port 1 receive buffer commit (-0.11 and -1.15 ns) | not changed |
| pillar | grid control's scan row through the 32-row window mux into the row word and its own enable (-1.54, -0.62 ns) | the scan bit picked in registered steps from kept per-part copies of the row |
| pillar | register bus bridge address into the pillar parameter tables' write enables (-0.67 ns) | a registered write strobe per table word, the table written a cycle after the acknowledge |
| pillar | one encoder lane's code register driving another lane's factor lookup (-0.41 ns) | synthesis had moved the per-lane code copies into the factor tables' read ports (`memory_dff`) and merged the flip-flops it put back; a power-up value keeps them out of the read ports |

Two merges of equal flip-flops were also found in synthesis: `(* keep *)` on a register declaration does not
stop Yosys from merging equal flip-flops, so the SDRAM scheduler's three copies of its pick choice had become
one; the attribute now sits on the always block. And `mac_tx`'s TX_EN had no power-up value, so synthesis
gave its flip-flop a set as its power-up state, and the synthesized netlist sent a one-cycle burst on every
port as the PLL locked (the netlist smoke test's failure in the release); TX_EN now powers up low and stays
low until the first reset, and the local reset copies power up asserted.

## Release run

`make full` in a fresh clone of commit 31a275e with an empty `build/` (`PNR_JOBS=8 PNR_THREADS=2`): synthesis,
the hold self-test, highway and surround on seeds 1 to 4 with the shell lock, then the report, crossing, I/O and
shell checks. The lock was made by `make shell-place` from the unlocked highway seed 1 placement of the same
netlist, checked against the packings of highway, highway+ and surround: 27,288 shell cells and 1,144 carry
cells locked, 195 shell cells released (4 share a cluster with the core or a constant driver, 191 are packed
differently by the three variants). The machine also ran the rate simulations, a gate-level build, the units
alone and a clean-clone CI, so the run times are long. Every run placed and routed.

Frequencies in MHz against 125 (sys and the three receive clocks), 70 (pillar) and 90 (conv); bold meets.

| Variant | Seed | sys | pillar | conv | rx0 | rx1 | rx2 | Hold | Crossings | I/O registers |
|---|---|---|---|---|---|---|---|---|---|---|
| highway | 1 | 109.7 | **78.7** | 89.0 | **187.0** | **169.8** | **160.9** | met | 12 of 12 | 90 of 90 |
| highway | 2 | 114.2 | 65.3 | 80.1 | **175.2** | **163.0** | **168.6** | met | 12 of 12 | 90 of 90 |
| highway | 3 | 117.4 | **78.1** | **91.5** | **183.4** | **143.6** | **162.3** | met | 12 of 12 | 90 of 90 |
| highway | 4 | 105.6 | **76.0** | 69.3 | **182.9** | **194.6** | **175.6** | met | 12 of 12 | 90 of 90 |
| surround | 1 | 117.3 | **73.7** | 87.5 | **192.3** | **184.8** | **169.2** | met | 12 of 12 | 90 of 90 |
| surround | 2 | 118.7 | **75.3** | 78.8 | **183.0** | **170.6** | **164.9** | met | 12 of 12 | 90 of 90 |
| surround | 3 | 118.3 | **75.8** | 78.3 | **181.3** | **173.6** | **168.2** | met | 12 of 12 | 90 of 90 |
| surround | 4 | 110.2 | **70.8** | 79.9 | **182.4** | **179.5** | **171.3** | met | 12 of 12 | 90 of 90 |

Highway uses 50,539 LUT4 (nextpnr's count), 46,635 FF, 125 DP16KD and 124 MULT18X18D; surround 49,482 LUT4 and
45,907 FF. The shell compare found 0 of the 27,288 locked shell cells placed differently between highway and
surround on every seed:

    27288 locked shell cells, 0 placed differently in build/pnr/highway/seed1 and build/pnr/surround/seed1

No run met every clock, so ecppack packed nothing:

    release run: 3 checks failed: timing and utilization; highway seed 1 missed timing, not packed; surround seed 1 missed timing, not packed

Against the first locked run, the receive clocks now meet with 18 to 70 MHz of room on every run, pillar meets on
seven of eight, and routing converged on all eight runs with the lock, where two of four per variant diverged
before. sys rose from 94.5-117.8 to 105.6-118.7 MHz but still misses, and conv, which met on highway before,
misses on seven of eight.

## What limits sys and conv now

`flow/paths.py` on highway seed 1 and surround seeds 1 and 2 (the nextpnr critical path of every run names the
same groups):

| Run | Clock | Failing endpoints, WNS | Groups |
|---|---|---|---|
| highway 1 | sys | 29, -1.112 ns | staging `words_more` into the head skid's `held_word` enable (23, -1.11); register bus reply queue count into port 2's transmit store length reset (2, -0.46); three more under -0.1 |
| highway 1 | conv | 3, -0.128 ns | conv reset into a skip bitmap's shift copy; requantizer multiplier into its product register |
| surround 1 | sys | 15, -0.526 ns | staging crossing reset into `ring_head` enable (11, -0.53); SDRAM refresh into a bank's touch flag (-0.21); register bus reply queue count (-0.12) |
| surround 1 | conv | 5, -0.323 ns | requantizer `high_3` into `high_product_4` through the unregistered MULT18X18D |
| surround 2 | conv | 38, -1.583 ns | requantizer multiplier (14, -1.58); loader `start_copy` into `issue_row` and `issue_row_addr` resets (23, -0.86); a lane's product hold into its chain output (1, -0.64) |

pillar misses only on highway seed 2 (65.3 MHz), where nextpnr's critical path runs from the register bus
bridge's address (`pillar_bridge.dom_addr`) into the encoder's register read-back data, 15.3 ns; the same
read-back paths are the pillar critical path of five other runs, with 0.2 to 1.6 ns to spare.

The conv regression has two causes. The requantizer's four multipliers are the last MULT18X18D cells used
without their input and output registers (3.5 ns inside the cell), and with the shell locked the placer puts
them further from their operand and product registers; the convolution's first rework named this as its next
step. The loader's new row start copy drives the resets of the issue row registers. The sys groups are the
head skid that staging gained in this pass and its ring pointers, and the register bus's reply queue count into
port 2's transmit store. Each is one or two groups of a few flip-flops, so the next pass is short: the
requantizer multipliers with their registers (by instantiation, as in the lanes), the loader's issue resets from
their own registered strobe, the skid's enable and the ring pointer enables from registered flags, and the
reply queue's length load without its reset.

The placement pictures of this run are no longer kept. `runs/placement-highway.png` and `runs/placement-surround.png` show the latest release's committed seed (`runs/release-1.1.md`).

## Not run or not checked

- Highway+ was packed for the lock's cluster check but not placed and routed.
- The DSP plan was tried on three seeds of the second merge only; the release run does not use it.
- `flow/paths.py` was run on three of the eight release runs; the other five are summarized from nextpnr's
  critical paths.
