# First full-size place and route

Netlists from `flow/build.py synth` at commit 3b6089b (the shell synthesized on its own, then core and top
level, then merged). nextpnr-ecp5 0.11, `--85k --package CABGA554 --speed 7 --placer static --router router2`,
constraints/pins.lpf and constraints/clocks.lpf, no allow-fail option. Highway seed 1 was run by hand with
the same options and a placement dump before routing; the other runs come from `flow/build.py pnr`.

## Routing

The first exploratory highway run (an older netlist) used router1, which stalled near 140,000 unrouted arcs
after 40 minutes, and router2 on the same placement levelled off near 13,500 overused wires. On the current
netlist router2 converged in 199 iterations, about 9 minutes, so every run now uses router2.

## Highway, seed 1

| Resource | Used | Device |
|---|---|---|
| LUT4 (TRELLIS_COMB) | 54,688 | 83,640 |
| FF | 46,294 | 83,640 |
| DP16KD | 118 | 208 |
| MULT18X18D | 124 | 156 |
| I/O | 104 | 365 |

| Clock | Achieved | Constraint |
|---|---|---|
| sys | 62.1 MHz | 125 MHz, fail |
| pillar | 52.8 MHz | 70 MHz, fail |
| conv | 73.0 MHz | 90 MHz, fail |
| rgmii0 receive | 132.4 MHz | 125 MHz |
| rgmii1 receive | 128.3 MHz | 125 MHz |
| rgmii2 receive | 95.3 MHz | 125 MHz, fail |

nextpnr printed no hold section, which it prints only when it finds a violation. Every unit alone met or came
within a few percent of a third above its clock, so the losses are in the full chip:

- sys: the worst path runs from the sys reset flip-flop across the chip (5.3 ns) into the OR gate that forms a
  crossing's shared asynchronous reset and on to a synchronizer flip-flop's reset pin (9.8 ns), 16.1 ns with
  15.1 ns of routing. The domain resets drive 2,300 to 3,700 loads each from one flip-flop.

      long net 5.28 ns sys_rst ([20, 56] -> [97, 51])
      long net 9.80 ns shell_inst.regbus.pillar_bridge.request_cross.link_arst ([97, 51] -> [44, 30])

- pillar: the sweep assembler's join-window and timeout comparisons feed its state decisions in one cycle,
  51 steps and 18.9 ns from the microsecond counter to the table registers.
- conv: the SDRAM adapter's read-valid and request-ready reach the convolution's row loader combinationally
  across 40 rows of the die (3.2 ns and 1.6 ns of routing) and come back into its issue logic.
- rgmii2 receive: port 2's frame logic is placed up to 30 columns from its pins.

The crossing check (`flow/check_crossings.py`) finds 8 of the 12 cross-clock delays inside the shorter period
and 4 over it (18.3, 16.5, 10.3 and 9.3 ns against 8 ns). All four are domain resets entering another
domain's crossing through its shared asynchronous reset.

The next steps follow from these paths: a registered reset tree per domain with a local copy in every unit,
registered boundaries on the SDRAM ports, the assembler's comparisons computed a cycle ahead, and placement
regions for the port logic along the left edge.

## All runs

Eight runs went side by side, each on one core, with the machine also running the CI cases. Four routed.
The other four, and highway+ seed 1, were stopped by hand after 45 to 50 minutes because router2's overuse had
turned and was rising; none of them gives a timing figure.

| Variant | Seed | Routed | sys | pillar | conv | rgmii0 | rgmii1 | rgmii2 | Crossings over bound |
|---|---|---|---|---|---|---|---|---|---|
| highway | 1 | yes | 62.1 | 52.8 | 73.0 | 132.4 | 128.3 | 95.3 | 4 of 12 |
| highway | 2 | no: 730 overused wires at iteration 33, 2,694 at 63 | | | | | | | |
| highway | 3 | no: 101 at iteration 54, 5,852 at 125 | | | | | | | |
| highway | 4 | no: 3,104 at iteration 22, 10,965 at 36 | | | | | | | |
| highway+ | 1 | no: 4,386 at iteration 17, 8,883 at 27 | | | | | | | |
| surround | 1 | yes | 93.7 | 54.5 | 77.5 | 109.1 | 99.9 | 123.7 | 4 of 12 |
| surround | 2 | yes | 81.2 | 53.5 | 76.2 | 120.4 | 116.6 | 110.1 | 4 of 12 |
| surround | 3 | no: 344 at iteration 46, 4,287 at 76 | | | | | | | |
| surround | 4 | yes | 76.3 | 56.8 | 79.2 | 101.7 | 104.5 | 122.9 | 4 of 12 |

Frequencies in MHz against 125 (sys and receive clocks), 70 (pillar) and 90 (conv). Surround uses 53,977
LUT4 and 45,606 FF with the same block RAMs and multipliers as highway. No run meets any of sys, pillar or
conv, so no bitstream was packed. On every routed run the four crossings over bound are the same resets
entering a crossing. That routing converges on some seeds and not on others suggests the static placer leaves
congested spots; we have not located them yet.

The placement pictures of this run are no longer kept. `runs/placement-highway.png` and `runs/placement-surround.png` show the latest release's committed seed (`runs/release-1.1.md`).

## Shell placement across variants

The plan locks the shell's placement from one committed file. Binding the shell's 25,392 cells to the BELs of
the highway seed 1 placement before placing made nextpnr abort in placement refinement on every variant
(`Assertion failure: index < length`, relptr.h). On a small design with half its cells pinned, the static and
heap placers stopped the same way and the SA placer moved half of the pinned cells. The lock is withdrawn from
the flow, so the shell is placed afresh in each run and the variants' shell placements differ.
