# Ascoli-MLSD

Ascoli-MLSD is the PAM4 maximum-likelihood sequence detector and pattern trigger of one acquisition channel of a 200G-per-lane oscilloscope trigger ASIC. It takes 96 samples a cycle at 1.107 GHz (106.25 GBd), decodes them in 16 hardened tiles (`mlsd_tile`, a four-state trellis over a window of 14 symbols) under the top `ascoli_mlsd`, adapts a one-tap target by sign-sign LMS, and raises a trigger when a masked 32-symbol pattern appears at any of the 96 alignments of a block. It is built in ASAP7 and timed at SS, 0.63 V, 100 C, with OpenROAD-flow-scripts and the hooks in `flow/`.

![Top after placement: two rows of eight tiles and the spine](runs/images/ascoli_mlsd_placed.png)

**Status: both levels sign off; RTL freeze declared.** The tile signs off (SIGNOFF PASS, 27 checks). The top (fifth pass, variant `base_eco`, `runs/top_fifth_pass.rst`) signs off in full (SIGNOFF PASS, 29 checks): setup +25.7 ps, hold +12.2 ps at FF, IR drop 1.10% and 1.07%, slew, clocks, routing, DRC and LVS. One own check fails: flat timing in shift mode misses hold by 17.2 ps at SS on `scan_en` into three AXI registers' scan enables, which sign-off, holding `scan_en` in both modes, does not time; it stands in `signoff/pending`.

