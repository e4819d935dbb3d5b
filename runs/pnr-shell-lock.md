# Shell placement lock, floorplan and hold check

## Shell lock on the release netlists

Netlists of release commit e624282 (`flow/build.py synth`, copied from the release build), nextpnr-ecp5
0.11.1, `--placer static --router router2 --threads 2`, constraints/pins.lpf and constraints/clocks.lpf. The
machine carried other full-chip and out-of-context runs throughout, so times are long and uneven.

### Cause

In the first locked run (`runs/first-locked-run.md`) the lock bound on surround but no surround run completed. Seeds 1 and 3 stopped in
routing and seeds 2 and 4 in the refinement:

    ERROR: Failed to route arc 2.0 of net 'shell_inst.port2.tq_data[27]', from X16/Y87/F3_SLICE to X17/Y88/DI4_SLICE.
    Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)

Both netlists connect `tq_data[27]` (a LUT RAM output of port 2's transmit queue) to the same six loads,
and the locked placements of the two slices were identical. The packed netlists differ. The packer keeps
the DI pin of exactly one flip-flop per LUT, the one it places beside that LUT, and moves every other load
to M. In highway `transmit.word` keeps DI and `transmit.dst_port` gets M, and in surround it is the other
way round, so surround's `dst_port` flip-flop had to be fed from inside the RAM's slice while the lock put
it in another one. A pack-only run of each variant, dumping every flip-flop's pins, found 36 shell
flip-flops that switch between DI and M: the 32 transmit registers behind port 2's four queue RAMs and
four constant-fed flip-flops, one of which (`write_fifo.rd_again`) shares a cluster with the packer's
constant driver in surround only and was locked there. The old placement dump tied a flip-flop to its LUT
only when the two shared a slice in the source run, so the lock could not see any of this.

The packer visits the flip-flops in the order of its cell table, which depends on the whole netlist.
Writing the netlist with its cells sorted by name, or with the shell's cells first, left all 36
differences in place.

### Fix

- The placement dump and the lock hook read the clusters from the packed netlist: carry input, wide-LUT
  inputs, LUT RAM write port and blocking cells, and a flip-flop's DI pin where the packer kept it.
- `make shell-place` packs every variant (a pre-place dump of its clusters, `build/pack/<variant>/clusters.json`)
  while highway is placed without the lock, and stops that run once the placement is written (no routing).
  The extraction releases every shell cluster that any of highway, surround and highway_plus packs
  differently. The Makefile target no longer sets `PNR_FLOORPLAN=shell`.
- The hook stops the run when a lock would split a cluster, bind a cell that shares a cluster with the
  constant driver, or put a paired flip-flop in another slice than its LUT. It still stops on a missing
  lock file, a locked cell missing from the netlist and a shell cell neither locked nor released.

    26918 shell cells and 1188 carry cells locked, 132 shell cells released (cluster shared with the core or a constant), 70 released (cluster differs between the 3 packed variants)
    shell_lock: 28106 cells locked, 202 shell cells released to the placer, 0 trimmed from this netlist

`make shell-place` took 12 min 9 s (wall clock, the three packed variants already cached; each pack and
dump takes under a minute) and wrote a lock file identical to the one used in the runs below.

| | Release lock | New lock |
|---|---|---|
| Cells bound (shell and carry), highway and surround | 28,176 | 28,106 |
| Shell cells released | 132 | 202 (132 shared with core or constant, 70 packed differently) |
| Surround, locked | no seed placed and routed (4 of 4 stopped) | seed 4 routed, seed 1 did not converge |
| Highway, locked | seeds 1 and 4 routed | seed 5 routed, seeds 1 and 4 did not converge |
| Shell compare, highway and surround | not run (no surround placement) | 0 of 26,918 locked cells differ |

### Runs with the new lock

Both variants were placed with the new lock (`flow/build.py pnr --seed N`). Every run placed, and the
hook printed the same line in each. Seed 1 of both variants and highway seeds 4 and 6 were stopped by hand,
the first three when router2's overuse stopped falling (the first locked run lost two highway seeds and two
unlocked surround seeds the same way) and seed 6 in placement once seed 5 had routed. Figures in MHz
against 125 (sys and the three receive clocks), 70 (pillar) and 90 (conv):

