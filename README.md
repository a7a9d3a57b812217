# Tulle-RDR

Tulle-RDR is the reference renderer engine of a die-to-database mask
inspection ASIC. It renders the reference image of one strip of the
sensor swath as a sum over four shared 9x9 kernels, each convolved with
the rasterized mask and weighted per pixel by a coefficient that is
interpolated bilinearly from a 17x17 grid. It takes a 128-bit mask
stream with in-band configuration and returns pixels, responses and a
CRC-32 strip signature on a 96-bit render stream. One hardened tile
(`rdr_tile`, 3 pixels, 12 multiply-accumulates) is placed 16 times in the
top (`tulle_rdr`), which also holds eight SRAM macros and carries a
512-bit pass-through bus. The target is ASAP7 at 1.0625 GHz.

![Placed top level](runs/images/tulle_rdr_placed.png)

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), and the design review table in
[doc/design_review.rst](doc/design_review.rst). The runs that decided
something are recorded in [runs/](runs/index.rst).

## Status

The design is **not signed off**. The tile is: `signoff run` on the
rebuilt tile ends in SIGNOFF PASS (run R08). The top has been rebuilt
on the routed tile's views through its clock tree and global routing,
now without overflow, but its first detailed iteration alone took 83
minutes and the route was stopped in the second (run R09), so the top
has no GDS and no full sign-off run. The top's RTL then changed (a reset
fix in the gather, commit `f58fde9`), so the top must be built again
from synthesis.

The targets and the measured results are given in the following table.
The tile's figures come from commit `a273cad` (run R08), the top's
layout figures from commit `b90d077`, whose RTL predates `f58fde9` (run
R09), and the top's function figures from commit `f58fde9`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS, 26 checks | R08 |
| Tile setup and hold, sign-off | met in every mode and corner | +3.3 ps setup, +6.2 ps hold | R08 |
| Tile routing, DRC, LVS | clean | clean (DRC on 36 of 65 windows, LVS by metal trace) | R08 |
| Tile static IR drop | 1.0% | 0.31% (fed over its M5 pins) | R08 |
| Tile power on the workload | -- | 5.66 mW | R08 |
| Top setup after the clock tree | met at SS | +1.8 ps (estimated parasitics) | R09 |
| Top hold after the clock tree | met at SS and FF | SS +11.8 ps, FF +4.3 ps | R09 |
| Top global routing | no overflow | 0 (FastRoute), setup -48.5 ps and FF hold -5.7 ps estimated | R09 |
| Top detailed routing, GDS, sign-off | clean, SIGNOFF PASS | not finished | R09 |
| Throughput | 16 x 3 / 82 = 0.585 px/cycle | 585.4 px/kcycle | bench, workload |
| Tile size | about 24,000 cells | 23,828 synthesized, 29,465 routed | R01, R08 |
| Top size (own cells) | limit 34,000 at synthesis | 35,125 placed, 44,313 after global routing | R09 |
| Tile outline | 58% starting utilization | 46.224 x 125.820 um, 57.8% | R02, R08 |
| Top outline | 2:1 landscape | 588.06 x 294.03 um | R07 |
| SLVT share | at most 28% per level | tile 9.9% routed, top 0.0% placed | R08, R09 |
| Scan chains | at most 450 flops | tile 7 of 365 or 366, top 17 of 358 or 359 | R08, R07 |
| Plain channels | at most 12 um | 4.32 um, 12 of them | R07 |
| Static IR drop, top | 2.0% | not run on a routed top | |

Closed:
- RTL of every unit at full size, `PIXELS` = 3 (run R01).
- Self-checking testbench of eleven runs from the specification, passing
  on the RTL, with the Python reference model's vectors replayed. The
  eleventh run (`reset_pulse`) holds `rst_n` low for one cycle while the
  tiles hold a pass's results. It found that the gather left reset one
  cycle before the tiles and emitted the stale pass after the reset. The
  gather now has its own reset register, released with the tiles'.
- The tile from RTL to GDS with its sign-off: SIGNOFF PASS in both modes
  (run R08), its figures in `runs/signoff.csv`. It is repaired to 10 ps
  of hold, because flat timing read hold inside the tiles 6.6 ps worse
  than the tile alone, and an eco stage swaps cells to SL on the paths
  that routing left under 3 ps of setup (25 cells). Its routed views
  (LEF, netlist, Liberty at SS, TT and FF, each written in a session of
  its own from constraints without a driving cell) are those the top is
  built on. The abstract opens each M5 signal pin in the M5 obstruction,
  so that the top runs onto the pins along M5 (global overflow at the
  top fell from 155,433 to none).
