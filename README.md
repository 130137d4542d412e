# Shelduck-VSW

Shelduck-VSW is the visibility-stream writer of a mobile GPU's binning pass.
It takes one primitive per cycle from the setup unit over a 208-bit
valid/ready link, tests its three edge equations and bounding box against
every bin of the pass, run-length codes each bin's visibility bits with an
order-0 Exp-Golomb code and writes each bin's stream to memory in 32-byte
lines through a 128-bit AXI4 write master. Configuration and the per-bin
stream pointers are reached over AXI4-Lite at half the core clock. It is
built in ASAP7 for 1.1 GHz as a top level with eight hardened copies of one
12-bin tile, four 128 x 64 1R1W buffer SRAMs and one 128 x 64 pointer SRAM.

![Routed top, release 1.0](runs/img/vsw_top_release_1_0.png)

**Release 1.0 is commit 30fe307. It is not signed off.** It is one
`make -k signoff SIGNOFF_FLAGS=--release` from a clean clone of that commit
(release runs, third release run). Its tile signed off, and its top failed
on setup (-44.3 ps), register clock-pin slew and port-register skew.

**The RTL and constraints of this commit are signed off at both levels.**
The fifth run of the reset fixes (release runs) ended in SIGNOFF PASS for
the tile (26 checks passed) and the top (28 checks passed), and `make
handoff` packs its databases, which the integration notes describe. The run
continued the build of the fourth run, made in a fresh clone of commit
111d90a, in an empty folder with an empty home folder, on 8 threads: the
tile and the top up to its second repair round are that run's, and the
top's third repair round (commit 8e487da), its threshold swaps, the
sign-off of both levels, the views, the project checks and the hand-off ran
anew, on commits 8e487da to ac4d565 (the later two change only the pending
list and the sign-off record). The top's setup slack is +8.5 ps at SS and
its hold slack +4.9 ps at FF (E). Flat timing across the hierarchy passed,
with setup +8.5 ps at SS and hold +4.4 ps at FF on a path out of a tile.
The project checks on the final databases passed, except the write master's
round trip, a listed miss. The run applied no release bars.

The tiles take the core reset from the top's first reset stage, so that
they and the top's own logic are reset at the same edges. The write master
holds its valids low until the core is out of reset, the core discards a
command or table access that the configuration side accepts before the core
is out of reset, the AXI4-Lite slave gives no response to an access whose
handshake falls on the edge that first samples `cfg_rst_n` low, and the
SRAMs' setup and hold checks carry the margin of their typical-only models.
The bench's `reset_pulse`, `cfg_reset` and `reset_accept` runs drive these
resets of one cycle.

Figures marked (E) rest on the SRAMs' abstract models, which have a typical
timing view only and no power model, and are estimates: timing through the
SRAMs, power and static drop.

The functional mode declares the scan inputs' setup paths false: with
`scan_en` low they reach only deselected scan inputs of the chains' first
flops, which the flat timing check proves on the routed netlists.

![Routed tile, second release run](runs/img/vsw_tile_routed.png)

The RTL is frozen. The tile's outline is 139.32 x 69.66 um (9,705 um²),
which follows from its 5,269 um² of synthesized cells with scan flops at 58%
starting utilization in a 2:1 core. The top's outline is 632.448 x
200.070 um (126,534 um²), which follows from two rows of four tiles, the
50 um spine, the 44 um keep-out gap, 10 um channels and 5.4 um edge
margins. Both areas are goals of the specification's limits. A later RTL
change needs a reason from a report, a review or a failing test, named in
its commit.

## Targets

