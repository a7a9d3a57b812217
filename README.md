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
routed tile ends in SIGNOFF PASS (run R05). The top has been placed on
the routed tile's views, given its clock tree and globally routed (run
R07), but its first detailed route did not finish, so the top has no GDS
and no full sign-off run yet.

The targets and the measured results are given in the following table.
The tile's figures come from commit `93b3647` (run R05), the top's from
commit `75cbca5` (run R07), and the rest from the runs named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS, 26 checks | R05 |
| Tile setup and hold, sign-off | met in every mode and corner | +4.0 ps setup, +2.6 ps hold | R05 |
| Tile routing, DRC, LVS | clean | clean (DRC on 36 of 65 windows, LVS by metal trace) | R05 |
| Tile static IR drop | 1.0% | within (fed over its M5 pins) | R05 |
| Tile power on the workload | -- | 5.58 mW | R05 |
| Top setup after the clock tree | met at SS | -17.7 ps (estimated parasitics) | R07 |
| Top hold after the clock tree | met at SS and FF | SS +15.2 ps, FF +4.3 ps | R07 |
| Top global routing | no overflow | 1,886 (CUGR) | R07 |
| Top detailed routing, GDS, sign-off | clean, SIGNOFF PASS | not finished | R07 |
| Throughput | 16 x 3 / 82 = 0.585 px/cycle | 585.4 px/kcycle | bench, workload |
| Tile size | about 24,000 cells | 23,828 synthesized, 29,033 routed | R01, R05 |
| Top size (own cells) | limit 34,000 at synthesis | 30,754 synthesized, 44,159 after the tree | R07 |
| Tile outline | 58% starting utilization | 46.224 x 125.820 um, 57.8% | R02 |
| Top outline | 2:1 landscape | 588.06 x 294.03 um | R07 |
| SLVT share | at most 28% per level | tile 9.7% routed, top 0.0% placed | R05, R07 |
| Scan chains | at most 450 flops | tile 7 of 365 or 366, top 17 of 358 or 359 | R05, R07 |
| Plain channels | at most 12 um | 4.32 um, 12 of them | R07 |
| Static IR drop, top | 2.0% | not run on a routed top | |

Closed:
- RTL of every unit at full size, `PIXELS` = 3 (run R01).
- Self-checking testbench of ten runs from the specification, passing
  on the RTL, with the Python reference model's vectors replayed.
- The tile from RTL to GDS with its sign-off: SIGNOFF PASS in both modes
  (run R05), its figures in `runs/signoff.csv`. Its routed views (LEF,
  netlist, Liberty at SS, TT and FF, each written in a session of its own
  from constraints without a driving cell) are those the top is built on.
- At the top, `signoff run --only` lock, design, bench, coverage (above
  90% of lines and branches), mutants (3 survivors, within the bars),
  size and faults passes, and `--early` on the tree's database passes.
  Coverage runs in CI.
- The floorplan and scan check (utilization, plain channels, SLVT share,
  chain length, routing and supply layers, scan ports) passes on the
  routed tile and the placed top, and the bus check on the placed top.
  The scan shift simulation through every chain and the four-state reset
  simulation pass. Each check was seen to fail on its bad case.

Open:
- The top's detailed routing, GDS and full sign-off in both modes. The
  first detailed route reached 60% of its first iteration in about 55
  minutes at eight threads, with 8,058 violations, and was stopped (run
  R07). Its global route still has 1,886
  of overflow along the tile pin edges, where each broadcast net joins
  the same pin of four tiles (run R06).
- The top's clock tree has a latency of 500 to 640 ps with 130 ps of
  skew, and about 9,000 hold buffers (2,900 on the bus inputs).
- The own flat timing check across both levels and the IR split check
  are written and were seen to fail on their bad cases, but have run only
  on the tile and on the top of run R06 after its clock tree, because
  they need the routed top. Flat timing there read -13.6 ps of setup at
  SS and -4.0 ps of hold at FF at tile input registers, and hold inside
  the tiles 6.6 ps worse than the tile alone, more than the tile's
  +2.6 ps. On the top of run R06 after its clock tree,
  with a stated activity of one toggle in ten cycles, the top's own cells
  read 1.34% (VDD) and 2.01% (VSS) of drop, just over the top's 2.0%,
  and the tile 0.32%.
- The locked throughput goal of 780 pixels a kilocycle is the figure for
  `PIXELS` = 4. The tile width is 3 (run R01), whose requirement is 585,
  so the item stands in `signoff/pending` until the limits follow.
- The ten-cycle paths of the scan ports in functional mode, which the
  early sign-off run notes as in need of the project's proof, rest on the
  floorplan check's scan port rule (only SI loads and QN drivers, through
  buffers) on the placed netlist. No formal proof was run.
- Three mutants of the top's draw survive: a `pix_taken` copy stuck at 1
  and two resets in the coefficient evaluator. None of them changes what
  the ports show, because the tiles run in lockstep and every pass
  reloads the evaluator, but no proof of that was run.
- In shift mode the kit's clock gates, with SE held at 1, disable their
  rising arc in OpenSTA, so the flow's own shift timing leaves the gated
  registers untimed (the flat timing check reads corrected copies of the
  libraries, as sign-off does).
- RTL freeze is not declared, because the top's congestion may still
  call for a change to the broadcast copies.

## Building

The flow is plain Yosys and OpenROAD Tcl driven by make, one script a
stage, with a checkpoint per stage under `build/LEVEL/`. A stage is
rebuilt when the content of its inputs changes.

| Command | Result |
|---|---|
| `make rdr_tile-final` | Tile through routing, fill, extraction and GDS |
| `make rdr_tile-final_views` | Routed tile LEF, netlist and Liberty at SS, TT and FF |
| `make tulle_rdr-final` | Top through routing and GDS on the routed tile |
| `make tulle_rdr-check` | Floorplan and scan targets on the placed top |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` at both, and the own checks |
| `make test` | The checks that CI runs |

Each level runs its stages at a fixed thread count (tile 4, top 12),
because placement and routing repeat exactly only at a fixed count.

The test command is `make test`. It runs the model's unit tests,
`signoff run --only lock,design,bench,coverage,mutants` at the top and
`lock,design,bench,mutants` at the tile, the tile flow through placement
with its floorplan check and the check's bad case, and
`signoff run --early` on the placed tile and the synthesized top.

## Tools

The project needs the installed EDA tools and the ORFS ASAP7 platform
where they lie (`$FLOW_HOME/platforms/asap7`): Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout. Sign-off is the
machine's `signoff` command, configured in `signoff/`, and only its
SIGNOFF PASS counts as signed off. Python 3 with pytest runs the
reference model's tests.
