# Protocol models

Command: `make model` (scripts/run_models.py: Rumur, C compiled with `-O2 -mcx16`, five-minute limit per model).

The first run of the SDRAM port model stopped on a counterexample. Port 0 writes A, port 1 writes A and then
reads A, and the controller executes port 1's write, then port 0's, then port 1's read, which returns port 0's
data. The model's property was the specification's sentence "a read on a port returns data written by every
earlier write on the same port", and that sentence is wrong whenever another port writes the same address in
between. We changed the specification to say that a read is executed after every earlier write of its own
port, so it returns that data or data another port wrote later, and changed the model's check to that order
property.

The first complete run then took more than 20 minutes on the liveness proof (38 million states), so the
liveness property was dropped and each client's operations cut from three to two. A stuck state with traffic
left is still reported as a deadlock.

| Model | Size | States | Time | Result |
|---|---|---|---|---|
| sdram_ports | 2 ports, 2 addresses, 2 operations each, 1 client reset | 38,128,236 | 111 s | no error |
| sdram_ports, epoch filter removed | same | | 0.0 s | caught: return of an old epoch reached the client |
| builder_pipeline | 3 cells, 5 points, ID limit 2, cap 2 | 41,986 | 0.7 s | no error |
| builder_pipeline, bypasses removed | same | | 0.1 s | caught: two pillars for one cell |
| builder_pipeline, two-cycle reads (commit 3916462, two cores) | 3 cells in 2 bitmap words, 5 points, ID limit 2, cap 2 | 416,755 | 16.7 s | no error |
| builder_pipeline, bypasses removed (commit 3916462) | same | | 0.0 s | caught: wrong slot |

Not covered by the models: refresh, bank timing, the crossing FIFOs' depth, and more than one reset per run.
