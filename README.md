# Ascoli-MLSD

Ascoli-MLSD is the PAM4 maximum-likelihood sequence detector and pattern trigger of one acquisition channel of a 200G-per-lane oscilloscope trigger ASIC. It takes 96 samples a cycle at 1.107 GHz (106.25 GBd), decodes them in 16 hardened tiles (`mlsd_tile`, a four-state trellis over a window of 14 symbols) under the top `ascoli_mlsd`, adapts a one-tap target by sign-sign LMS, and raises a trigger when a masked 32-symbol pattern appears at any of the 96 alignments of a block. It is built in ASAP7 and timed at SS, 0.63 V, 100 C, with OpenROAD-flow-scripts and the hooks in `flow/`.

![Top after placement: two rows of eight tiles and the spine](runs/images/ascoli_mlsd_placed.png)

**Status: not signed off.** The tile signs off (SIGNOFF PASS). The top is placed but has not been routed and signed off with its current RTL. Every open item stands in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Clock, tile | 903.3 ps | setup +8.2 ps, hold +9.5 ps, every mode and corner | `signoff run signoff/mlsd_tile.toml`, SIGNOFF PASS, bf26bf4 |
| Clock, top | 903.3 ps | placed WNS -3.0 ps before repair, +3.7 ps after placement repair | top placement with the RTL of 04ba166 (not routed) |
| Clock, top, first routing pass | 903.3 ps | global route -12.4 ps setup (slow), +10.0 ps hold (fast), no overflow | variant `pass1` on the first top RTL, 19a9c48 |
| Throughput | 96 symbols a cycle | 96 | bench `workload`, `signoff --only bench`, 0c05bb0 |
| Sample to trigger | 27 + 2(OVERLAP - 6) = 23 cycles | 21 continuous, 22 after a gap | bench `workload` and `gaps`, 0c05bb0 |
| OVERLAP | 4 to 8, nearest 22,000 tile cells | 4 (35,180 cells at first synthesis) | `runs/tile_synthesis_overlap.rst`, b62c914 |
| Tile cells | 1.5 x 44,000 (locked) | 41,904 synthesized, 42,851 placed | tile sign-off, bf26bf4 |
| Tile utilization | 58% | 52.2% (missed) | `make check-top-floorplan`, tile run 5 |
| Channels between tiles | at most 10 um | 9.954 um | `make check-top-floorplan` on the placed top |
| Vt mix, tile | SLVT at most 25%, RVT at least 30% | SLVT 1.5%, LVT 4.6%, RVT 93.9% | `make check-vt`, tile run 5 |
| Vt mix, top | same | placed: SLVT 0.0%, LVT 19.1%, RVT 80.9% of the top's own 28,262 cells (not final) | top placement with the RTL of 546d2bd |
| Mutants | 26 of 30, 14 of 20 in control | tile 29 of 30; top 30 of 30 and 19 of 20 | `signoff --only mutants`, 96d10ce |
| Insertion delay and skew | 595 ps, 100 ps, flat over both clocks | tile alone 207.2 ps and 20.1 ps (slow) | `make check-clock-tree`, tile run 5; top not routed |
| IR drop, tile | 1% | 0.19% fed at the tile's M5 pins | tile sign-off, bf26bf4 |
| IR drop, top | 2% | not run | |
| Input 360 ps, output 450 ps, AXI 900 ps | locked | in the top's SDC, held by `signoff --early` | CI |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the tile and the top, one module per file; `mlsd_defs.vh` holds `OVERLAP` |
| `model/` | bit-exact reference model (SystemVerilog package and a cycle-accurate port-level model) |
| `tb/` | self-checking testbenches of the top and the tile, and the four-state Icarus bench |
| `constraints/` | SDC of each level, by mode (`func`, `shift`) and for the flow |
| `flow/` | ORFS settings and hooks: floorplan, pins, power grid, scan swap and stitch, clock tree, views |
| `scripts/` | the project's own checks: four-state run, scan shift, Vt mix, flat timing, clock tree, floorplans |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures and recorded sign-off figures |
| `tests/cases/` | bad inputs that each own check must reject |

## Building

The tools are the installed OpenROAD, Yosys, Verilator, Icarus Verilog, OpenROAD-flow-scripts (`$FLOW_HOME`) with its asap7 platform, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. Make `build/` a link to a folder under /var/cache if the builds are to outlive the checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command: the tile's flow through global placement with its constraint, supply and floorplan checks, `signoff --only lock,design,bench,coverage,mutants` at both levels, and `signoff --early` at both levels |
| `make tile-final tile-views` | the tile to GDS and its LEF and Liberty views (slow, typical, fast, each in a session of its own) |
| `make top-place` | the top through placement |
| `make signoff` | both levels to GDS, `signoff` at each level, the own checks and the hand-off views in `build/handoff/` |
| `make checks`, `make checks-bad` | the own checks on the current builds, and each on its bad input |

Where `signoff` itself cannot judge something the item would stand in `signoff/pending` with a reason starting with `tool:`. There is no such item at present.
