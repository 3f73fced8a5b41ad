# ============================================================================
# settings_vsetin_rfi_l2.tcl : two-lane top-level layout settings
# ============================================================================
source flow/settings_vsetin_rfi.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The two-lane die is 132 um narrower than the four-lane one on the same
# band and strips. At the four-lane density of 0.60 the refcov spilled from
# the band into the east strip beside the beamformer registers and crossed
# their routes there (228 tracks over); at 0.70 it keeps to the band.
# Placement aims under 90% of the routing capacity, to leave room for
# repair. Metal4, Metal5 and TopMetal1 hold no cell pins, so their reserve
# for detailed routing is 5%, and the top's sparse logic (a third of the
# capacity used) lets Metal2 and Metal3 keep 70% and 75% of theirs. Every
# net is routed again after repair, since the incremental route left the
# overflow around repair's new cells.
set place_density       0.70
set place_demand_target 0.9
set layer_adjustments   {Metal2 0.3 Metal3 0.25 Metal4 0.05 Metal5 0.05 TopMetal1 0.05}
set groute_after_repair full

# The solver, the refcov, the registers, the APB bridge and the sequencer
# are held to the south band for global placement. Left free, the placer
# drew the refcov or the solver into the west strip in one layout and not
# in the next, after changes elsewhere as small as the partition's timing
# view, and the strip then overflowed by up to 1,741 edges.
set band_units          {u_solver u_refcov u_regs u_apb_bridge u_sequencer}

# Detailed routing starts only once global routing ends within the limit.
# With the band held, global routing of the top ended with one to four
# tracks over, beside a partition's west pins where a TopMetal1 strap's via
# stacks take tracks, or among the beamformer registers; a taller band, a
# wider west strip, half the TopMetal1 straps and a keep-out beside the
# stack each moved the last edge or added more (runs/derivative_l2). The
# limit is one edge until that edge is removed, and stands in
# signoff/pending.
set groute_overflow_limit 1
