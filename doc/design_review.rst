.. ==========================================================================
.. design_review.rst
.. Design review findings and the tests that cover them
.. ==========================================================================

==========================
Tulle-RDR design review
==========================

1. Findings
===========

The architecture plan was reviewed before design work by readers who had
only the requirements and the plan. Each finding below was shown with a
failing case, and the plan and this specification carry the fix. The
fourth column names the testbench run (``+test=NAME``) or the
implementation run that covers the finding, and the last its state in
the release run R12, whose sign-off bench ran every listed testbench
run on the RTL and the netlists.

The findings of the first review are listed in the following table.

=====  ========  ==============================================================  ==============================================================  ==========================  ==============================
No.    Severity  Failing case                                                    Fix                                                             Covered by                  State
=====  ========  ==============================================================  ==============================================================  ==========================  ==============================
R1     high      Rows 64 and 65 get identical node beats and no tile port        Node beats carry ``node_fy``, the row's ``y`` mod 64            ``grid``, ``workload``      Passes (bench, run R12)
                 carries the row, so both rows get the same coefficients
R2     high      Rows and kernel words written only in the 82nd cycle deadlock   A staged row or word is written in any cycle in which its       ``kernels``                 Passes (bench, run R12)
                 at a strip start, and an 81-word kernel load blocks the rows    macro is not read
R3     high      Clearing the bus stages in reset drops beats that the ingest    The bus stages have no reset                                    ``reset``, bus stage check  Passes (bench, bus check, R12)
                 block counts as delivered
R4     medium    With the queue full the oldest entry is the write pointer's     Occupancy count, bypass only when empty, no write while full    ``backpressure``            Passes (bench, run R12)
                 entry, so a rule never to read it blocks forever
R5     medium    Three row buffer macros cannot face the spine in an 80 um       Centre column of 138.6 um, two macros abreast north of the      Top floorplan and its       Met (run R12)
                 centre column                                                   spine and one south, upright, pin edges facing the logic        picture, floorplan check,
                                                                                 between them                                                    run R07
R6     medium    Timing from the first to the last output beat spans N - 1       Passes are timed from the first beat of the first to the        ``workload``, planted       Passes (bench, run R12)
                 pass periods, so 83 cycles a pass still reports 782             first beat of the pass after the last                           fault of 83 cycles
R7     medium    At ``PIXELS`` = 5 or with one more spine stage the scan chain   7 chains per tile and 17 in the top, fixed now                  Scan chain check            Met (run R12)
                 count would change the ports
R8     medium    A strip origin above 1024 - ``W`` reads a node of column 17,    Legal range stated, a write outside it is answered with         ``grid``                    Passes (bench, run R12)
                 which the odd store supplies from the next grid row             BAD_RANGE and changes nothing
R9     medium    The evaluator overwrites the coefficients of row n while the    Double-buffered coefficient bank                                ``workload``, ``grid``      Passes (bench, run R12)
                 weighting unit still reads them
R10    medium    About 270 um of unbuffered M7 between the bus stages exceeds    One repeater per bus bit where the centre column crosses the    ``make check-bus-slew``:    Met: 120.6 ps (run R12)
                 the slew limit                                                  spine, stage flops and their inverters fixed under their pins   run R10 399.1 ps, R11
                                                                                                                                                 356.1 ps at one bit, R12
                                                                                                                                                 120.6 ps, of 320 ps
=====  ========  ==============================================================  ==============================================================  ==========================  ==============================

The cases of a second reading of the plan are listed in the following
table.

=====  ========  ==============================================================  ==============================================================  ==========================  ==============================
No.    Severity  Failing case                                                    Fix                                                             Covered by                  State
=====  ========  ==============================================================  ==============================================================  ==========================  ==============================
S1     high      Grid, origin and shift of the next strip, sent right after      Register accesses, grid loads and kernel loads to the active    ``backpressure``            Passes (bench, run R12)
                 the last row, take effect while about 50 rows of the strip      set are barriers (interface, section 3.3)
                 still wait to be rendered
S2     high      With ``rnd_ready`` low, responses take the queue entries that   Queue room for a whole pass is reserved before it starts, and   ``backpressure``            Passes (bench, run R12)
                 a pass needs, and the next pass overwrites results that were    responses use only unreserved entries (plan, section 6)
                 not taken
S3     medium    After a reset in mid-packet the parser takes a data beat as a   Header beats are marked by ``msk_first``, and after reset the   ``reset``, ``malformed``    Passes (bench, run R12)
                 header, which can decode as a register write                    parser discards beats until one has it set
=====  ========  ==============================================================  ==============================================================  ==========================  ==============================
