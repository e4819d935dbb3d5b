# Shell placed alone as the source of the lock

Netlists from `flow/build.py synth` on the merged RTL of this branch, nextpnr-ecp5 0.11.1, `--placer static
--router router2 --threads 2`, constraints/pins.lpf and constraints/clocks.lpf. The machine carried eight
full-chip runs at the same time, so the times below are long and uneven.

## Cause

The lock used to copy the shell from one unlocked highway run, so the ports sat wherever that run left
them, up to 40 tiles from their pins. It had also gone stale: the merged RTL renamed the SDRAM client
port cells, so the committed lock no longer matched the shell netlist and every locked run would have
stopped in the lock hook.

## Fix

The shell is now placed alone. `flow/shell_stub.py` writes a stand-in `core` with the same ports, and
`make shell-place` synthesizes the top level around it (25,750 cells, the shell netlist unchanged) and
places it. Every shell output feeds a stub LUT and every shell input comes from a stub LUT with a second
load (a register), so the packer pairs no stub cell with a shell cell. The shell netlist is the one every
variant uses, so the names match in the full netlists.

Regions were needed, because without them the static placer spreads the shell over the empty die and
the ports end up 42 to 56 tiles from their pins. We tried these placements of the shell alone:

| Placer and regions | Result |
|---|---|
| static, no regions | placed in about 4 minutes, ports 42 to 56 tiles from their pins (median) |
| static, per-unit regions, tied cells left free | strict legalisation of 17,707 cells for over 9 minutes, stopped |
| heap, per-unit regions | no progress past the start of the main loop in 3 minutes, stopped |
| SA, per-unit regions | wirelength 1,413,236 after 30 iterations in 5 minutes (static without regions: 93,531), stopped |
| static, one region for the whole shell, tied cells left free | legalised (HPWL 190,891), refinement stalled after iteration 5 for 9 minutes, stopped |
| the same with `--parallel-refine` | the same trace and the same stall |
| static, one region for the whole shell, every cell in a region (`shell`) | placed, HPWL 208,360 after legalisation, refinement 109 s |
| static, per-unit regions, every cell in a region (`units`) | strict legalisation for over 5 minutes, stopped |
| static, port band and the rest of the shell, every cell in a region (`sides`) | legalised (HPWL 197,846), refinement stalled after iteration 1 for 3 minutes, stopped |

Only the run with a single region for every logic cell placed. Every run with free cells beside
constrained ones, or with more than one region, stalled in the strict legalisation or in the refinement.
We read this as nextpnr 0.11 failing on clusters whose cells have different regions, but the `sides` run
stalled although the hook put every cluster it knows of into one region, so the cause is not settled.
The committed lock comes from the `shell` mode (`make shell-place`).

The single region is the union of the planned boxes, which includes the register bus box in the middle
of the left half. The placer put the ports there, next to the register bus and the stand-in core, so the
new lock holds the ports further from their pins than the old one:

| Unit | Old lock (highway run), median / 90% | New lock (shell alone), median / 90% |
|---|---|---|
| port0 | 12 / 40 | 49 / 69 |
| port1 | 24 / 39 | 44 / 63 |
| port2 | 22 / 32 | 49 / 68 |
| sdram_ctrl | 31 / 54 | 26 / 55 |

Tiles from each cell to the nearest pin of its own unit (`flow/shell_extent.py`; the old lock's cells
with the pins of the new run). The ports are therefore not beside their pins as the plan asks.

## Released cells

The extraction now ties a flip-flop to the LUT that feeds it only when that LUT has no other load, as the
packer does, instead of whenever the two happen to share a slice. With the old rule the stub run released
295 shell cells, with the new one 2:

    shell_inst.port2.rx_reset.chain_TRELLIS_FF_Q_1                                  data input tied low
    shell_inst.sdram_ctrl.port[0].adapter.write_path.write_fifo.rd_again_TRELLIS_FF_Q   data input tied high

Both are flip-flops with a constant data input, which the packer places with its constant driver. The
shell has 92 such flip-flops, and which of them meets the constant driver depends on the netlist. The 36
cells released by the old lock are gone from the merged RTL: 32 were write-FIFO data registers of port 0
fed by a LUT in the staging unit, now behind the skid buffer, and one was the port 4 read-valid LUT, now a
skid register. Neither full netlist has a shell flip-flop fed by a core LUT with no other load, or the
reverse (a netlist scan of highway and surround).

The lock hook also checks this in the netlist it is given. A locked flip-flop whose driving LUT has no
other load and is not locked (or the reverse) is left to the placer and named, and the shell compare then
fails on it.

## Full runs with the new lock

The lock binds in both full netlists (checked with the lock hook and a stop right after it):

    shell_lock: paired with a core cell, left to the placer: shell_inst.port2.tx_store.length_TRELLIS_FF_Q_1
    shell_lock: paired with a core cell, left to the placer: shell_inst.port2.tx_store.length_TRELLIS_FF_Q_10
    shell_lock: 28705 cells locked, 2 shell cells released to the placer, 2 paired with a core cell, 24 trimmed from this netlist

The 24 trimmed cells are register bus write-data flip-flops whose outputs the cores leave unused, so
Yosys removed them from the full netlists. The hook now accepts a locked cell that is missing from the
full netlist but present in the shell netlist, and still stops on a name the shell netlist lacks.

| | Before | After |
|---|---|---|
| Lock source | one unlocked highway run | the shell alone, `shell` region mode |
| Lock against the merged netlist | stale, stops on missing names | binds 28,705 cells, both variants |
| Shell cells released or left free | 36 | 2 constant-fed, 2 paired with a core LUT |
| Ports from their pins (median tiles) | 12 to 24 | 44 to 49 |

## Not run or not checked

- `make full` was not run to its end. `flow/build.py full --variant highway --variant surround --seed 1`
  started at 22:26 UTC. The surround run was stopped to free cores for the `sides` attempt. The locked
  highway run legalised (`HPWL after legalise: 854591.000000`; the run with the old lock ended its
  placement at 606,748, a later step, so the two only hint at the cost) and then printed nothing after the first refinement iteration for 10 minutes, until it was stopped
  at the end of the session. No timing, shell compare, I/O or crossing result with the new lock exists,
  and a refinement stall like the ones above is likely for the locked full design. A release run must
  watch for it; `PNR_TIME_LIMIT` (7,200 s) ends such a run as failed.
- The regions of the plan (ports in the left band) are not met by the lock, see above.
- Which of the 92 constant-fed shell flip-flops meets the packer's constant driver depends on the
  netlist. The lock releases the two it saw, and a locked one that meets the constant driver in a full
  run will show in the shell compare.
- The `units` and `sides` modes stay in the hook for further attempts; neither places with nextpnr
  0.11.1.
