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

![Routed top level, run R11](runs/images/tulle_rdr_routed.png)

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the chip integration notes in
[doc/integration.rst](doc/integration.rst), the hand-off views in
[doc/handoff.rst](doc/handoff.rst) and the design review table in
[doc/design_review.rst](doc/design_review.rst). The runs that decided
something are recorded in [runs/](runs/index.rst).

## Status

The design is **not signed off**. The tile is: `signoff run` on the
tile ends in SIGNOFF PASS (29 checks, run R08's layout with the views
rewritten in this pass). The top was rebuilt in run R11 with a clock
tree designed from the floorplan, the bus drive fixed at the stage
flops, tile views that carry input and clock slew limits, repair
margins before routing, and a power grid with shorter via stacks and a
denser mesh. It routes with no violation, and the sign-off groups that
were run on it (timing, electrical, clocks, power and IR; DRC only in
part) leave the misses in the table below, each in `signoff/pending`.
The clocks and IR groups now pass. The full
`signoff run` of the top, the release run and release 1.0 have not been
made on R11.
RTL freeze is declared at commit `f58fde9` (below).

The targets and the measured results are given in the following table.
The tile's figures come from commit `a273cad` (run R08), with its
sign-off repeated on commit `8a453d9` and again on `edfff8e` with the
views of this pass. The top's figures of run R11 come from commit
`25552b5` (RTL of `f58fde9`), those of run R10 from `8a453d9`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | PASS, 29 checks | R08 |
| Tile setup and hold, sign-off | met in every mode and corner | +3.3 ps setup, +6.2 ps hold | R08 |
| Tile routing, DRC, LVS | clean | clean (DRC on 36 of 65 windows, LVS by metal trace) | R08 |
| Tile static IR drop | 1.0% | 0.31% (fed over its M5 pins) | R08 |
| Tile power on the workload | -- | 5.66 mW | R08 |
| Top sign-off | SIGNOFF PASS | not run in full on R11; groups run: see below | R11 |
| Top setup, sign-off | met in every mode and corner | -4.4 ps at SS, 1 endpoint (`rst_n` to the gather's reset register) | R11 |
| Top hold, sign-off | met in every mode and corner | FF -3.8 ps, 4 SRAM input endpoints; SS and TT met | R11 |
| Top slew | Liberty 320 ps | 18 pins over at SS (worst 394.8 ps), 13 at TT, 15 at FF | R11 |
| Top clock slew and port skew | 60 ps at TT, 47.05 ps | 54.5 ps, 37.8 ps (clocks group passes) | R11 |
| Top detailed routing | no violation | 0 after 7 iterations, 95 minutes at 12 threads, 28.5 GB | R11 |
| Top DRC | clean | not judged: 18 of 354 windows read when this pass ended, none of R10's two rules there (R10: 100 markers in those windows) | R11 |
| Top static IR drop | 2.0% | 1.94% VDD (13.58 mV at the output queue memories), ir group passes | R11 |
| Bus slew (review item R10) | 320 ps | 356.1 ps at one bit (`bus_out_data[485]`), every other bit met | R11 |
| Flat timing, both netlists and every tile's SPEF | met | func SS: setup -146.9 ps (310 endpoints), hold -40.5 ps; func FF: hold -41.8 ps; inside the tiles met (+6.3/+19.1 ps SS, +6.2 ps hold FF); shift and TT not run | R11 |
| Throughput | 16 x 3 / 82 = 0.585 px/cycle | 585.4 px/kcycle | bench, workload |
| Tile size | about 24,000 cells | 23,828 synthesized, 29,465 routed | R01, R08 |
| Top size (own cells) | limit 34,000 at synthesis | 30,758 synthesized, 37,839 placed, 47,169 routed | R11 |
| Tile outline | 46.224 x 125.820 um (locked goal 5,816 um2) | 5,815.9 um2, 57.8% | R02, R08 |
| Top outline | 588.06 x 294.03 um (locked goal 172,908 um2) | 588.06 x 294.03 um | R11 |
| SLVT share | at most 28% per level | tile 9.9%, top under 0.1% placed, 28 cells swapped after routing | R08, R11 |
| Scan chains | at most 450 flops | tile 7 of 365 or 366, top 17 of 358 or 359 | R08, R07 |
| Plain channels | at most 12 um | 4.32 um, 12 of them | R07 |
| Clock gating in a stalled pass | plan: leakage and tree only | 71.3% of tile register clock cycles gated; engine 156.5 -> 91.0 mW at TT | R10 layout |

Closed:
- RTL of every unit at full size, `PIXELS` = 3 (run R01). RTL freeze is
  declared at commit `f58fde9`: no run since has called for an RTL
  change. From here on, an RTL change needs a reason from a report, a
  review finding or a failing test, written in its commit.
- Self-checking testbench of eleven runs from the specification, passing
  on the RTL, with the Python reference model's vectors replayed, and a
  twelfth run, `stall`, that holds the render stream back over a strip
  for the clock gating measurement (not listed in the sign-off's bench,
  and its own check of the stalled window has not been seen to fail).
- The tile from RTL to GDS with its sign-off: SIGNOFF PASS in both modes,
  its figures in `runs/signoff.csv`. Its routed views (LEF, netlist,
  Liberty at SS, TT and FF, each written in a session of its own from
  constraints without a driving cell) now take setup at a 100 ps input
  slew and hold at ideal input slew with the clock pin at its limit, and
  carry both limits, which the top is held to. They are committed under
  `views/rdr_tile/` and compared with the build by the sign-off.
- The top's clock tree is designed from the floorplan (specification,
  section 8.3; run R11): trunk from the west pin to a hub, one branch
  and tap a region, tap delays balanced, own drivers for every SRAM and
  tile clock pin. Latency at SS went from 509 - 785 ps to 392 - 533 ps,
  the tree's hold buffers from 6,927 to 3,155, and sign-off's clocks
  group passes: port skew 37.8 ps against 47.05 ps, clock slew 54.5 ps
  at TT against 60 ps (run R11).
