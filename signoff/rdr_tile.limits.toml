# Tulle-RDR tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                        # twice the tile's estimate of 24,000

[limits]
ir_drop_pct = 1.0                    # the tile's share of the 3% rail budget

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
