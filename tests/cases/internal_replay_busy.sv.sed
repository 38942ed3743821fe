# ----------------------------------------------------------------------
# internal_replay_busy.sv.sed
# Replay busy flag reading entry 2 for entry 0
# ----------------------------------------------------------------------
s/replay_busy | (state_q\[entry\] != ENTRY_FREE)/replay_busy | (state_q[(entry == 0) ? 2 : entry] != ENTRY_FREE)/