The targets of the specification are listed below with the measured figure,
the run that gave it and the commit it was run on. Open: the write master's
full rate at a 128-cycle round trip. The other targets below are met.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS (placed, before the tree) | 909 ps, WNS >= -45 ps at placement | tile +9.9 ps, top +5.7 ps | tile placement run, 259176f; top placement run, 20c4bfb |
| Setup and hold at SS and FF, extracted, 5% OCV | slack >= 0 in every mode | tile setup +18.7 ps (SS), hold +1.1 ps (FF); top setup +8.5 ps (SS), hold +4.9 ps (FF) (E); flat across the hierarchy +8.5 ps (SS) and +4.4 ps (FF) (E) | release runs, fifth run of the reset fixes, tile 8e487da, top 67f4b9d |
| Throughput, sustained workload | >= 1.0 primitives per cycle | 1.0000 | bench `test=workload` in the tile's sign-off, release runs, fifth run of the reset fixes, 8e487da |
| Coded density, sustained workload | 0.75 to 0.999 bits per bin per primitive | 0.9489 | bench `test=workload` in the tile's sign-off, release runs, fifth run of the reset fixes, 8e487da |
| Word latency without contention | <= 16 cycles | 12 cycles, one word in each tile | `make check-latency` in `make test`, `.ci/run` in a fresh clone of 111d90a |
| Tile cells | <= 52,000 (planned 26,000) | 33,220 after synthesis | tile sizing run, 259176f |
| Top cells (own logic) | <= 28,000 (planned 14,000) | 16,684 after synthesis, 13 macros included | release runs, fifth run of the reset fixes, 67f4b9d |
| SLVT share | <= 32% of cells | tile 9.74%, top 3.29%, all levels 9.24% (routed) | `make checks`, release runs, fifth run of the reset fixes, 67f4b9d |
| Tile outline | 2:1 at 58% starting utilization | 139.32 x 69.66 um with scan, 58% at the floorplan | tile routing run (second run), a2d2626 |
| Tile routing | M1 to M6, no violation | M2 to M6, 0 router and DRC-deck violations | tile routing run (second run), a2d2626; release 1.0, 30fe307 |
| Scan flush | every chain shifts | tile 4 x 1,725 flops; top 17 chains, 58,853 flops | `make check-scan-tile` and `check-scan-top`, release runs, fifth run of the reset fixes, 67f4b9d |
| Top channels, keep-out, pin sides | <= 10 um, 40 x 40 um, link west, AXI4 east, AXI4-Lite north | met, also on the routed top; `clk` on the north edge since 6d209d1 | `make check-floorplan`, in CI; `make check-floorplan-final`, release runs, fifth run of the reset fixes, 67f4b9d |
| Static IR drop at virus power | tile <= 0.4%, top <= 2.0%; both levels together <= 3% at 1.25 times virus power | tile 0.187% VDD, 0.168% VSS; top 1.599% VDD, 1.484% VSS at the bumps (E); together at 1.25 times 2.23% VDD, 2.06% VSS (E, scaled); no hot spot at either level in release 1.0 (`runs/ir_hotspots.rst`) | release runs, fifth run of the reset fixes, tile 8e487da, top 67f4b9d |
| Virus toggle rate | >= 1.5 x workload per flop | 1.913 | `make check-toggle`, release runs, fifth run of the reset fixes, 67f4b9d |
| Mutants caught | 85% of 30, 70% of 20 in control | top 93.3% and 95%; tile 96.7% and 100% | `make test`, `.ci/run` in a fresh clone of 111d90a |
| Control outputs after reset, four-state | no X or Z | none | `make check-reset` in `make test`, `.ci/run` in a fresh clone of 111d90a |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command; only `SIGNOFF PASS` is signed off), OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`, platform asap7), Yosys with its built-in
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.11. The ASAP7
kit is used where the flow installs it; no kit file is copied here.

## Use

The test command is

    make test

It runs the model's self-check, builds the documents, runs the word-latency
and reset checks with their bad inputs and runs
`signoff run --only lock,design,bench,mutants,coverage` on both levels. The
continuous integration script `.ci/run` also places the tile, synthesizes and
places the top on views of the placed tile, runs `signoff run --early` on
both levels, the floorplan and scan-chain check and the SLVT check.

| Target | What it does |
|---|---|
| `make tile-synth`, `tile-floorplan`, `tile-place`, `tile-cts`, `tile-route`, `tile-final` | Tile flow stages, to GDS |
| `make tile-views` | Tile LEF and Liberty views for the top, one corner per session (`TILE_VIEWS_FROM=placed` or `cts` for the tile after placement or after its clock tree) |
| `make top-synth`, `top-floorplan`, `top-place`, `top-cts`, `top-route`, `top-finish` | Top flow stages with the tile as a macro, to the stock flow's GDS (flow variant `base`) |
| `make top-final` | The final top: three rounds of slew, setup and hold repair on the routed, extracted top (flow variants `eco_round1`, with the clock tree edits, `eco_round2`, with the late port registers' step again and the crowded clock leaves split, and `eco_round3`, with no clock edit), then threshold swaps that change no wire (variant `eco`), with its final report and GDS, which sign-off, the views and the hand-off read |
| `make top-bumps` | Bump feed points for the top's drop analysis (`signoff/vsw_top_bumps.toml`) |
| `make early` | `signoff run --early` on the placed tile and the synthesized top |
| `make check-floorplan` | Floorplan, pin-side, layer, supply, macro and scan-chain targets of both levels |
| `make check-scan-tile`, `check-scan-top` | Scan shift through every chain of a level's final netlist |
| `make check-flat` | Flat timing of the top with its tiles' netlists and parasitics |
| `make check-toggle` | Virus against workload toggle rate per flop |
| `make ir-maps` | Drop maps of both levels from their sign-off runs into `runs/img/`; under `make -k signoff` they are drawn into `build/signoff/ir_maps/`, so that the checkout stays clean for the hand-off's commit |
| `make check-axi-round-trip` | The write master's unit bench at a B round trip of 128 cycles (`AXI_TRIP`), which must keep full rate; it fails, a listed miss |
| `make handoff` | `build/handoff/` from the databases that sign-off judged (tile flow variant `base`, top `eco`), with each level's verdict: GDS, netlist and SPEF of both levels, LEF and Liberty by corner, SDC by mode, the virus and workload vectors with SAIF from the final netlists, and the sign-off drop maps, listed in `MANIFEST.txt` with size, SHA-256, run and commit; any missing input fails it |
| `make -k signoff` | Every level from a clean checkout to GDS, `signoff run` on each, the project's checks and the hand-off views in `build/handoff/`; `SIGNOFF_FLAGS=--release` applies the release bars, under which a pending item fails |

`build/` holds every result; make rebuilds it from the committed files.
Threads are set by `NUM_CORES` (default 8) for the flow and by
`SIGNOFF_CORES` (default 4) for the sign-off command. Run the flow targets
without `-j`: under `make -j2` the stock flow ran its synthesis step twice
at once into the same files.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking top-level testbench, fabric model and SRAM models |
| `model/` | Bit-exact reference model, decoder and case generator |
| `tests/cases/` | Test cases written by the model |
| `constraints/` | SDC by level and mode |
| `flow/` | Flow library (scan, clock-tree repair, views) and the per-level setup, floorplan, pin, power-grid, clock-tree and routing scripts |
| `signoff/` | Sign-off configurations and the specification's limits |
| `designs/` | Design descriptions for sign-off |
| `scripts/` | The project's own checks and pictures |
| `doc/` | Specification (`plan.rst`), interface specification, integration notes (`integration.rst`) and design review |
| `runs/` | Runs table, run records, layout pictures and report excerpts |
