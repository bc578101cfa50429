# earlier releases, each built from its own commit in a worktree under $(BUILD)
# with an empty build folder of its own
RELEASE_2_0_COMMIT := 04d7251c1375c3031713133b98c40be1a4e62bd5
RELEASE_2_0_SRC = $(BUILD)/release-2.0/src
RELEASE_2_0_FLOW ?= $(RELEASE_2_0_SRC)/build/flow
RELEASE_2_0_SUMS = $(FLOW_DIR)/release-2.0.sha256
RELEASE_2_1_COMMIT := 70cd9b4a4652e032f7351d56dd6cd95140dd461b
RELEASE_2_1_SRC = $(BUILD)/release-2.1/src
RELEASE_2_1_FLOW ?= $(RELEASE_2_1_SRC)/build/flow
RELEASE_2_1_SUMS = $(FLOW_DIR)/release-2.1.sha256
RELEASE_3_1_COMMIT := a7aab29fb88a182b0e2a289dbbbaa826a79dd467
RELEASE_3_1_SRC = $(BUILD)/release-3.1/src
RELEASE_3_1_FLOW ?= $(RELEASE_3_1_SRC)/build/flow
RELEASE_3_0_SUMS = $(FLOW_DIR)/release-3.0.sha256
RELEASE_1_1_COMMIT := d4f06f07055f9caaf0dc87757fdaba623e9f0b40
RELEASE_1_0_SRC = $(BUILD)/release-1.0/src
RELEASE_THREADS := 4

# Make hands this checkout's exported settings and command-line variables to a
# nested make, and the release's makefiles take many of theirs with ?=. They are
# all removed, so that the release builds from its own makefiles alone. The
# recipes that use this list print a short form of their commands instead.
RELEASE_ENVIRONMENT = env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL \
  $(foreach name,$(.VARIABLES),$(if $(filter file override command,$(firstword $(origin $(name)))),-u $(name)))

# A stale worktree goes first with its build folder. A folder that git no longer
# lists is deleted, and a listed one whose folder is gone is taken over (--force).
define release_worktree
	if [ -e $(2) ]; then git worktree remove --force --force $(2) || rm -rf $(2); fi && \
	git worktree add --force --detach $(2) $(1) && \
	mkdir $(2)/build
endef

# release 2.0's layout (layout-22), from synthesis, against its checksums
check-release-2.0: | $(BUILD)
	@echo 'worktree $(RELEASE_2_0_SRC) at $(RELEASE_2_0_COMMIT), make THREADS=$(RELEASE_THREADS) finish there' && \
	$(call release_worktree,$(RELEASE_2_0_COMMIT),$(RELEASE_2_0_SRC)) && \
	$(RELEASE_ENVIRONMENT) $(MAKE) -C $(RELEASE_2_0_SRC) THREADS=$(RELEASE_THREADS) finish && \
	python3 $(FLOW_DIR)/layout_digest.py $(RELEASE_2_0_FLOW)/6_final.def $(RELEASE_2_0_FLOW)/6_final.gds \
	  --expect $(RELEASE_2_0_SUMS)

# the last build's DEF with one cell moved by a site must fail, on the DEF alone
check-release-2.0-negative: | $(BUILD)
	rm -f $(BUILD)/release-2.0/moved.log && \
	test -s $(RELEASE_2_0_FLOW)/6_final.def && test -s $(RELEASE_2_0_FLOW)/6_final.gds && \
	mkdir -p $(BUILD)/release-2.0 && \
	awk '!moved && / \+ PLACED \( [0-9]+ [0-9]+ \)/ { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 460; break }; \
	  $$0 = "    " $$0; moved = 1 } { print }' $(RELEASE_2_0_FLOW)/6_final.def > $(BUILD)/release-2.0/moved.def && \
	! cmp -s $(RELEASE_2_0_FLOW)/6_final.def $(BUILD)/release-2.0/moved.def && \
	if python3 $(FLOW_DIR)/layout_digest.py $(BUILD)/release-2.0/moved.def $(RELEASE_2_0_FLOW)/6_final.gds \
	    --expect $(RELEASE_2_0_SUMS) > $(BUILD)/release-2.0/moved.log 2>&1; then \
	  cat $(BUILD)/release-2.0/moved.log; echo 'moved.def: passed, but must fail'; exit 1; fi && \
	cat $(BUILD)/release-2.0/moved.log && \
	grep -q '^FAIL def' $(BUILD)/release-2.0/moved.log && grep -q '^PASS gds' $(BUILD)/release-2.0/moved.log

# release 2.1's layout (layout-25), from synthesis, against its checksums
check-release-2.1: | $(BUILD)
	@echo 'worktree $(RELEASE_2_1_SRC) at $(RELEASE_2_1_COMMIT), make THREADS=$(RELEASE_THREADS) finish there' && \
	$(call release_worktree,$(RELEASE_2_1_COMMIT),$(RELEASE_2_1_SRC)) && \
	$(RELEASE_ENVIRONMENT) $(MAKE) -C $(RELEASE_2_1_SRC) THREADS=$(RELEASE_THREADS) finish && \
	python3 $(FLOW_DIR)/layout_digest.py $(RELEASE_2_1_FLOW)/6_final.def $(RELEASE_2_1_FLOW)/6_final.gds \
	  --expect $(RELEASE_2_1_SUMS)

# releases 3.0 and 3.1's layout (layout-31), from synthesis at release 3.1's
# release commit, against its checksums
check-release-3.1: | $(BUILD)
	@echo 'worktree $(RELEASE_3_1_SRC) at $(RELEASE_3_1_COMMIT), make THREADS=$(RELEASE_THREADS) finish there' && \
	$(call release_worktree,$(RELEASE_3_1_COMMIT),$(RELEASE_3_1_SRC)) && \
	$(RELEASE_ENVIRONMENT) $(MAKE) -C $(RELEASE_3_1_SRC) THREADS=$(RELEASE_THREADS) finish && \
	python3 $(FLOW_DIR)/layout_digest.py $(RELEASE_3_1_FLOW)/6_final.def $(RELEASE_3_1_FLOW)/6_final.gds \
	  --expect $(RELEASE_3_0_SUMS)

# the release layout: this checkout's build must be the layout of release 3.2
RELEASE_3_2_SUMS = $(FLOW_DIR)/release-3.2.sha256
check-release-layout:
	python3 $(FLOW_DIR)/layout_digest.py $(BUILD)/flow/6_final.def $(BUILD)/flow/6_final.gds --expect $(RELEASE_3_2_SUMS)

# Release 1.0's layout (layout-16) is rebuilt and checked by release 1.1's own
# target at commit d4f06f0.
check-release-1.0: | $(BUILD)
	@echo 'worktree $(RELEASE_1_0_SRC) at $(RELEASE_1_1_COMMIT), make THREADS=$(RELEASE_THREADS) check-release-1.0 there' && \
	$(call release_worktree,$(RELEASE_1_1_COMMIT),$(RELEASE_1_0_SRC)) && \
	$(RELEASE_ENVIRONMENT) $(MAKE) -C $(RELEASE_1_0_SRC) THREADS=$(RELEASE_THREADS) check-release-1.0

.PHONY: check-release-layout check-release-3.1 check-release-2.1 check-release-2.0 check-release-2.0-negative check-release-1.0