| Run | Placement (SA wirelength) | router2 | sys | pillar | conv | rx0 | rx1 | rx2 |
|---|---|---|---|---|---|---|---|---|
| surround 4 | 408,184 | 84 iterations, 460 s, routed | 100.6 | 81.4 | 89.5 | 130.9 | 149.9 | 145.7 |
| highway 5 | 439,713 | 91 iterations, 866 s, routed | 97.9 | 76.0 | 87.3 | 125.5 | 159.9 | 121.1 |
| highway 1 | 440,130 | stopped at iteration 65, overuse 758 and rising | | | | | | |
| surround 1 | 421,510 | stopped at iteration 38, overuse 1,109 and rising | | | | | | |
| highway 4 | 442,979 | stopped at iteration 68, overuse 1,261 and rising | | | | | | |

Neither routed run has a hold section. Both pass the crossing check (12 of 12 below their bound) and the
I/O check (90 of 90 pins with an I/O register).

The shell compare finds every locked cell at its lock BEL in every locked placement of both variants:

    26918 locked shell cells, 0 placed differently in build/pnr/highway/seed5 and build/pnr/surround/seed4
    26918 locked shell cells, 0 placed differently in build/pnr/highway/seed4 and build/pnr/surround/seed4
    26918 locked shell cells, 0 placed differently in build/pnr/highway/seed1 and build/pnr/surround/seed1

The new hook fails on the release lock, as it should. Binding the release lock file in the surround
netlist (a stop right after the hook) ends the run before placement:

    RuntimeError: shell_lock: 0 missing, 0 not in the lock file, 18 would split a cluster; regenerate the lock with make shell-place

and the shell compare of the release lock against the new surround placement reports 54 locked cells at
other BELs (exit code 1).

### Not run or not checked

- Both routed runs miss sys and conv, and highway seed 5 also rgmii2 (121.1 MHz), so no bitstream was
  packed. Whether the lock costs timing against unlocked runs was not measured on matching seeds.
- Router2 converged on two of the four locked runs that reached routing. The others stalled on congestion
  with every locked cell in place, as unlocked release runs did.
- The 202 released shell cells are placed freely and differ between the variants, so the shell is not the
  same cell for cell in those (the transmit queue of port 2 among them). Giving each of those LUT RAM
  outputs a single register load in the RTL would make the pairing unambiguous and let them be locked.
- The cross-variant check covers highway, surround and highway_plus as synthesized from the release RTL.
  A change to any variant's netlist needs `make shell-place` again, and the hook stops a stale lock.
- Highway_plus was packed for the check but not placed with the lock.

## Earlier runs at commit 9605122

Netlists from `flow/build.py synth` at commit 9605122 (the RTL is unchanged since the runs in the full-size
run record). nextpnr-ecp5 0.11.1, `--placer static --router router2`, constraints/pins.lpf and
constraints/clocks.lpf. The machine was shared with other jobs throughout, so times are long and uneven.

### Shell lock

Binding the shell's cells before placement aborted nextpnr on every variant. On a small design (290 logic
cells with counters, a LUT RAM, a block RAM and a multiplier) we bound cells one type at a time. I/O, IOLOGIC,
PLL, DCC, block RAM and multiplier cells bind without trouble. Any partial set of LUTs, flip-flops or LUT RAMs
failed in one of three ways, depending on the placer:

    Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)        static placer, refinement
    Assertion failure: bel != BelId() (/.in/nextpnr/ecp5/arch.cc:282)        static placer, then routing globals
    what():  dict::at()                                                      heap placer

The cause is the packer's clusters. A carry chain, and a LUT with the flip-flop it feeds in the same slice,
are placed as one unit. When part of a cluster is bound, the static placer leaves the rest unplaced (22 chain
cells in one run, found missing from the placement dump) and the router stops on the first one, or the
refinement moves a cluster onto a bound slot. The SA placer does not abort but rips up the chains and moved
208 of 229 bound cells. Binding whole clusters (the bound set closed over carry links and slices) placed and
routed with the static and the heap placer, with no bound cell moved.

