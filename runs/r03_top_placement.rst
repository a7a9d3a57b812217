.. ==========================================================================
.. r03_top_placement.rst
.. Run record: top level through detailed placement at 0.941 ns
.. ==========================================================================

=========================================
R03: top level through detailed placement
=========================================

The top was placed at full size on the placed tile's abstract and its
Liberty model at SS, with the 16 tiles and eight SRAM macros fixed by
the floorplan, scan flops swapped in and the top's 17 chains stitched,
5% derates (10% on the typical-only macro views), 28 ps of setup
uncertainty and ideal clocks. Each run was read from its worst paths
before the next one was started.

The runs are listed in the following table.

=====  ==================  ===========  ===================================================================
Run    WNS (ps)            TNS (ps)     Cause found and fix for the next run
=====  ==================  ===========  ===================================================================
1      -1690 (global)      -1.27e6      The tile model puts a 1,706 ps setup on ``scan_en``, which the
                                        flow's top SDC timed at the period. It now times ``scan_en`` over
                                        ten cycles while the flow leaves it free, as the tile's does.
2      -156.7              -5,297       Scan inputs on the west edge reach tiles 7 and 15 about 500 um
                                        away, and ``msk_valid`` enables the parser's entry registers,
                                        which the placer had put 213 um from the pins. The scan ports
                                        were relaxed and the entry registers fixed beside their pins.
3      +3.5                0            The parser's entry registers close only because they are fixed
                                        beside the pins. The mask inputs now land in flops straight from
                                        the pins, with a third queue entry for the extra cycle.
4      +2.6                0            None left at this stage
=====  ==================  ===========  ===================================================================

Region fences for the bus stage bands, the aligner, the spine band and
the parser made global placement diverge (GPL-0304, "target density too
low" for each region) and were dropped. The 1,026 bus stage flops are
placed by script instead, each within 1.25 um of its own pin, stage 1 at
the north end of the centre column and stage 2 at the south end, and one
repeater per bit is spread over the band where the column crosses the
spine. After run 3 the scan port relaxation was rewritten as a cut path
in functional mode, with its reason, because ``scan_en`` is 0 there and
the ports carry no functional data. Setup slack is the same either way.

The figures of runs 3 and 4 are given in the following table.

==================================  ======================  ======================
Figure                              Run 3                   Run 4
==================================  ======================  ======================
Die                                 555.66 x 277.83 um      555.66 x 277.83 um
Synthesized cells (top's own)       29,807                  30,774
Placed cells (top's own)            35,913                  36,396
Flops on chains                     5,827                   6,095
SLVT share                          0.1%                    0.0%
Top chains                          17, of 342 or 343       17, of 358 or 359
Bus repeaters                       513                     513
Worst setup slack (SS)              +3.5 ps                 +2.6 ps
Hold slack (SS, ideal clocks)       +10.5 ps                +9.2 ps
Hold slack (FF, ideal clocks)       -10.8 ps                -11.6 ps
==================================  ======================  ======================

The worst endpoints at SS in run 3::

    resp_data[9]$_SDFFE_PN0P_/D              883.72  880.25    3.47 (MET)
    u_aligner.row_held[59]$_DFF_P_/D         889.65  886.00    3.64 (MET)
    u_regs.error_count[6]$_SDFFE_PN0P_/D     884.11  877.53    6.57 (MET)
    u_row_buffer.staging[35]$_DFFE_PP_/D     888.72  881.83    6.89 (MET)

The hold miss at FF is on the row buffer staging register into the SRAM
data pins, the SRAM hold that the clock tree stage must repair. None of
the worst paths has margin left for clock insertion, so the tree and
the repair after it must keep skew small. The spine and window paths to
the far tiles and the gather's path from the west tiles do not appear
among the worst paths. In run 4 the worst endpoint is the aligner's row
register (``u_aligner.row_held[99]``, +2.6 ps), loaded through the row
offset shifter from the row buffer macros.
