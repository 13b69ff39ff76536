# Ascoli-MLSD

Ascoli-MLSD is the PAM4 maximum-likelihood sequence detector and pattern trigger of one acquisition channel of a 200G-per-lane oscilloscope trigger ASIC. It takes 96 samples a cycle at 1.107 GHz (106.25 GBd), decodes them in 16 hardened tiles (`mlsd_tile`, a four-state trellis over a window of 14 symbols) under the top `ascoli_mlsd`, adapts a one-tap target by sign-sign LMS, and raises a trigger when a masked 32-symbol pattern appears at any of the 96 alignments of a block. It is built in ASAP7 and timed at SS, 0.63 V, 100 C, with OpenROAD-flow-scripts and the hooks in `flow/`.

![Routed top of release 1.0 with the supply nets hidden: two rows of eight tiles and the spine](runs/images/ascoli_mlsd_final.png)

**Status: release 1.0, commit 3751193, is the released block, signed off at both levels after leakage recovery (section "Release 1.0" below). The fixes for release 1.1 are in the flow and the hand-off scripts, and each has been run on a trial build (`runs/release_1_1_trial.rst`); the release 1.1 run itself, one `make signoff` from a fresh clone, has not been made yet.** See "Release 1.1 (in progress)" below.

**RTL freeze** is declared on the RTL of commit 04ba166, the RTL that both levels signed off with. From here an RTL change needs a reason from a report, a review or a failing test, named in its commit. The outline at freeze: tile 73.008 x 136.62 um at 58% (58.6% routed), die 664.032 x 332.016 um (220,469 um2), channels 9.984 um.

## Release 1.1 (in progress)

Release 1.1 fixes what a review of release 1.0 against its use at chip integration found (design review, rows H1 to H7 and G3). The RTL is unchanged. The fixes and what the trial build of this session gave (`runs/release_1_1_trial.rst`):