The fix locks whole clusters only. The placement dump records each cell's carry-in neighbour and, for a
flip-flop, the LUT that feeds it from the same slice. The extraction groups the cells, keys the packer's own
carry cells (`$nextpnr_CCU2C_<n>`, renumbered in every netlist) by their distance from the nearest shell cell
in the chain, and releases a group that contains a core cell. The first extraction released 4,839 shell cells,
because the packer's carry cells at a chain's end were only reachable through another packer cell; following
the chain to the nearest shell cell brought that down to 35. The first locked highway run then had one locked
cell elsewhere, which the shell compare reported:

    shell_inst.port2.receive.er_seen_TRELLIS_FF_Q: lock X5/Y66/SLICEA.FF0, placed X8/Y60/SLICEA.FF0

Its data input is the packer's constant driver, with which it forms a cluster, and the constant driver is
shared with the core and was placed freely. Such flip-flops are now released as well (36 in all).

| | Before | After |
|---|---|---|
| Shell cells bound | 25,392, nextpnr aborts | 25,356 plus 1,212 carry cells, both variants |
| Shell cells left to the placer | all (lock withdrawn) | 36 (clusters shared with the core) |
| Missing lock file | run goes on without the lock | run stops |
| Shell compare, unlocked runs | not run | 25,354 of 25,357 differ (highway seed 1 against surround seed 1) |

    shell_lock: 26568 cells locked, 36 shell cells released to the placer

The lock file comes from highway seed 1 placed without the lock (`make shell-place`). That placement is the
same as the one in the earlier run record: both legalise to an HPWL of 542,335.

### Runs with the lock

Both variants were placed and routed with the lock on seed 1 (`flow/build.py`, no regions). Figures in MHz
against 125 (sys and receive clocks), 70 (pillar) and 90 (conv). The unlocked column is highway seed 1 from
the earlier run record, whose placement is the lock's source.

| | Highway, unlocked | Highway, locked | Surround, locked |
|---|---|---|---|
| Wirelength after placement | 475,042 | 606,748 | 522,854 |
| Estimated mean routing demand per tile | 40.5 | 46.4 | 40.3 |
| router2 | 199 iterations, 503 s | 64 iterations, 465 s | 109 iterations, 439 s |
| sys | 62.1 | 62.2 | 70.1 |
| pillar | 52.8 | 48.3 | 52.1 |
| conv | 73.0 | 76.5 | 61.4 |
| rgmii0 receive | 132.4 | 126.5 | 136.0 |
| rgmii1 receive | 128.3 | 142.6 | 134.7 |
| rgmii2 receive | 95.3 | 111.9 | 109.2 |
| Hold section | none | none | none |
| Crossings over bound | 4 of 12 | 4 of 12 | 5 of 12 |
| Locked cells elsewhere than the lock | | 0 of 25,356 | 0 of 25,356 |

The lock costs wirelength on highway, because its core is now placed around a fixed shell: 28% more, and the
estimated routing demand rises by 15%. The 36 released shell cells sat at different BELs in the two variants,
and every other shell cell at the same one. router2 still converged, in fewer iterations. The crossings over
their bound are the same domain resets entering a crossing as before, with sys into rgmii0 just over on
surround (8.10 ns against 8.00 ns). Surround placed with highway's shell is slower than surround placed freely
in the earlier record (seed 1 there: sys 93.7, conv 77.5), so the lock, taken from a highway run, costs
surround most of its sys and conv margin. No clock meets its constraint in either run, so no bitstream was
packed.

The I/O check on the locked highway run passed 58 of the 90 RGMII and SDRAM pins and failed the other 32:

    check_io: sdram_dq[0]: output enable driven from the fabric, not from its IOLOGIC
    check_io: 90 RGMII and SDRAM pins, 32 without an I/O register

