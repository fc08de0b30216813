# Equivalence of the release 1.2 layout, included by release_1_2.mk

# The 1.2 clock-tree step copies each clock gate, and every copy has its own enable latch. Left
# free at power-up, the copies of one gate may hold unlike values, which the reference's one gate
# can't, and eqcheck finds no relation between the registers (exit 2). Held in reset for one
# tick, every gate and copy opens alike (the gate's enable is ORed with the reset), so the job
# names the reset and the proof holds from any state after it. equivalence.mk stays as 1.0 and
# 1.1 built it, so the two lines go in as a second job file.
prove_equivalence_after_reset = $(subst tools/equivalence.yaml >,tools/equivalence.yaml tools/equivalence_reset.yaml >,\
  $(call prove_equivalence,$(1),$(2),$(3)))