- The bus stage flops stand under their pins with their inverters, stage
  1 drives the north half with an INVx4, and the spine repeater is
  placed before global placement. Stage counts and pin order pass the
  bus check.
- The grid's M5-M8 stacks take at most 8 rows of cuts (the M6.W.2 and
  V7.M7.EN.1 markers of R10), and the M8/M9 mesh pitch is 5.4 um.
- Mutants: every survivor of the top (3) and of the tile (4, besides one
  caught by `test=limits`) is proven equivalent by induction
  (`make check-mutant-proofs`, with bad cases). The tile's slot 3 proof
  rests on a node-word hold proven at the grid store, except two points
  that are argued (specification, section 11.4).
- The ten-cycle paths of the scan ports rest on a netlist check of each
  level (`make check-scan-paths`) and on protocol assertions in the scan
  shift simulation, each with a bad case.
- Clock gating is measured (`make clock-gating`, doc/power.rst section
  6): in a stalled window every tile gate stays closed, and a tile
  draws 1.67 mW against 5.77 mW with the gates open; the rest is its 734
  ungated registers and the tree above the gates.
- Hand-off views of the top (`make tulle_rdr-handoff`), with the checks
  of the top's Liberty against the routed top and of the 16 tile
  placements, and the integration notes (figures of run R10 so far).

