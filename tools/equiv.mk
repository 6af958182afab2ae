# ===========================================================================
# equiv.mk : command line of the equivalence proof
# ===========================================================================

# The script writes the reference and the job and runs the proof. It exits
# 0 when the two are equal, 1 on a difference and 2 without an answer.
EQUIV_PROVE  = tools/equiv_prove.sh
EQUIV_BUDGET = 900