- The top's timing views are written from flat timing of the signed-off netlists and extraction, a late and an early library for `func` and `shift` at the slow, typical and fast corners, and `make check-top-view` bounds them at 10 ps optimistic and 30 ps pessimistic against flat timing (specification, "Hand-off views"). On the first trial's closed top all six pairs passed, every port within 3.6 ps of flat timing (`scan_en` hold in `shift` at slow), and both bad cases failed as they must.
- The AXI root's chain is of `BUFx16f_ASAP7_75t_SL`, which scales across corners as the core tree does, aimed at the tree stage at SS and FF together. The ECO and `make check-clock-tree` measure the AXI flops' offset from the core flops at SS, TT and FF and fail beyond 10 ps. The trial's routed top gave -8.2 ps at SS, -9.0 ps at TT and -7.9 ps at FF (release 1.0: -2.8 ps at SS, -40.2 ps at FF).
- The skew tolerance between the clock pins is stated in the integration notes: `s_axil_aclk` may arrive 3 ps late and 20 ps early against `clk`, from the crossing slacks of flat timing on the trial's top (3.6 ps of hold at FF in `shift` from `scan_en` into the AXI registers, 20.9 ps of hold at FF from the AXI registers into the core). `make check-flat-timing` runs both modes at both corners with those latencies.
- The GDS: each level's final DEF loses the router's repeated patches (87 in the tile, 121 in the trial's top) before the GDS is streamed, and `flow/handoff/gds.py` rebuilds the standard cells from the kit's GDS (12,471 shapes that the flow's merge drew twice in the trial's top) and fails on any shape drawn twice.
- `make signoff` runs at 8, 12 and 12 threads (`NUM_CORES`, `TOP_CORES`, `TOP_BACKEND_CORES`) and sign-off at 14 by default. The flow's figures repeat only at those thread counts; another count gives another placement and routing.
- The recovery and the ECO share `flow/common/timing_queries.tcl`, and the leakage configuration's comment gives the measured closed figure.

Open for release 1.1: the release run; the AXI offset of -9.0 ps at TT leaves 1.0 ps to its bound, and the chain's aim was not centred again after the trial, since a new aim would need a new trial.

## Release 1.0

Release 1.0 is commit **3751193**. Its run (`runs/release.rst`) built both levels from a fresh clone with an empty build folder, by the targets of `make signoff` run as separate invocations in that clone, side by side where independent: the tile and the top to GDS, the top's ECO, sign-off of both closed levels, the leakage recovery of the tile and then of the top, sign-off of both recovered levels with `--release`, `make checks` on the closed databases and `make checks-leakage` on the recovered ones, the hand-off views from the recovered levels (`make handoff`), and `make checks-bad`. Every figure of every flow stage equals that of the earlier clean rebuild of 94fd0a1 and its recovery. What is handed off is the recovered tile and top (variant `base_leakage` of each), with the views in `build/handoff/` and the integration notes in `doc/integration.rst`.

Not signed off, open or not checked:

- At FF the AXI flops are clocked 40.2 ps ahead of the core flops (the root is balanced at SS, where they are 2.8 ps apart). Sign-off's hold at FF, +12.4 ps, and flat timing pass with it.
- The top's Liberty views give each output one clock-to-output arc, from its latest path. `make check-top-view` found them optimistic by up to 57.2 ps at setup and 165.2 ps at hold (slow corner), and its bounds are 70 and 180 ps. The 155 ps bound derived on the closed top failed on the recovered one and was derived again by the same rule (commit 3751193).
- The top's GDS holds 12,592 shapes of standard cells twice: the flow's merge adds the tile's copy of each standard cell to the top's own. The geometry is the same; sign-off's DRC and LVS pass on it, and `flow/handoff/gds.py` compares the tile's shapes as sets.
- Sign-off's DRC runs the deck on a sample of windows (456 of 2,278 at the top, 36 of 112 in the tile); LVS traces metal to pins, since the kit has no LVS deck.
- There is no timing view of `shift` mode, and the block has not been timed in a chip-level context.
- `leakage.tcl` repeats two procedures of `eco.tcl` (`duplicates`); they were not merged, because a change to `eco.tcl` reruns the ECO stage.
- Sign-off was not run on the pre-ECO database of the top.

## Targets and results

Every figure below is from the release run of commit 3751193 (`runs/release.rst`), unless the row names another run. "Closed" is each level after closure and the top's ECO, "recovered" after leakage recovery; the recovered levels are the release.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, tile | 903.3 ps | recovered: setup +5.2 ps, hold +9.0 ps (FF), every mode and corner; closed: setup +9.8 ps | `signoff run signoff/mlsd_tile_leakage.toml --release`, SIGNOFF PASS; `signoff/mlsd_tile.toml`, SIGNOFF PASS |
| Clock, top | 903.3 ps | recovered: setup +11.1 ps, hold +12.4 ps (FF), +38.1 ps (SS), +26.6 ps (TT); closed: setup +25.3 ps, same hold; in the top's view (tiles by their Liberty views) | `signoff run signoff/ascoli_mlsd_leakage.toml --release`, SIGNOFF PASS; `signoff/ascoli_mlsd.toml -D variant=base_eco`, SIGNOFF PASS |
| Guards of the recovery | setup and hold at least 5 ps (tile), 11 ps (top); tile ports lose at most 14 ps | tile: worst setup +5.2 ps, ports lost at most 9.2 ps; top: worst setup +11.1 ps; hold unchanged at both levels | sign-off; the recovery's log |
| Flat timing | met in both modes and corners | recovered: func setup +5.2 ps (slow, inside the tiles), hold +37.6 ps (slow), +9.0 ps (fast); shift hold +15.0 ps (slow), +9.0 ps (fast); closed: func setup +9.8 ps, hold +37.8 ps and +9.0 ps, shift hold +15.0 ps and +9.0 ps; 51,637 registers, none unclocked | `make check-flat-timing`, `make checks-leakage` |
| Throughput | 96 symbols a cycle | 96 | sign-off's `bench` at the top |
| Sample to trigger | 27 + 2(OVERLAP - 6) = 23 cycles | 22 at most | sign-off's `bench` at the top |
| OVERLAP | 4 to 8, nearest 22,000 tile cells | 4 (choice in `runs/tile_synthesis_overlap.rst`, b62c914) | `bench` reads 4 |
| Tile cells | 1.5 x 44,000 (locked) | 41,904 synthesized, 42,883 placed | tile sign-off |
| Tile utilization | 58% | 58.6% | tile sign-off |
| Die area | tile 9,975 um2, top 220,470 um2 (goals) | 9,974.4 um2, 220,469.2 um2 | `goals` at both levels |
| Channels between tiles | at most 10 um | 9.984 um in both rows | `make check-top-floorplan` |
| Vt mix | SLVT at most 25%, RVT at least 30% | tile closed SLVT 1.5%, LVT 4.7%, RVT 93.8%, recovered 1.4%, 0.9%, 97.7% of 42,883 cells; top's own 36,466 cells closed 4.1%, 20.0%, 75.9%, recovered 2.2%, 4.3%, 93.4%; cells swapped: tile L to R 1,631, SL to R 27, SL to L 13; top L to R 6,095, SL to L 398, SL to R 281 | `make check-vt`, `make checks-leakage` |
| Leakage, typical corner (sign-off's `power`) | below the closed figure (goal) | tile 0.02026 to 0.01851 mW (-8.6%); top's own cells 0.04555 to 0.02530 mW (-44.5%) | sign-off's `power` and `goals` |
| Leakage, SS 100 C (`report_power`, final netlist and extraction) | | tile 181.0 to 166.1 uW (-8.2%); top's own cells 326.9 to 184.8 uW (-43.5%); block of 16 tiles and the top 3,223 to 2,843 uW (-11.8%) | the recovery's log |
| Mutants | 26 of 30, 14 of 20 in control | tile 30 of 30; top 30 of 30 and 19 of 20, the survivor proved to change no output | sign-off's `mutants`; `make check-period-count-proof` |
| Insertion delay and skew | 595 ps, 100 ps, flat over both clocks | 494.5 ps and 78.1 ps over all 51,637 flops at slow, 335.4 ps and 82.8 ps at fast, closed and recovered alike (the recovery leaves the clock network as it is) | `make check-clock-tree`, `make checks-leakage` |
| IR drop | tile 1%, top 2% | recovered: tile 0.46%; top 1.30% VDD, 1.04% VSS (closed: 0.46%, 1.31%, 1.04%) | sign-off's `ir` |
| Power | | recovered: tile 23.67 mW; top 401.9 mW, the 16 tiles included (typical corner, workload); closed 23.74 and 403.3 mW | sign-off's `power` |
| DRC | no rule beyond a stock block's | none at either level (the top on 456 of 2,278 windows) | sign-off's `drc` |
| Scan | 17 chains at the top, one in the tile | 256 bits through each of the 17 chains (51,637 flops, longest 3,462) and through the tile's chain (3,017 flops), none wrong | `make check-scan` |
| Input 360 ps, output 450 ps, AXI 900 ps | locked | in the top's SDC; held by sign-off's `constrained` and `sdc`, and by `signoff --early` in CI | sign-off, CI |
| Hand-off views | every view of both levels, with a manifest | GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF at maximum and minimum RC and SDC of `func` and `shift` for both levels, from the recovered levels, with a manifest naming 3751193 (clean); the top's views read back within 57.2 ps (setup) and 165.2 ps (hold) of flat timing, against bounds of 70 and 180 ps | `make handoff` |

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
| `make signoff` | both levels to GDS, `signoff` at each level, the leakage recovery of each level and its own sign-off, the own checks on the closed and the recovered databases, and the hand-off views in `build/handoff/`; run it without `-j` and at the default thread counts (`NUM_CORES=8`, `TOP_CORES=12`, `TOP_BACKEND_CORES=12`), the only counts at which the recorded figures repeat |
| `make tile-leakage tile-leakage-views`, `make top-leakage` | Vt swaps for leakage on a copy of each closed routed database, tile first, and the recovered tile's views (`mk/leakage.mk`, `flow/common/leakage.tcl`) |
| `make checks-leakage` | the Vt mix, flat timing, and insertion and skew on the recovered databases |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and self-contained SDC of both levels, with a manifest (`mk/handoff.mk`); the top's Liberty is a late and an early library for `func` and `shift` at three corners, and `check-top-view` reads them back against flat timing |
| `make checks`, `make checks-bad` | the own checks on the current builds, and each on its bad input |
| `make check-period-count-proof`, `make check-period-count-proof-bad` | the proof that the top's surviving mutant changes no output, and the same proof on a mutant that changes the tap, which it must reject (yosys with read_slang, sby, yices) |
| `make tile-power-sources`, `make top-power-sources` | the feed points of each level, written into `signoff/` from the built grids |
| `make check-top-grid`, `make check-top-grid-bad` | the top's grid on its floorplan (`mk/grid.mk`): two M9 straps under every bump pad, the M6 landings of the stacks, and the drop to the tiles with their current alone, and the check on a grid with its M9 straps moved, which it must reject |

Where `signoff` itself cannot judge something the item would stand in `signoff/pending` with a reason starting with `tool:`. There is no such item at present.
