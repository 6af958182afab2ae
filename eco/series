# Patches of release 1.2, applied in this order to a copy of rtl/, model/
# and tb/. The first column is the kind: rtl, model or bench.
rtl    history_holdoff.patch
bench  core_reset_payload.patch
bench  ring_first_cycle.patch
bench  relock_payload.patch
