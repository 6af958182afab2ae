# ===========================================================================
# daq_top_ci.toml : daq_top's configuration for CI's bench checks
# ===========================================================================

include = "signoff/daq_top.toml"
name    = "daq_top"

# CI runs the lock, design, bench, coverage and mutant checks alone. Their
# survivors are then tried for equivalence for 5 minutes rather than the 15
# that a whole run's patience gives, so that CI stays within 20 minutes.
# No survivor was proved in 15 minutes, so the verdict is the same.
patience = 1
