# ------------------------------------------------------------------------------
# base.mk : release 1.2's layout, rebuilt from its own sources
# ------------------------------------------------------------------------------
# Revision 2 is a metal-only change on release 1.2's routed and filled
# layout. That layout is rebuilt here from release 1.2's own commit, since the
# revision-2 RTL, or any changed script that a base stage reads, would change
# it. The sources are taken out of the repository's history once, into a
# folder of their own; the flow then runs there with its own build folder and
# the thread count of release 1.2's run, at which its databases repeat
# exactly. The databases are then held to release 1.2's SHA-1 figures, and a
# mismatch stops the build before the change starts.

BASE_COMMIT  := 0b54bb07d7c387dfd51352e5cf7e4a913e1ffcb1
BASE_CORES   := 6
BASE_SRC      = $(CURDIR)/build/base/src
BASE_RESULTS  = $(BASE_SRC)/build/flow/results/ihp-sg13g2/kivu_tdc/base
BASE_REPORTS  = $(BASE_SRC)/build/flow/reports/ihp-sg13g2/kivu_tdc/base
BASE_SHA1     = flow/base.sha1

.PHONY: base base-sources base-check base-check-bad

# A folder that already holds release 1.2's databases and merged layout is
# not built again.
base: base-sources
	if scripts/check_base_sha1.sh $(BASE_SHA1) $(BASE_RESULTS) > /dev/null 2>&1 \
	        && [ -f $(BASE_RESULTS)/6_final.gds ]; then \
	    echo "base: release 1.2's layout is built in $(BASE_SRC)"; \
	else \
	    $(MAKE) -C $(BASE_SRC) flow-final FLOW_CORES=$(BASE_CORES); \
	fi
	$(MAKE) base-check

# The sources are taken out only when the folder holds no tree of that commit,
# so that the flow's own date rules find a built base up to date.
base-sources:
	tree=$$(git rev-parse $(BASE_COMMIT)^{tree}); \
	if [ "$$(cat $(BASE_SRC)/.base_tree 2>/dev/null)" != "$$tree" ]; then \
	    rm -rf $(BASE_SRC); mkdir -p $(BASE_SRC); \
	    git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC); \
	    echo "$$tree" > $(BASE_SRC)/.base_tree; \
	fi
	echo "base: sources of release 1.2 ($(BASE_COMMIT)) in $(BASE_SRC)"

base-check:
	scripts/check_base_sha1.sh $(BASE_SHA1) $(BASE_RESULTS)

# A database other than release 1.2's must stop the build
base-check-bad:
	mkdir -p build/base/bad
	for odb in 3_place 4_1_cts 5_route; do \
	    ln -sf $(BASE_RESULTS)/$$odb.odb build/base/bad/$$odb.odb; done
	ln -sf $(BASE_RESULTS)/5_route.odb build/base/bad/6_1_fill.odb
	! scripts/check_base_sha1.sh $(BASE_SHA1) build/base/bad
	@echo "base-check-bad: PASS, the check stops on a database that is not release 1.2's"
