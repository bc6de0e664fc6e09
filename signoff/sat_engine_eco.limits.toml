# sat_engine_eco: the specification's limits for the ECO revision, on top of the base's

kind = "block"
kit = "ihp-sg13g2"

# Hold uncertainty 60 ps after the qualification stepping; these entries come first, so they bind. The
# transition limit of 1.0 ns cannot be set here, since the base's max_slew_ns stands and an include may
# not change it: the ECO's SDC sets it, and electrical holds the layout to the SDC's limit.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.696
uncertainty_ns = [0.06, 0.26]

[[timing.clock]]
name = ["clk_ctrl"]
modes = ["func"]
period_ns = 17.392
uncertainty_ns = [0.06, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.26]

# The ECO changes at most 4% of the base's instances (added, removed, resized or moved)
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 4
