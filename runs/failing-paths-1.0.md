# Failing endpoints of the first locked run

nextpnr prints one critical path per clock, so an hour-long full-size run names a single path for sys although
hundreds of endpoints miss it. `flow/paths.py` repeats the setup analysis on a routed run and lists every endpoint
with negative slack, grouped by the registers involved. We ran it on the four routed runs of commit e624282 (`runs/first-locked-run.md`, highway seeds 1
and 4, surround seeds 1 and 4 without the shell lock).

## How the analysis works

The detailed timing in `report.json` gives the arrival time at each endpoint, but not the routed delay of the nets
in between, so the script gets those from nextpnr itself. It loads `routed.json` into nextpnr-ecp5 with `--run
flow/paths.py`, which restores placement and routing, and writes the routed delay of every net arc to a cache file
under `build/paths/` (about a minute per run, one thread). Cell delays come from the Trellis speed-7 tables at the
worst corner, applied as nextpnr 0.11 applies them:

| Cell | Arcs |
|---|---|
| TRELLIS_COMB, logic | A to D to F 0.208 ns (the wide-function multiplexer to OFX is not modelled and stops the script) |
| TRELLIS_COMB, CCU2 | A to D to F 0.208 ns and to FCO 0.401 ns, FCI to F 0.385 ns and FCI to FCO 0.063 ns in the lower half, FCI to F 0.349 ns and FCI to FCO 0 in the upper half |
| TRELLIS_COMB, DPRAM | read address to F 0.208 ns, with WAD, WD and WRE registered on WCK (WRE setup 0.329 ns) |
| TRELLIS_RAMW | address and data through to the RAM cells, 0 ns |
| TRELLIS_FF | clock to Q 0.460 ns, DI, M and CE setup 0, LSR setup 0.356 ns |
| DP16KD | clock to out and setup from the table of its REGMODE_A and REGMODE_B, and in the 36-bit mode DOA read on CLKB and DIB written on CLKA |
| MULT18X18D | table by registers (ALL: clock to P 0.656 ns, A and B setup 0.063 ns; NONE: A to P 3.497 ns) |
| IOLOGIC | clock to out 0.5 ns, setup 0.1 ns |
| TRELLIS_IO | O starts and I, T end an asynchronous path |

A cell type, LUT mode, table entry or connected port without a model stops the script with an error, and so does a
route-delay file without its end marker. Arrival times are propagated forward from every clocked output, kept apart
per launch clock, and every clocked input is an endpoint. Paths that start and end on the same clock are checked
against its period minus the setup time. Paths between clocks, and from or to a pin, are listed separately, with
the slack taken against the capture clock's period and the edges aligned.

For each clock the report gives the endpoint count, the number failing, WNS and TNS, then the failing endpoints
grouped by source and sink register (the name without the packer's `_TRELLIS_FF_Q_<n>` suffix and the bit index),
then grouped by sink register alone, then the worst 60 endpoints with their logic depth and the net with the
largest routed delay, and the worst path of the first ten groups step by step with each cell's placement. Each
endpoint is listed once, with the source of its worst path. Other failing paths into the same endpoint are not
named.

    make paths                                   # every run under build/pnr
    python3 flow/paths.py RUN --out FILE --count 60

## Calibration

The script compares its own arrival at every endpoint of `report.json` with nextpnr's, requires every endpoint it
times to be in that report, and compares each of nextpnr's critical paths (in-clock and cross-clock) with its own
worst path for the same pair of clocks, end point and start point included. It exits with 1 on any difference above
0.05 ns and prints the differences.

| Run | Endpoint arrivals | Critical paths | Largest difference |
|---|---|---|---|
| highway seed 1 | 116,162 | 20 | 0.000 ns |
| highway seed 4 | 116,162 | 20 | 0.000 ns |
| surround seed 1 | 114,522 | 20 | 0.000 ns |
| surround seed 4 | 114,522 | 20 | 0.000 ns |

The check catches small errors. With the upper carry half's FCI to F delay left at the table's 0.412 ns instead of
0.349 ns, 5,925 endpoints of highway seed 1 differ by up to 0.126 ns and the run fails. The first comparisons also
found three rules that the table above now carries. The DP16KD clock to out depends on REGMODE (on port B 0.837 ns
with the output register and 5.046 ns without), the 36-bit read port drives DOA from CLKB, and a LUT RAM's F output
is not a clocked output in nextpnr 0.11, whose model registers only the write ports.

nextpnr 0.11 times every MULT18X18D register on CLK0, even where the packer moved the multiplier to CLK2 and set
REG_*_CLK to match. This affects 15, 17, 19 and 0 multipliers in the four runs (in the order of the table above),
encoder multipliers on pillar whose CLK0 carries conv and convolution multipliers the other way round. The report
times them on their own clock and lists them at the end, while the calibration uses nextpnr's rule. On their own
clock none of their paths fails.

## Results

The figures come from `python3 flow/paths.py <run> --out <file>` on the four run folders of that build, with
the script as committed here. Failing endpoints, WNS and TNS in ns per clock. Clocks that meet everywhere (rx1,
rx2) are left out.

| Run | sys | pillar | conv | rx0 |
|---|---|---|---|---|
| highway seed 1 | 346, -1.913, -204.6 | 0 | 0 | 48, -1.563, -27.1 |
| highway seed 4 | 352, -2.580, -318.5 | 0 | 0 | 7, -0.368, -1.8 |
| surround seed 1 | 47, -1.400, -16.9 | 0 | 7, -0.336, -1.3 | 11, -0.668, -5.3 |
| surround seed 4 | 23, -0.492, -5.3 | 5, -0.868, -2.0 | 2, -0.181, -0.3 | 0 |

On highway, sys is dominated by the staging unit's local reset (`desc0_crossing.wr_rst`) reaching the CE of the
header and descriptor registers (`sweep`, `timestamp`, `stale`, `index`, `count`, `length`, `ring_tail`) and the
port receive stores, and by port 2's `rx_store.ring.rst` reaching the CE of the register bus's reply registers
(`length`, `reply_mac`, `reply_ip`, `reply_port`). On surround seed 1 the staging unit's `pillar_reset_sync.stable`
into `stale` leads, and on seed 4 port 2's reset into the register bus again. rx0 fails only on the receive
parser's `at` decode into the capture enables of `peer_mac` and `target_ip`. The lists themselves are generated by
`make paths` and are not kept in the repository.

## Not checked

Hold and minimum delays are not analysed. Clock routing delay and skew are ignored, as in nextpnr. Arrival times
are calibrated for every cell kind above, but setup times only where a critical path in the logs shows them
(flip-flop DI, M, CE and LSR, multiplier A and B). The DP16KD, LUT RAM write and IOLOGIC setup times come from the
tables and nextpnr's fixed values without a run that confirms them. The I/O paths to and from pins are only listed,
not checked against a board budget.