- At the top, `signoff run --only` lock, design, bench, coverage (99.8%
  of lines, 98.7% of branches), mutants (27 of 30 and 20 of 20, 3
  survivors), size and faults passes on the RTL of `f58fde9`, with the
  goal row open. The rtl, structure and crossings checks read the routed
  top and did not run. Coverage runs in CI.
- The two lost resets in the coefficient evaluator that survive the
  mutants check are proven equivalent at its output by induction
  (`make check-mutant-proofs`, with a bad case).
- The ten-cycle paths of the scan ports rest on a netlist check of each
  level (`make check-scan-paths`) and on protocol assertions in the scan
  shift simulation, each with a bad case (specification, section 9). The
  check passes on the routed tile.
- The floorplan and scan check (utilization, plain channels, SLVT share,
  chain length, routing and supply layers, scan ports) passes on the
  routed tile and the placed top, and the bus check on the placed top.
  The scan shift simulation through every chain and the four-state reset
  simulation pass. Each check was seen to fail on its bad case.
- The bump feed plan puts every 20 um pad midway between a VDD and a VSS
  strap, so that each bump feeds four points of its net (132 a net); the
  first plan fed a VSS bump at one point.

Open:
- The top's detailed routing. On the placed abstract without a clock
  tree it reached 56 violations in four iterations and 51 minutes at
  eight threads (run R08). With the clock tree, on a machine shared with
  sign-off runs, its first iteration took 83 minutes on about four cores,
  and the same iteration alone on the machine took 29 minutes on eleven
  with the same 14,069 violations (run R09). The top is to be routed with
  no other job running.
- The top's GDS, extraction and full sign-off in both modes, the flat
  timing and IR split checks on the routed top, the scan path check on
  the routed top, and the review's R10 (bus slew on the routed top).
- The top's clock tree has a latency of 510 to 760 ps at SS with 250 ps
  of skew (an output queue memory's clock pin hung on a register leaf
  56 um away), and needs about 9,000 hold buffers. At global routing the
  worst setup path runs from `rst_n` to the tile reset register of tile
  7 (-45 ps estimated).
- The `pix_taken` mutant survives: with the reset fix neither design
  takes stale results, and no proof of that was run.
- RTL freeze is not declared, because the RTL changed in this pass and
  the top must be laid out again.
- The locked throughput goal of 780 pixels a kilocycle is the figure for
  `PIXELS` = 4. The tile width is 3 (run R01), whose requirement is 585,
  so the item stands in `signoff/pending` until the limits follow.
- The flow times the shift paths only through the functional
  constraints with `scan_en` free (at the functional period), and never
  reads the shift constraints, in which the kit's clock gates, with SE
  held at 1, would lose their rising arc in OpenSTA. Sign-off and the
  flat timing check read corrected copies of the libraries.

## Building

The flow is plain Yosys and OpenROAD Tcl driven by make, one script a
stage, with a checkpoint per stage under `build/LEVEL/`. A stage is
rebuilt when the content of its inputs changes.

| Command | Result |
|---|---|
| `make rdr_tile-final` | Tile through routing, the eco swaps, fill, extraction and GDS |
| `make rdr_tile-final_views` | Routed tile LEF, netlist and Liberty at SS, TT and FF |
| `make tulle_rdr-final` | Top through routing and GDS on the routed tile |
| `make tulle_rdr-check` | Floorplan and scan targets on the placed top |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` at both, and the own checks |
| `make test` | The checks that CI runs |

Each level runs its stages at a fixed thread count (tile 4, top 12),
because placement and routing repeat exactly only at a fixed count.

The test command is `make test`. It runs the model's unit tests,
`signoff run --only lock,design,bench,coverage,mutants,goals,faults` at
the top and `lock,design,bench,mutants` at the tile, the tile flow
through placement with its floorplan check and the bad cases of that
check and of the abstract's pin opening, and `signoff run --early` on
the placed tile and the synthesized top.

`make own-checks` runs the project's own checks on the routed levels
(floorplan and scan targets, scan shift and scan paths, four-state
reset, the mutant proofs, flat timing, the bus check and the IR split),
each with its bad case.

## Tools

The project needs the installed EDA tools and the ORFS ASAP7 platform
where they lie (`$FLOW_HOME/platforms/asap7`): Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout. Sign-off is the
machine's `signoff` command, configured in `signoff/`, and only its
SIGNOFF PASS counts as signed off. Python 3 with pytest runs the
reference model's tests.
