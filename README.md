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

The design is **not signed off**. It has been taken through placement at
full size at both levels, and the tile also through its clock tree,
routing and GDS (run R04: +4.0 ps setup at SS, +3.3 ps hold at FF,
extracted by the flow, no routing violations). The top's clock tree and
routing and the full `signoff run` have not been run yet, so the top's
figures below are estimates at placement with ideal clocks.

The targets and the measured results are given in the following table.
The figures come from the runs named in the last column, built from
commits `fd0493c` (the tile's placement, R02), `d8213db` (the top's
placement, R03 run 4) and `b4fda96` (the tile's routing, R04).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile setup slack at placement | no worse than -47 ps | +16.2 ps | R02 |
| Top setup slack at placement | no worse than -47 ps | +2.6 ps | R03 |
| Tile setup, routed, flow's extraction | met at SS | +4.0 ps | R04 |
| Tile hold, routed, flow's extraction | met at SS and FF | SS +18.0 ps, FF +3.3 ps | R04 |
| Throughput | 16 x 3 / 82 = 0.585 px/cycle | 585.4 px/kcycle | bench, workload |
| Tile size | about 24,000 cells | 23,828 synthesized, 27,441 placed | R01, R02 |
| Top size (own cells) | about 17,000 estimated; limit 34,000, synthesis may hold 1.5 times | 30,774 synthesized, 36,396 placed | R03 |
| Tile starting utilization | 58% | 57.8% | R02 |
| SLVT share | at most 28% per level | tile 7.2%, top 0.0% | R02, R03 |
| Scan chains | at most 450 flops | tile 7 of 365 or 366, top 17 of 358 or 359 | R02, R03 |
| Top outline | 2:1 landscape | 555.66 x 277.83 um | R03 |
| Plain channels | at most 12 um | 4.32 um | R03 |
| Static IR drop | 3% per rail (tile 1%, top 2%) | not run | |
| Hold at SS and FF | met | SS +9.2 ps, FF -11.6 ps, ideal clocks, no tree yet | R03 |

Closed:
- RTL of every unit at full size, `PIXELS` = 3 (run R01).
- Self-checking testbench of ten runs from the specification, passing
  on the RTL, with the Python reference model's vectors replayed.
- `signoff run --only lock,design,bench` passes at both levels, and so do
  coverage (99.8% of lines, 99.4% of branches), mutants (top 27 of 30 and
  20 of 20, tile within its bars) and the planted slow-pass fault.
- `signoff run --early` passes on the placed tile and on the synthesized
  and placed top. The floorplan and scan check passes at both levels, and
  the bus check on the placed top, each also seen to reject its bad case.
- The scan shift simulation passes through the tile's 7 chains and the
  top's 17 on the placed netlists (the top's tile chains through a
  stand-in of their lengths), and the four-state reset simulation finds
  every control output of the top known from cycle 2. Each was seen to
  fail on its bad case.

Open:
- The locked throughput goal of 780 pixels a kilocycle is the figure for
  `PIXELS` = 4. The tile width is 3 (run R01), whose requirement is 585,
  so the item stands in `signoff/pending` until the limits follow.
- The top's clock tree, routing and GDS on the routed tile's views, the
  full sign-off at both levels, and KLayout DRC and LVS of the tile's GDS.
- The project's own scripts for flat timing across the hierarchy and the
  IR split. The flow's ten-cycle timing of `scan_en` rests on the scan
  protocol in the interface document, which the scan shift simulation
  asserts in its own stimulus only.
- The ten-cycle paths of the scan ports in functional mode, which the
  early sign-off run notes as in need of the project's proof, rest on the
  floorplan check's scan port rule (only SI loads and QN drivers, through
  buffers) on the placed netlist. No formal equivalence proof was run.
- Hold at FF misses by 11.6 ps at placement on the row buffer SRAM data
  pins, for the clock tree stage to repair.
- Three mutants of the top's draw survive: a `pix_taken` copy stuck at 1
  and two resets in the coefficient evaluator. None of them changes what
  the ports show, because the tiles run in lockstep and every pass
  reloads the evaluator, but no proof of that was run.

## Building

The flow is plain Yosys and OpenROAD Tcl driven by make, one script a
stage, with a checkpoint per stage under `build/LEVEL/`. A stage is
rebuilt when the content of its inputs changes.

| Command | Result |
|---|---|
| `make rdr_tile-place` | Tile through detailed placement |
| `make rdr_tile-views` | Tile abstract LEF and Liberty at SS, TT and FF |
| `make tulle_rdr-place` | Top through detailed placement on the tile views |
| `make tulle_rdr-check` | Floorplan and scan targets on the placed top |
| `make test` | The checks that CI runs |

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
