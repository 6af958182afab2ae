# Bench patches, applied in this order to copies of model/ and tb/ under
# build/bench. The first column is the kind of source that a patch changes.
bench  core_reset_payload.patch
bench  ring_first_cycle.patch
bench  relock_payload.patch