Every SDRAM data output enable comes from one fabric flip-flop in the SDRAM controller, which the RTL chose
because the enable fans out to 32 pads. Every other pin uses its IOLOGIC register or DDR cell.

### Floorplan

The regions in `flow/floorplan.py` were honoured by both placers on the small design (static 28 s, heap 6 s,
every cell inside an 11 by 11 box). On the full design the static placer stayed in its last strict
legalisation for over 20 minutes with all regions, and for over 5 minutes with only the three port regions,
where the run without regions finishes that step within two minutes. The heap placer did not reach its first
iteration in 9 minutes. Every run was stopped by hand. Clusters that span two regions (about 390 flip-flops
fed by another unit's LUT) have no legal site, so the hook now leaves them out of their regions, but the stall
remained. A nextpnr issue ("Region constraints are hard to use on a large design") describes a strict
legaliser that cannot bring a cell back into its region; that matches what we saw. The release flow runs
without regions until this is resolved.

### Hold

nextpnr prints hold only when it finds a violation. The planted case, a 512-stage shift register on a
divided clock kept off the global network, gives:

    Info: 8 Hold/min time violations (showing 10 worst paths):
    Warning: Hold/min time violation for clock 'posedge divided':
    Info:       hold -0.27 -0.29 Source chain_TRELLIS_FF_Q_277.M

A path into the same clock delayed through six LUTs arrived 1.9 ns before the capture edge and produced no hold
section, so hold is checked only inside a clock. None of the four routed runs in the earlier record and neither
locked run has a hold section, so all of them meet hold.

### Routing congestion

router2 prints only totals, and the five runs that did not converge left no placement. We estimated routing
demand per tile from the four routed placements and their netlists (`flow/congestion.py`, bounding boxes of
every net bit, clock and reset trees left out). Mean demand is 34 to 40 per tile, and the densest 8 by 8
windows reach 89 to 123:

| Run | Densest window (x, y) | Demand | Largest shares |
|---|---|---|---|
| highway 1 | 80-87, 56-63 | 89.5 | encoder lane multiplicands and products 19%, builder front-end rotation and axis products 26% |
| surround 1 | 80-87, 56-63 | 95.8 | builder 0 front-end rotation and axis products 40%, builder 1 14% |
| surround 2 | 88-95, 56-63 | 122.7 | encoder lane multiplicands and products 29%, builder front-end products 25% |
| surround 4 | 56-63, 64-71 | 89.5 | convolution header and sweep data 18%, packetizer header crossing 9% |

The hot band is the multiplier row at y 58 between x 64 and 111, where the encoder's lane multipliers and both
builders' point front-end multipliers share sites and their 36-bit products fan back out into the fabric. A
second band at x 24-39, y 72-87 carries the encoder's two 544-bit row bitmaps (`grid_rows0` and `grid_rows1`,
up to 28% of a window) next to the convolution's row loader.

### Not run or not checked

- `make full` was not run end to end. Its pieces were: the hold self-test, both variants with the lock on seed 1,
  and on those runs the report, crossing, I/O and shell checks. Seeds 2 to 4 and highway_plus were not run, and
  ecppack was not reached because no run met timing.
- The floorplan regions are not in use (see above), so the ports are only as close to their pins as the lock's
  source run put them.
- 36 shell cells are released and differ between the variants.
- The I/O check fails on the 32 SDRAM data output enables.
- The out-of-context sweep (`make ooc-units`, seed 1) ran on all 15 units. Twelve gave figures and seven missed
  their unit target: assembler 71.1 MHz against 93, encoder 77.0 against 93, grid_ctrl 90.7 against 93, conv
  81.5 against 120, packetizer and staging sys 116.0 and 147.4 against 166, regbus sys 148.4 against 166. The
  gigabit port and the SDRAM controller cannot be packed alone, because their DDR and I/O register cells need
  top-level pads, and pillar_params printed no figure for its clock. These need a wrapper or a fix before the
  table goes into a run record.
- The per-unit utilization table attributes a cell by the name Yosys gives it, which follows the net it drives,
  so cells at a unit boundary can land in the neighbouring row.
