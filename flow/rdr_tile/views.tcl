# ============================================================================
# views.tcl
# Timing view settings of the routed tile
# ============================================================================

# Input slew limit at every data pin of the tile. The view's setup checks
# hold at this slew, and the top's repair keeps every tile input within
# it. An input at 320 ps read 129 ps worse in flat timing than the view
# written at ideal slew (run R10).
set view_input_transition_ps 100

# Clock slew limit at the tile's clock pin. The view's hold checks hold at
# this slew, because a slower edge reaches the tile's registers later, and
# the top's clock tree must keep every tile clock pin within it. The R10
# top delivered 127 to 199 ps at SS, and hold at the tile inputs read up
# to 40 ps better on the view than in flat timing. The limit is the
# sign-off's 60 ps clock slew at TT, scaled by the kit's slew ratio to
# the other corners.
set view_clock_transition_ps [dict get {SS 85 TT 60 FF 45} $corner]

# The top derates the view's delay arcs by its own SDC's derates (early
# and late on cell delays), so the view's arcs are written as the derated
# arrival divided by those factors.
set view_top_derate {early 0.95 late 1.05}

# One Liberty file a corner holds one clock to output arc a pin, which the
# top times for setup and hold alike. The late arrival (with the clock at
# its slew limit) stands where setup binds at the top, the early one (with
# an ideal clock) where hold binds: late at SS, early at TT and FF. The
# other check then reads the arc off by the spread between the late and
# the early arrival inside the tile (11 to 21 ps at SS on R12's tile), in
# the direction that hides a miss; the top's output paths of that check
# are far from binding (setup at FF at least 600 ps, hold at SS at least
# 21 ps, run R14), and the tile interface check states its allowance.
set view_output_arcs [dict get {SS setup TT hold FF hold} $corner]
