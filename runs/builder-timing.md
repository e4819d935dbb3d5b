# Pillar builder alone at 93 MHz

Command: `flow/ooc.py builder --clock clk=93 --param VARIANT=N --files rtl/core/builder*.v rtl/core/frontend.v`
(Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--out-of-context`, static placer, router2, seed 1).

Before the change the builder met 93 MHz alone in every variant, but with little room on highway+. Its worst
path there ran from `sweep_set` through the choice between the two sets' bitmap words, the three-deep
forwarding mux, the bit test and `next_id`, with 8.1 ns of its 10.0 ns in routing:

    clk-to-q 0.46  Source sweep_set_TRELLIS_FF_Q.Q
    routing  2.46  Net done_data[0] (80,24) -> (77,25)
    ...
    setup    0.00  Source b3_limit_TRELLIS_FF_Q.DI
    1.92 ns logic, 8.08 ns routing

Yosys maps every inferred block RAM read without the DP16KD output register, so the RTL had kept its second
read cycle in a fabric flip-flop behind 5.05 ns of clock-to-out. The bitmap and count RAMs are now DP16KD
instances with REGMODE OUTREG, whose clock-to-out nextpnr gives as 0.84 ns. That register takes the place of
the fabric one, so the read latency stays two cycles and the forwarding still covers three points. The
forwarding itself was rebuilt so that every choice (which set, which half on highway+, whether the third
point's word replaces a colliding read) is made in the stage before the data, leaving an AND-OR of registers
after the RAM. The pillar ID moved one stage later, which takes `next_id` out of the bit test.

| Variant | 9605122, MHz | a31c232, MHz | With registered room flags, MHz | LUT4 | FF | DP16KD before, after |
|---|---|---|---|---|---|---|
| highway | 102.4 | 112.6 | 112.5 | 3,318 | 2,974 | 24, 24 |
| surround | 98.3 | 101.9 | 103.7 | 3,356 | 3,006 | 24, 24 |
| highway+ | 100.1 | 103.5 | 109.6 | 3,466 | 3,042 | 26, 28 |

Highway+ takes two more block RAMs because `builder_block_ram` drives one DP16KD at up to 18 bits, so the
256 extra bitmap words of each set now sit in two blocks where Yosys had used one 36-bit block. The worst
paths after the change are no longer RAM paths. On highway it is the collision compare in b1, and on
highway+ the SDRAM port arbiter's room checks feeding the clock enable of the cell queue's head register:

    clk-to-q 0.46  Source write_data_fifo.count_TRELLIS_FF_Q.Q
    ...
    routing  3.19  Net cell_fifo.load (90,32) -> (84,25)
    setup    0.00  Source cell_fifo.out_data_TRELLIS_FF_Q_11.CE
    1.93 ns logic, 7.73 ns routing

The arbiter now takes the room of its tag, write-data and map-read queues from registers, computed one
cycle late against one entry less. Each of these queues gains at most one entry a cycle, so the bounds are
the same, and the throughput of the unit bench's sustained-rate sweep moved from 14.09 to 13.85 million
points a second at 70 MHz (configuration 1). The worst path on highway+ is then the collision compare in b1
that gates the test masks, 9.12 ns with 7.06 ns of routing.

Each figure comes from one seed on a shared machine. The builder has not been placed and routed in the full
chip since, so its share of the pillar domain's 52.8 to 56.8 MHz in the last full-size runs is not yet known.

## Checks of the same commits

| Check | Result |
|---|---|
| `tb/unit/builder/run.sh`, five configurations | 5 passed, 0 failed, at a31c232 and with the room flags |
| `make model` | builder_pipeline 416,755 states in 16.7 s, bypasses removed: wrong slot |
| `make lint` | no warnings in any variant |
| `scripts/run_cases.py --jobs 2 sparse_surround drift_join_highway`, at a31c232 | both pass bit-exact, 1,662 and 3,133 checks, 368 s and 540 s |
| `scripts/run_cases.py --no-make --jobs 1 overfull_highway pillar_limit_highway`, at f5abbff | both pass bit-exact, 2,107 and 1,081 checks, 480 s and 588 s |
| `tb/unit/builder/run.sh --plant`, 24 mutants, at f5abbff | 23 caught. The count that no longer saturates was missed, because no pillar got 32 points past the cap in a row. |
| `tb/unit/builder/run.sh --plant`, 24 mutants, at d3f71bc with the 160-point run | 24 caught |
| Builder bench, configuration 3, with the netlist model of DP16KD in place of the testbench model | 203,495 passed, 0 failed |
| `scripts/xcheck.py --variant 0` (the planted run not repeated) | no unknown level on any output pin after reset |

Not run: place and route of the full chip with these changes, the netlist smoke test and the other top-level
cases.
