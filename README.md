# Burdock-HSC

Burdock-HSC is the hyperspectral block compressor of a small-satellite pushbroom imager. It takes blocks of 64 pixels by 64 bands of 12-bit samples from the frame-buffer controller, extracts up to 16 pixels by an orthogonal-projection transform, and sends the centroid, the selected pixels' spectra and the projection coefficients as Golomb-Rice codes to the downlink packetizer. It is one flat block, `hsc`, on sky130hd at 80 MHz, with ten SRAM macros in an L-shaped outline and only the approved cell list.

![Placed layout](runs/place.png)

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the plan review is `doc/design_review.rst` and the integration notes are `doc/integration.rst`.

## Status

Figures below come from the runs recorded in `runs/` on the RTL and flow of commit baabeb4 (run P3 and its global route G3, bench B1, mutants M2). Nothing has been routed yet, so the design is **not signed off**: the only sign-off runs so far are `signoff run --only lock,design,bench,mutants` and `signoff run --early` on the placed database, both of which pass. Timing figures rest on placement estimates and on the SRAMs' typical-only Liberty, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput, 12-pixel block | at most 31,250 cycles | 26,836 cycles | B1 |
| pass turnaround | at most 100 cycles | 74 cycles, asserted in every pass | B1 |
| core clock at ss_100C_1v60 | 12.5 ns, 0.4 ns setup uncertainty | WNS +0.78 ns after detailed placement | P3 |
| APB clock | 20 ns, 0.6 ns uncertainty | WNS +6.1 ns after detailed placement | P3 |
| hold at ff, 50 ps uncertainty | met | not run (no clock tree yet) | |
| scan shift | 20 MHz, eight chains | eight chains of 691 to 692 flops stitched, shift timing not run | P3 |
| size | about 38,000 placed cells | 39,642 at LANES = 4 | P3 |
| utilization over the L | 46% | 45.7% (outline not yet frozen) | P3 |
| global route, met1 to met4 | no overflow | 1,228 overflow, at the west half of the lane channel, the R4 to R5 gap and the band above R5 | G3 |
| approved cells only | no other cell | synthesized netlist and placed database pass | P3 |
| hold buffers | under 8% of cell area | not run | |
| static IR drop | within 3% per rail | not run | |
| bench mutants | 26 of 30, 14 of 20 in control | pass | M2 |
| coverage | 90% of lines and branches | not run | |

`signoff/pending` lists one item: the specification's planned size in the locked limits (76,000 cells) is twice the requirements' figure of about 38,000, so the size check is looser than intended.

Open: clock tree, routing, parasitic extraction, the full sign-off run in both modes, gate-level simulation, coverage, the scan shift simulation, the four-state reset run, the hold-buffer and IR checks, and the frozen outline. The placed logic gathers in the west half of the lane channel, and global routing overflows there and in the band above the banks (see `runs/place-p1-p3.rst`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, the tests of the cell-list, floorplan and own sign-off scripts, `signoff run --only lock,design,bench,mutants,coverage`, the flow through detailed placement, the cell and floorplan checks on the placed database and `signoff run --early` |
| `make signoff` | the flow to GDS, then `signoff run signoff/hsc.toml` and the own checks on the routed database (scan shift, four-state reset run, approved cells, hold-buffer share, utilization and floorplan); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `floorplan`, `place`, `legal`, `cts`, `grt`, `route`, `finish` | the flow stages, each redone only when the content of its inputs changes |
| `make flow-report`, `make congestion` | timing, cell count and a picture of the placed design, and its global route |
| `make vectors` | regenerate `tests/cases/` from the reference model |

`.ci/run` installs what it needs and calls `make ci`. The build goes to `build/`.

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, sky130A with sky130_fd_sc_hd and sky130_sram_macros (`$PDK_ROOT`), and the `signoff` command, which is the project's sign-off. Only a SIGNOFF PASS from `signoff run signoff/hsc.toml` counts as signed off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`hsc.sv` is the top) |
| `tb/` | the self-checking testbench and its port models |
| `model/` | the bit-exact Python model, the decoder and the vector generator |
| `tests/cases/` | vectors and check inputs that the project writes |
| `sim/macros/` | simulation models of the two SRAM macros |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | the OpenROAD-flow-scripts configuration, hooks, the cell-list script and the checks |
| `signoff/` | the sign-off configuration and the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, design review and integration notes |