Open:
- The full `signoff run` of the top on R11 has not been made: the
  groups above were run one by one, and the project and level groups
  (lock, levels, rebuilt, record) were not. The top's views of R11 are
  committed under `views/tulle_rdr/`. Their timing models agree with the
  routed top within 2 ps at SS and FF on input setup and hold and the
  latest clock to output (`make check-liberty-view` passes on R11,
  1,518 ports; its bad case was seen to fail on R10's layout). The
  model has one clock-to-output arc, so the earliest clock to output
  differs by up to 33.9 ps at SS (18.4 ps at FF) and is not judged. The
  tile array check was not run on R11. Release 1.0 (`make signoff`
  from a clean checkout with `signoff run --release`, `VERSION`, release
  notes) is not made.
- Top setup: `rst_n` to the gather's reset register misses by 4.4 ps at
  SS. The placer set that register in the centre column, 290 um of wire
  from the pin; the tile reset registers are fixed beside the pin before
  global placement, and this one is not yet.
- Top hold: 4 SRAM data inputs of the grid store miss by up to 3.8 ps at
  FF after the eco stage's swaps (10 hold endpoints were passed over for
  want of room in setup). The memories need about 50 ps of hold, so the
  tree's repair still adds thousands of hold buffers, not hundreds.
- Top slew: 18 pins over 320 ps at SS after routing, among them one bus
  bit (`bus_out_data[485]`, 356.1 ps, review item R10) and the scan
  enable of the row staging registers.
- Post-route repair: `flow/tulle_rdr/route_repair.tcl` is a stage
  (`make tulle_rdr-route_repair`) but not in the chain. On R11 its
  repair was small (6 slew buffers, 156 hold buffers, 1 setup buffer),
  but its incremental detailed route read guides for every net and stood
  at 916,769 violations at 30% of its first iteration, and was stopped.
  The eco stage's Vt swaps are the only repair after routing.
- Flat timing fails on R11 at the ports. The tiles' registers are clocked
  about 150 ps after the top's (tile clock pins at about 440 ps at SS
  behind their drivers, plus about 210 ps inside the tile), and flat
  timing, which counts the 41,000 tile registers in the mean arrival
  that the port budgets refer to, takes a tile register as the
  reference: every input loses that much setup (-146.9 ps at
  `rst_n` to the gather's reset register) and every output that much
  hold (-40.5 ps at SS, -41.8 ps at FF on `bus_out`). Sign-off, which
  sees the tiles as macros, reads the top's own mean. The tiles need
  their own earlier branch of the trunk; the check of the tile views
  against flat timing (`make check-tile-interface`) was not run on R11.
- The flow never reads the shift constraints; sign-off and flat timing
  time shift.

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
| `make tulle_rdr-handoff` | Hand-off views of the routed top (LEF, Liberty at SS, TT and FF, netlists, GDS, DEF, SPEF) in `build/tulle_rdr/handoff/` |
| `make handoff-views` | Copies the abstracts and timing models of both levels into `views/`, which is committed |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` at both, and the own checks |
| `make signoff RECORD_LEVELS=tulle_rdr RELEASE_LEVELS=rdr_tile` | The same, with `--record` at the top and `--release` at the tile (the command takes one of the two in a run) |
| `make integration-figures` | Clock arrivals a corner and port slack by interface for the integration notes, after the top's sign-off |
| `make test` | The checks that CI runs |

Each level runs its stages at a fixed thread count (tile 4, top 12),
because placement and routing repeat exactly only at a fixed count.

The test command is `make test`. It runs the model's unit tests,
`signoff run --only lock,design,bench,coverage,mutants,faults` at
the top (the goals group is left to the full run, because the die area
goal needs the layout) and `lock,design,bench,mutants` at the tile, the tile flow
through placement with its floorplan check and the bad cases of that
check and of the abstract's pin opening, and `signoff run --early` on
the placed tile and the synthesized top.

`make own-checks` runs the project's own checks on the routed levels
(floorplan and scan targets, scan shift and scan paths, four-state
reset, the mutant proofs, flat timing, the tile array, the top's timing
models against the routed top, the bus checks on the placed and the
routed top, and the IR split), each with its bad case. The hand-off
views and their checks are described in
[doc/handoff.rst](doc/handoff.rst).

## Tools

The project needs the installed EDA tools and the ORFS ASAP7 platform
where they lie (`$FLOW_HOME/platforms/asap7`): Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout. Sign-off is the
machine's `signoff` command, configured in `signoff/`, and only its
SIGNOFF PASS counts as signed off. Python 3 with pytest runs the
reference model's tests.