**RTL freeze** is declared on the RTL of commit 04ba166, the RTL that both levels signed off with (tile: commit cef1c32's run; top: this fifth pass). From here an RTL change needs a reason from a report, a review or a failing test, named in its commit. The outline at freeze: tile 73.008 x 136.62 um at 58% (58.6% routed), die 664.032 x 332.016 um (220,469 um2), channels 9.984 um.

## Targets and results

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Clock, tile | 903.3 ps | setup +9.8 ps, hold +9.0 ps, every mode and corner | `signoff run signoff/mlsd_tile.toml`, SIGNOFF PASS, cef1c32 |
| Clock, top | 903.3 ps | setup +25.7 ps, hold +12.2 ps at FF, in the top's view (tiles by their Liberty views) | `signoff run` on variant `base_eco`, SIGNOFF PASS, 97ecb70 and 45ae60d |
| Throughput | 96 symbols a cycle | 96 | bench `workload`, `signoff --only bench`, 0c05bb0 |
| Sample to trigger | 27 + 2(OVERLAP - 6) = 23 cycles | 21 continuous, 22 after a gap | bench `workload` and `gaps`, 0c05bb0 |
| OVERLAP | 4 to 8, nearest 22,000 tile cells | 4 (35,180 cells at first synthesis) | `runs/tile_synthesis_overlap.rst`, b62c914 |
| Tile cells | 1.5 x 44,000 (locked) | 41,904 synthesized, 42,883 placed | tile sign-off, cef1c32 |
| Tile utilization | 58% | 58.6% | `make check-top-floorplan`, tile sign-off, cef1c32 |
| Channels between tiles | at most 10 um | 9.984 um | `make check-top-floorplan` on variant `spine` |
| Vt mix, tile | SLVT at most 25%, RVT at least 30% | SLVT 1.5%, LVT 4.7%, RVT 93.8% | `make check-vt`, cef1c32 |
| Vt mix, top | same | SLVT 4.2%, LVT 20.2%, RVT 75.6% of the top's own 35,945 cells | `make check-vt` on variant `base_eco`, 45ae60d |
| Mutants | 26 of 30, 14 of 20 in control | tile 30 of 30; top 30 of 30 and 19 of 20, the survivor proved to change no output | `signoff --only mutants`, 96d10ce; `check-period-count-proof` |
| Insertion delay and skew | 595 ps, 100 ps, flat over both clocks | 493.7 ps and 82.2 ps over all 51,637 flops (slow) | `make check-clock-tree-top` on variant `base_eco`, 45ae60d |
| IR drop, tile | 1% | 0.46%, fed at the top's 169 VDD and 182 VSS stack points | tile sign-off, cef1c32 |
| DRC, top | no rule beyond a stock block's | none beyond a stock block's (456 of 2,278 windows) | `signoff run` on variant `base_eco`, 45ae60d |
| IR drop, top | 2% | 1.10% VDD, 1.07% VSS | `signoff run` on variant `base_eco`, 45ae60d |
| Scan | 17 chains at the top, one in the tile | 256 bits through each of the 17 chains (51,637 flops), none wrong | `make check-scan-top` on variant `base_eco`, 45ae60d |
| Flat timing | met in both modes and corners | func: setup +9.8 ps, hold +9.0 ps (fast); shift fast PASS; **shift slow hold -17.2 ps** (`scan_en` to three AXI scan enables, not timed by sign-off) | `make check-flat-timing-top` on variant `base_eco`, 45ae60d |
| Input 360 ps, output 450 ps, AXI 900 ps | locked | in the top's SDC, held by `signoff --early` | CI |

The top's one surviving mutant, `period_count` without its core reset (`rtl/tap_adapt.v`, control draw), is answered by a proof, because no test can catch it. The counter is also cleared at every edge that ends a cycle in which the core is not adapting, and the core reset clears `armed` at the edge at which it would have cleared the counter. Without its reset the counter can step once more at that edge and is cleared at the next, so it differs in one cycle only, in which the core is not adapting and nothing reads it. The testbench's `resets` run resets the core while the tap adapts, and every run passes with the mutant in place.

`scripts/tap_adapt_equiv.sby` proves by k-induction, from a start of zeros and under any inputs, that the arm control and the tap adaptation give the same outputs as their copy patched with `tests/cases/period_count_no_core_reset.patch`. The rest of the top is the same in both designs and reads these two modules only at those outputs, so every pin of the top is equal as well. The same proof fails on `tests/cases/tap_base_no_core_reset.patch`, where the working tap keeps its value through a core reset, and a search of 12 cycles finds that value at `work_tap`. A proof that is undecided or runs past 300 s fails.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the tile and the top, one module per file; `mlsd_defs.vh` holds `OVERLAP` |
| `model/` | bit-exact reference model (SystemVerilog package and a cycle-accurate port-level model) |
| `tb/` | self-checking testbenches of the top and the tile, and the four-state Icarus bench |
| `constraints/` | SDC of each level, by mode (`func`, `shift`) and for the flow |
| `flow/` | ORFS settings and hooks: floorplan, pins, power grid, scan swap and stitch, clock balance, views, ECO |
| `scripts/` | the project's own checks: four-state run, scan shift, Vt mix, flat timing, clock tree, floorplans, trellis stages, feed points, top grid, top drop |
| `signoff/` | sign-off configurations, the locked limits, the generated feed points and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures and recorded sign-off figures |
| `tests/cases/` | bad inputs that each own check must reject, and the surviving mutant as a patch |

## Building

The tools are the installed OpenROAD, Yosys, Verilator, Icarus Verilog, OpenROAD-flow-scripts (`$FLOW_HOME`) with its asap7 platform, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. Make `build/` a link to a folder under /var/cache if the builds are to outlive the checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command: the tile's flow through global placement with its constraint, supply and floorplan checks, `signoff --only lock,design,bench,coverage,mutants` at both levels, and `signoff --early` at both levels |
| `make tile-final tile-views` | the tile to GDS and its LEF and Liberty views (slow, typical, fast, each in a session of its own) |
| `make top-place`, `make top-final` | the top through placement, and to GDS |
| `make top-eco` | timing repair on the routed top, in a variant of its own (`flow/common/eco.tcl`) |
| `make signoff` | both levels to GDS, `signoff` at each level, the own checks and the hand-off views in `build/handoff/` |
| `make checks`, `make checks-bad` | the own checks on the current builds, and each on its bad input |
| `make check-period-count-proof`, `make check-period-count-proof-bad` | the proof that the top's surviving mutant changes no output, and the same proof on a mutant that changes the tap, which it must reject (yosys with read_slang, sby, yices) |
| `make tile-power-sources`, `make top-power-sources` | the feed points of each level, written into `signoff/` from the built grids |
| `make check-top-grid`, `make check-top-grid-bad` | the top's grid on its floorplan (`mk/grid.mk`): two M9 straps under every bump pad, the M6 landings of the stacks, and the drop to the tiles with their current alone, and the check on a grid with its M9 straps moved, which it must reject |

Where `signoff` itself cannot judge something the item would stand in `signoff/pending` with a reason starting with `tool:`. There is no such item at present.
