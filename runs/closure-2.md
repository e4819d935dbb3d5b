# Timing closure, second pass

The release 1.0 runs (`runs/release-1.0.md`) missed sys on every run, rx0 on highway, conv on surround and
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
| release, highway 1 (locked) | 100.9 | 81.1 | 92.8 | 104.6 | 141.7 | 144.8 |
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
