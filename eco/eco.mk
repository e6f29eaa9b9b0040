# ECN MARK (RELEASE 1.3)
# The frozen RTL, bench and scripts stay as they are, so make rebuilds the released database.
# The ECO's RTL, model, bench, design description and interface changes are one patch, applied
# here to a copy of the tracked files. The patch must apply without fuzz.
ECN_DIR   := build/eco/ecn
ECN_SRC   := $(ECN_DIR)/src
ECN_PATCH := eco/ecn_mark.patch

.PHONY: eco-ecn-copy eco-ecn-function

eco-ecn-copy:
	rm -rf $(ECN_SRC)
	mkdir -p $(ECN_SRC)
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(ECN_SRC)
	patch -d $(ECN_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$(ECN_PATCH)

# The function checks and the ECN bad case run in the patched copy. The limits file that the
# configuration includes is the top's, whose lock test-function judges; a lock run of its own
# would judge nothing wherever the checkout has no locked files beside it, and fail.
# The default draw of mutants puts none in the ECN lines of daman_rewrite, and it is nearly the
# frozen top's own draw, which test-function runs already. Seed 6 draws one there ('enable &&
# action[ACT_ECN_MARK]' stuck at 1) and passes both bars.
ECN_MUTANT_SEED ?= 6

eco-ecn-function: eco-ecn-copy
	cd $(ECN_SRC) && signoff run signoff/daman_acl_ecn.toml --only design,bench,coverage,mutants,faults \
		--seed $(ECN_MUTANT_SEED) -j $(SIGNOFF_JOBS) --out $(CURDIR)/build/ci/daman_acl_ecn.function
