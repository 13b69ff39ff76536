# Ascoli-MLSD

Ascoli-MLSD is the PAM4 maximum-likelihood sequence detector and pattern trigger of one acquisition channel of a 200G-per-lane oscilloscope trigger ASIC. It takes 96 samples a cycle at 1.107 GHz (106.25 GBd), decodes them in 16 hardened tiles (`mlsd_tile`, a four-state trellis over a window of 14 symbols) under the top `ascoli_mlsd`, adapts a one-tap target by sign-sign LMS, and raises a trigger when a masked 32-symbol pattern appears at any of the 96 alignments of a block. It is built in ASAP7 and timed at SS, 0.63 V, 100 C, with OpenROAD-flow-scripts and the hooks in `flow/`.

![Routed top with the supply nets hidden: two rows of eight tiles and the spine](runs/images/ascoli_mlsd_final.png)

**Status: both levels are signed off from one clean build; leakage recovery signed off at the tile and all but recorded at the top; release 1.0 not made.** One `make signoff` of commit 94fd0a1, from a fresh clone with an empty build, gave SIGNOFF PASS at `mlsd_tile` (27 checks) and at `ascoli_mlsd` (variant `base_eco`, 29 checks), and every own check in `make checks` passed on what it built (`runs/clean_rebuild.rst`), flat timing in both modes at both corners among them. The top's sign-off had to be started a second time, after its first process was ended by mistake; every stage before it was up to date. The leakage recovery (`runs/leakage_recovery.rst`) ran on copies of that build's databases by its own targets, since it was written while the build ran. It was not part of that `make signoff`, which the later commits now extend with it, and no `make signoff` with the recovery in it has been run. The hand-off views (`make handoff`) were written from the closed databases of that build, not from the recovered ones. The recovered top's sign-off (`ascoli_mlsd-leakage`) passed 29 checks and failed `record` alone, because six bench figures had not been recorded for it; they were then recorded by partial runs (`--only bench,goals --record`), and the full run has not been repeated. `signoff/pending` is empty.

**RTL freeze** is declared on the RTL of commit 04ba166, the RTL that both levels signed off with. From here an RTL change needs a reason from a report, a review or a failing test, named in its commit. The outline at freeze: tile 73.008 x 136.62 um at 58% (58.6% routed), die 664.032 x 332.016 um (220,469 um2), channels 9.984 um.

## Targets and results

Every figure below is from the clean rebuild of commit 94fd0a1 (`make -k signoff NUM_CORES=8 TOP_CORES=12 TOP_BACKEND_CORES=12 SIGNOFF_CORES=8`, 25 December), unless the row names another run. The flow is that of commits c0bbdd6, 788277b and c98f05e, and 94fd0a1 adds only pictures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, tile | 903.3 ps | setup +9.8 ps, hold +9.0 ps (FF), every mode and corner | `signoff run signoff/mlsd_tile.toml`, SIGNOFF PASS |
| Clock, top | 903.3 ps | setup +25.3 ps, hold +12.4 ps (FF), +38.1 ps (SS), +26.6 ps (TT), in the top's view (tiles by their Liberty views) | `signoff run signoff/ascoli_mlsd.toml -D variant=base_eco`, SIGNOFF PASS |
| Flat timing | met in both modes and corners | func: setup +9.8 ps (slow, inside the tiles), hold +9.0 ps (fast); shift: hold +15.0 ps (slow), +9.0 ps (fast); 51,637 registers, none unclocked | `make check-flat-timing` |
| Throughput | 96 symbols a cycle | 96 | sign-off's `bench` at the top |
| Sample to trigger | 27 + 2(OVERLAP - 6) = 23 cycles | 22 at most | sign-off's `bench` at the top |
| OVERLAP | 4 to 8, nearest 22,000 tile cells | 4 (35,180 cells at first synthesis) | `runs/tile_synthesis_overlap.rst`, b62c914 |
| Tile cells | 1.5 x 44,000 (locked) | 41,904 synthesized, 42,883 placed | tile sign-off |
| Tile utilization | 58% | 58.6% | tile sign-off |
| Die area | tile 9,975 um2, top 220,470 um2 (goals) | 9,974.4 um2, 220,469.2 um2 | `goals` at both levels |
| Channels between tiles | at most 10 um | 9.984 um in both rows | `make check-top-floorplan` |
| Vt mix | SLVT at most 25%, RVT at least 30% | tile SLVT 1.5%, LVT 4.7%, RVT 93.8%; top's own 36,466 cells SLVT 4.1%, LVT 20.0%, RVT 75.9% | `make check-vt` |
| Mutants | 26 of 30, 14 of 20 in control | tile 30 of 30; top 30 of 30 and 19 of 20, the survivor proved to change no output | sign-off's `mutants`; `make check-period-count-proof` |
| Insertion delay and skew | 595 ps, 100 ps, flat over both clocks | 494.5 ps and 78.1 ps over all 51,637 flops at slow, 335.4 ps and 82.8 ps at fast | `make check-clock-tree` |
| IR drop | tile 1%, top 2% | tile 0.46%; top 1.31% VDD, 1.04% VSS | sign-off's `ir` |
| Power | | tile 23.7 mW; top 403.3 mW, the 16 tiles included (typical corner, workload) | sign-off's `power` |
| DRC | no rule beyond a stock block's | none at either level (the top on 456 of 2,278 windows) | sign-off's `drc` |
| Scan | 17 chains at the top, one in the tile | 256 bits through each of the 17 chains (51,637 flops) and through the tile's chain (3,017 flops), none wrong | `make check-scan` |
| Leakage after recovery | below the closed figure (goal) | tile 0.02026 to 0.01851 mW at TT, 181.0 to 166.1 uW at SS; top's own cells 0.0456 to 0.0253 mW at TT, 326.9 to 184.8 uW at SS; setup +5.2 ps (tile) and +11.1 ps (top) after it | `runs/leakage_recovery.rst` |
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
| `flow/` | ORFS settings and hooks: floorplan, pins, power grid, scan swap and stitch, clock balance, views, ECO, leakage recovery, hand-off views |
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
| `make signoff` | both levels to GDS, `signoff` at each level, the leakage recovery of each level and its own sign-off, the own checks on the closed and the recovered databases, and the hand-off views in `build/handoff/`; run it without `-j` |
| `make tile-leakage tile-leakage-views`, `make top-leakage` | Vt swaps for leakage on a copy of each closed routed database, tile first, and the recovered tile's views (`mk/leakage.mk`, `flow/common/leakage.tcl`) |
| `make checks-leakage` | the Vt mix, flat timing, and insertion and skew on the recovered databases |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and self-contained SDC of both levels, with a manifest (`mk/handoff.mk`); `check-top-view` reads the top's new Liberty back against flat timing |
| `make checks`, `make checks-bad` | the own checks on the current builds, and each on its bad input |
| `make check-period-count-proof`, `make check-period-count-proof-bad` | the proof that the top's surviving mutant changes no output, and the same proof on a mutant that changes the tap, which it must reject (yosys with read_slang, sby, yices) |
| `make tile-power-sources`, `make top-power-sources` | the feed points of each level, written into `signoff/` from the built grids |
| `make check-top-grid`, `make check-top-grid-bad` | the top's grid on its floorplan (`mk/grid.mk`): two M9 straps under every bump pad, the M6 landings of the stacks, and the drop to the tiles with their current alone, and the check on a grid with its M9 straps moved, which it must reject |

Where `signoff` itself cannot judge something the item would stand in `signoff/pending` with a reason starting with `tool:`. There is no such item at present.
