# Metal-only ECO on a routed release

# The stage patches the layout of the release that the level's settings name, built from that release's own
# commit, so that a metal-only fix starts from the released masks whatever this checkout holds. Each level
# names release 1.8. The default patch is release 1.4's neutral patch, which applies to release 1.4's layout.
# ECO_RELEASE=COMMIT patches the layout that another release's commit builds, checked against its digests in
# eco/ (release 1.3 is d3df483; release 1.2 is 1db2396 with ECO_PATCH=eco/credit_overrun.eco,
# ECO_SIGNOFF_CONFIG=signoff/fcx-overrun.toml and ECO_SIGNOFF_FAST_CONFIG=, since release 1.2 has one grade).
# ECO_RELEASE= patches this checkout's own layout.
ECO_PATCH ?= eco/neutral_pair_1.4.eco
ECO_RELEASE ?= ad0027cc40d8
ECO_BUILD ?= $(BUILD)/eco
ECO_CPUS ?= $(BACKEND_CPUS)
ECO_THREADS ?= $(BACKEND_THREADS)
# Both grades ship from one mask set, so a patch is signed off at both.
ECO_SIGNOFF_CONFIG ?= signoff/fcx-eco.toml
ECO_SIGNOFF_OUT ?= $(ECO_BUILD)/signoff
ECO_SIGNOFF_FAST_CONFIG ?= signoff/fcx-eco-fast.toml
ECO_SIGNOFF_FAST_OUT ?= $(ECO_BUILD)/signoff-fast
ECO_SIGNOFF_FLAGS ?=
ECO_BAD_CASES := tests/cases/metal_eco_bad
# The router may move other nets to make way for the patch's. None may move unless this is raised.
ECO_OTHER_NETS_MAX ?= 0

# start layout
# The release's commit is extracted into a folder of its own and its flow builds the start there, in a clean
# environment, so that no setting of this checkout reaches the release's build. The folder is no git checkout,
# so the release's own flow is told to patch nothing, whatever start its settings name.
ifeq ($(ECO_RELEASE),)
ECO_LAYOUT_BUILD := $(BACKEND_BUILD)
else
ECO_RELEASE_COMMIT := $(shell git rev-parse --short=12 '$(ECO_RELEASE)^{commit}')
ifeq ($(ECO_RELEASE_COMMIT),)
$(error ECO_RELEASE=$(ECO_RELEASE) names no commit)
endif
ECO_RELEASE_DIR := $(ECO_BUILD)/release-$(ECO_RELEASE_COMMIT)
ECO_LAYOUT_BUILD := $(ECO_RELEASE_DIR)/build/$(LEVEL)
endif
ECO_START := $(ECO_LAYOUT_BUILD)/final/$(DESIGN_TOP).odb
ECO_START_DEF := $(ECO_LAYOUT_BUILD)/final/$(DESIGN_TOP).def
ECO_START_SPEF := $(ECO_LAYOUT_BUILD)/final/$(DESIGN_TOP).spef
ECO_START_GDS := $(ECO_LAYOUT_BUILD)/final/$(DESIGN_TOP).gds
METAL_ECO_OUT := $(ECO_LAYOUT_BUILD)/metal_eco
ECO_CLEAN_ENV := env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 TMPDIR=/tmp FLOW_HOME="$$FLOW_HOME" \
	PDK_ROOT="$$PDK_ROOT" PYENV_ROOT="$$PYENV_ROOT"

export ECO_PATCH ECO_START_SPEF ECO_OTHER_NETS_MAX

.PHONY: metal-eco metal-eco-start metal-eco-check metal-eco-bad metal-eco-signoff metal-eco-spares
.PHONY: metal-eco-start-check metal-eco-start-bad metal-eco-masks metal-eco-masks-bad metal-eco-spares-picture

# start digests
# A release's start is checked against the digest file in eco/ that names its commit, unless ECO_START_DIGESTS
# names another file. ECO_START_DIGESTS=none patches a start that no file describes, and says so.
ECO_START_BAD_CASES := tests/cases/metal_eco_start_bad
ECO_START_BAD_OUT ?= $(ECO_BUILD)/start_bad
# This checkout's own layout is checked against release 1.4's digests, which it must equal unless it is a respin.
ifeq ($(origin ECO_START_DIGESTS),undefined)
ifneq ($(ECO_RELEASE),)
ECO_START_DIGESTS := $(firstword $(shell grep -lE '^commit +$(ECO_RELEASE_COMMIT)' eco/*.digests 2>/dev/null))
else
ECO_START_DIGESTS := $(wildcard eco/release-1.4.digests)
endif
endif
ifneq ($(filter-out none,$(ECO_START_DIGESTS)),)
ECO_START_CHECK := $(METAL_ECO_OUT)/start_check.log
endif

ifneq ($(ECO_RELEASE),)
$(ECO_RELEASE_DIR)/Makefile:
	@echo "metal eco: extracting $(ECO_RELEASE) ($(ECO_RELEASE_COMMIT)) into $(ECO_RELEASE_DIR)"
	@mkdir -p $(ECO_RELEASE_DIR)
	@git archive --format=tar $(ECO_RELEASE_COMMIT) | tar -x -C $(ECO_RELEASE_DIR)

$(ECO_START_DEF): $(ECO_RELEASE_DIR)/Makefile
	@echo "metal eco: building the final layout of $(ECO_RELEASE_COMMIT) in $(ECO_RELEASE_DIR)"
	@cd $(ECO_RELEASE_DIR) && $(ECO_CLEAN_ENV) $(MAKE) --no-print-directory final LEVEL=$(LEVEL) ECO_RELEASE= \
		FLOW_CPUS=$(ECO_CPUS) BACKEND_CPUS=$(ECO_CPUS) FLOW_THREADS=$(ECO_THREADS) BACKEND_THREADS=$(ECO_THREADS)

$(ECO_START_GDS): $(ECO_START_DEF)
	@echo "metal eco: writing the GDS of $(ECO_RELEASE_COMMIT) in $(ECO_RELEASE_DIR)"
	@cd $(ECO_RELEASE_DIR) && $(ECO_CLEAN_ENV) $(MAKE) --no-print-directory gds LEVEL=$(LEVEL) ECO_RELEASE= \
		FLOW_CPUS=$(ECO_CPUS) BACKEND_CPUS=$(ECO_CPUS) FLOW_THREADS=$(ECO_THREADS) BACKEND_THREADS=$(ECO_THREADS)
endif

metal-eco-start: $(ECO_START_DEF)

# Check the start's DEF and GDS against the digests of the release before any patch is applied.
ifneq ($(ECO_START_CHECK),)
$(ECO_START_CHECK): $(ECO_START_DEF) $(ECO_START_GDS) $(ECO_START_DIGESTS) $(FLOW_DIR)/metal_eco_start.py
	@mkdir -p $(@D)
	@taskset -c $(ECO_CPUS) python3 $(FLOW_DIR)/metal_eco_start.py check --digests $(ECO_START_DIGESTS) \
		--def $(ECO_START_DEF) --gds $(ECO_START_GDS) $(if $(ECO_RELEASE),--commit $(ECO_RELEASE_COMMIT)) > $@.part; \
	status=$$?; cat $@.part; [ $$status -eq 0 ] || { rm -f $@.part; exit 1; }; mv $@.part $@
endif

metal-eco-start-check: $(ECO_START_CHECK) | metal-eco-start-unchecked
ifneq ($(ECO_START_CHECK),)
	@tail -1 $(ECO_START_CHECK)
endif

metal-eco-start-unchecked:
ifeq ($(ECO_START_CHECK),)
ifneq ($(ECO_RELEASE),)
ifeq ($(ECO_START_DIGESTS),none)
	@echo "metal eco start: not checked, because ECO_START_DIGESTS=none"
else
	@echo "metal eco start: FAIL no digest file in eco/ names commit $(ECO_RELEASE_COMMIT). Give ECO_START_DIGESTS=FILE," \
		"or ECO_START_DIGESTS=none to patch a start that is not checked"; exit 1
endif
else
	@echo "metal eco start: not checked, the start is this checkout's own layout and no digest file of it stands yet"
endif
endif

# this checkout's layout against a release's digests (release 1.4's fcx unless RELEASE_DIGESTS names another)
RELEASE_DIGESTS ?= eco/release-1.4.digests
.PHONY: layout-release-check
layout-release-check: $(BACKEND_BUILD)/final/$(DESIGN_TOP).gds $(RELEASE_DIGESTS)
	@taskset -c $(ECO_CPUS) python3 $(FLOW_DIR)/metal_eco_start.py check --digests $(RELEASE_DIGESTS) \
		--def $(BACKEND_BUILD)/final/$(DESIGN_TOP).def --gds $< | tail -1 | sed 's|^metal eco start: |layout against $(RELEASE_DIGESTS): |'; \
	exit $${PIPESTATUS[0]}

# Check the patch against the start layout, without changing it.
metal-eco-check: $(ECO_START_DEF)
	@ECO_START=$(ECO_START) taskset -c $(ECO_CPUS) $(PNR) -exit -no_splash -threads 1 $(FLOW_DIR)/metal_eco_check.tcl \
		2>&1 | grep -E '^(metal eco|  )'; exit $${PIPESTATUS[0]}

# the patched layout: database, DEF, netlist and SPEF, then GDS
$(METAL_ECO_OUT)/$(DESIGN_TOP).def: $(ECO_START_DEF) $(ECO_START_CHECK) $(ECO_PATCH) $(FLOW_DIR)/metal_eco.tcl \
		$(FLOW_DIR)/metal_eco_patch.tcl | metal-eco-start-unchecked
	@echo "metal eco: $(ECO_PATCH) on $(ECO_START)"
	@mkdir -p $(METAL_ECO_OUT)
	@rm -f $(METAL_ECO_OUT)/*.rpt $(METAL_ECO_OUT)/$(DESIGN_TOP).*
	@start=$$(date +%s); \
	STAGE_IN=$(ECO_START) STAGE_OUT=$(METAL_ECO_OUT) taskset -c $(ECO_CPUS) $(PNR) -exit -no_splash -threads $(ECO_THREADS) \
		$(FLOW_DIR)/metal_eco.tcl > $(METAL_ECO_OUT)/metal_eco.log 2>&1 || { grep -E '^metal eco' $(METAL_ECO_OUT)/metal_eco.log; \
		tail -5 $(METAL_ECO_OUT)/metal_eco.log; exit 1; }; \
	grep -E '^(metal eco|start |patched )' $(METAL_ECO_OUT)/metal_eco.log; \
	echo "metal eco: done in $$(( $$(date +%s) - start )) s"

$(METAL_ECO_OUT)/$(DESIGN_TOP).gds: $(METAL_ECO_OUT)/$(DESIGN_TOP).def $(FLOW_DIR)/gds.py
	@echo "metal eco: GDS from $<"
	@taskset -c $(ECO_CPUS) python3 $(FLOW_DIR)/gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) --gds $(CELL_GDS) \
		--allow-empty $(GDS_ALLOW_EMPTY) --out $@ > $(METAL_ECO_OUT)/gds.log 2>&1 \
		|| { tail -20 $(METAL_ECO_OUT)/gds.log; exit 1; }
	@tail -1 $(METAL_ECO_OUT)/gds.log

metal-eco: $(METAL_ECO_OUT)/$(DESIGN_TOP).gds

# Show that the patch reader rejects every bad patch, each with its own reason. A case with a Tcl file of
# the same name changes the start layout before its patch is read.
metal-eco-bad: $(ECO_START_DEF)
	@failures=0; \
	while IFS='|' read -r name expected; do \
		case "$$name" in ''|'#'*) continue;; esac; \
		damage=$(ECO_BAD_CASES)/$$name.tcl; [ -f $$damage ] || damage=; \
		log=$$(ECO_START=$(ECO_START) ECO_PATCH=$(ECO_BAD_CASES)/$$name.eco ECO_DAMAGE=$$damage \
			taskset -c $(ECO_CPUS) $(PNR) -exit -no_splash -threads 1 $(FLOW_DIR)/metal_eco_check.tcl 2>&1); \
		status=$$?; \
		verdict=$$(echo "$$log" | grep -E '^metal eco patch: (PASS|FAIL)'); \
		if [ $$status -eq 0 ]; then \
			echo "metal-eco-bad: $$name was accepted"; failures=$$((failures + 1)); \
		elif ! echo "$$verdict" | grep -qF -- "$$expected"; then \
			echo "metal-eco-bad: $$name was rejected for another reason: $${verdict:-no verdict}"; failures=$$((failures + 1)); \
		else \
			echo "metal-eco-bad: $$name rejected: $${verdict#metal eco patch: FAIL }"; \
		fi; \
	done < $(ECO_BAD_CASES)/expected.txt; \
	if [ $$failures -ne 0 ]; then echo "metal-eco-bad: FAIL $$failures cases"; exit 1; fi; \
	echo "metal-eco-bad: every bad patch was rejected"

# sign-off of the patched layout, with the start as the frozen reference and this checkout's synthesis
metal-eco-signoff: $(METAL_ECO_OUT)/$(DESIGN_TOP).gds $(FLOW_BUILD)/synth/$(DESIGN_TOP).v
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) -D layout=$(ECO_LAYOUT_BUILD) -j $(ECO_THREADS) \
		$(ECO_SIGNOFF_FLAGS) || status=1; \
	if [ -n "$(ECO_SIGNOFF_FAST_CONFIG)" ]; then \
		signoff run $(ECO_SIGNOFF_FAST_CONFIG) --out $(ECO_SIGNOFF_FAST_OUT) -D layout=$(ECO_LAYOUT_BUILD) -j $(ECO_THREADS) \
			$(ECO_SIGNOFF_FLAGS) || status=1; \
	fi; \
	exit $$status

# Each level's release is its own layout, signed off at each of its grades with its own checks and hand-off
# views. Release 1.4's neutral patch on fcx (eco/neutral_pair_1.4.eco, signoff/fcx-eco.toml, fcx-eco-fast.toml)
# and the check of fcx's layout against release 1.4's digests run from release 1.7's commit, 2bbc6f7, where fcx
# is still release 1.4: make signoff LEVEL=fcx there.
signoff-level: signoff-respin

# free spares by cluster, and around one cluster the nets with their slack
ECO_CLUSTER ?=
ECO_RADIUS ?= 15
metal-eco-spares: $(ECO_START_DEF)
	@mkdir -p $(ECO_BUILD)
	@ECO_START=$(ECO_START) ECO_CLUSTER=$(ECO_CLUSTER) ECO_RADIUS=$(ECO_RADIUS) taskset -c $(ECO_CPUS) \
		$(PNR) -exit -no_splash -threads $(ECO_THREADS) $(FLOW_DIR)/metal_eco_spares.tcl > $(ECO_BUILD)/spares.log 2>&1; \
	status=$$?; grep -E '^(metal eco|  )' $(ECO_BUILD)/spares.log; exit $$status

# Show that the start check rejects every bad start, each with its own reason, and passes the real one. The
# bad copies and bad digest files are made from the real start and the release's digest file, so the check
# serves whichever release the fix starts from. A case names the real file as "start" and the release's
# digest file as "release".
metal-eco-start-bad: $(ECO_START_DEF) $(ECO_START_GDS) $(filter-out none,$(ECO_START_DIGESTS))
	@[ -f "$(ECO_START_DIGESTS)" ] || { echo "metal-eco-start-bad: FAIL needs the release's digest file, ECO_START_DIGESTS=$(ECO_START_DIGESTS)"; exit 1; }
	@taskset -c $(ECO_CPUS) python3 $(ECO_START_BAD_CASES)/make_cases.py --def $(ECO_START_DEF) --gds $(ECO_START_GDS) \
		--digests $(ECO_START_DIGESTS) --out $(ECO_START_BAD_OUT)
	@commit=$$(awk '$$1 == "commit" { print $$2 }' $(ECO_START_DIGESTS)); failures=0; \
	while IFS='|' read -r name def gds digests expected; do \
		case "$$name" in ''|'#'*) continue;; esac; \
		[ "$$def" = start ] && def=$(ECO_START_DEF) || def=$(ECO_START_BAD_OUT)/$$def; \
		[ "$$gds" = start ] && gds=$(ECO_START_GDS) || gds=$(ECO_START_BAD_OUT)/$$gds; \
		[ "$$digests" = release ] && digests=$(ECO_START_DIGESTS) || digests=$(ECO_START_BAD_OUT)/$$digests; \
		verdict=$$(taskset -c $(ECO_CPUS) python3 $(FLOW_DIR)/metal_eco_start.py check --digests $$digests \
			--def $$def --gds $$gds --commit $$commit | tail -1); \
		if ! echo "$$verdict" | grep -qF -- "$$expected"; then \
			echo "metal-eco-start-bad: $$name gave another verdict: $${verdict:-none}"; failures=$$((failures + 1)); \
		elif echo "$$verdict" | grep -q 'PASS'; then \
			echo "metal-eco-start-bad: $$name accepted as expected: $${verdict#metal eco start: }"; \
		else \
			echo "metal-eco-start-bad: $$name rejected: $${verdict#metal eco start: FAIL }"; \
		fi; \
	done < $(ECO_START_BAD_CASES)/expected.txt; \
	verdict=$$(taskset -c $(ECO_CPUS) python3 $(FLOW_DIR)/metal_eco_start.py check --digests $(ECO_START_DIGESTS) \
		--def $(ECO_START_DEF) --gds $(ECO_START_GDS) --commit $$commit | tail -1); \
	case "$$verdict" in *PASS*) echo "metal-eco-start-bad: the real start passes";; \
		*) echo "metal-eco-start-bad: the real start failed: $$verdict"; failures=$$((failures + 1));; esac; \
	if [ $$failures -ne 0 ]; then echo "metal-eco-start-bad: FAIL $$failures cases"; exit 1; fi; \
	echo "metal-eco-start-bad: every bad start was rejected"

# masks of the patched layout against the start's, layer by layer
ECO_MASK_THREADS ?= $(ECO_THREADS)
ECO_MASKS_REPORT ?= $(METAL_ECO_OUT)/masks.rpt
ECO_MASKS_BAD_CASES := tests/cases/mask_compare_bad
ECO_MASKS_BAD_OUT ?= $(ECO_BUILD)/masks_bad
ECO_LAYER_FILES := --properties $(PLATFORM_DIR)/KLayout/asap7.lyp --technology $(PLATFORM_DIR)/KLayout/asap7.lyt

$(ECO_MASKS_REPORT): $(ECO_START_GDS) $(METAL_ECO_OUT)/$(DESIGN_TOP).gds $(FLOW_DIR)/mask_compare.py
	@mkdir -p $(@D)
	@taskset -c $(ECO_CPUS) python3 $(FLOW_DIR)/mask_compare.py --before $(ECO_START_GDS) \
		--after $(METAL_ECO_OUT)/$(DESIGN_TOP).gds $(ECO_LAYER_FILES) --threads $(ECO_MASK_THREADS) --metal-only \
		--out $@.part | grep -E '^mask compare: .*(differ|PASS|FAIL)'; \
	status=$${PIPESTATUS[0]}; [ $$status -eq 0 ] || { echo "metal eco masks: see $@.part"; exit 1; }; mv $@.part $@

metal-eco-masks: $(ECO_MASKS_REPORT)

# Show that the comparison finds no change in the start itself, and finds or refuses each bad copy.
metal-eco-masks-bad: $(ECO_START_GDS)
	@taskset -c $(ECO_CPUS) python3 $(ECO_MASKS_BAD_CASES)/make_cases.py --gds $(ECO_START_GDS) --out $(ECO_MASKS_BAD_OUT)
	@failures=0; \
	while IFS='|' read -r name gds expected; do \
		case "$$name" in ''|'#'*) continue;; esac; \
		[ "$$gds" = start ] && gds=$(ECO_START_GDS) || gds=$(ECO_MASKS_BAD_OUT)/$$gds; \
		output=$$(taskset -c $(ECO_CPUS) python3 $(FLOW_DIR)/mask_compare.py --before $(ECO_START_GDS) --after $$gds \
			$(ECO_LAYER_FILES) --threads $(ECO_MASK_THREADS) --metal-only --out $(ECO_MASKS_BAD_OUT)/$$name.rpt 2>&1); \
		if echo "$$output" | grep -qF -- "$$expected"; then \
			echo "metal-eco-masks-bad: $$name: $$(echo "$$output" | grep -F -- "$$expected" | head -1 | sed 's/^mask compare: //')"; \
		else \
			echo "metal-eco-masks-bad: $$name gave another result: $$(echo "$$output" | tail -1)"; failures=$$((failures + 1)); \
		fi; \
	done < $(ECO_MASKS_BAD_CASES)/expected.txt; \
	if [ $$failures -ne 0 ]; then echo "metal-eco-masks-bad: FAIL $$failures cases"; exit 1; fi; \
	echo "metal-eco-masks-bad: every case gave its expected result"

# picture of the patched layout with the spares in use marked
ECO_SPARES_PICTURE ?= runs/fcx-spares-1.3.png
$(ECO_SPARES_PICTURE): $(METAL_ECO_OUT)/$(DESIGN_TOP).gds $(METAL_ECO_OUT)/$(DESIGN_TOP).def $(ECO_START_DEF) $(FLOW_DIR)/spares_picture.py
	@mkdir -p $(ECO_BUILD)
	@taskset -c $(ECO_CPUS) python3 $(FLOW_DIR)/spares_picture.py --gds $(METAL_ECO_OUT)/$(DESIGN_TOP).gds --def $(ECO_START_DEF) \
		--patched-def $(METAL_ECO_OUT)/$(DESIGN_TOP).def --out $@ --width 1000 > $(ECO_BUILD)/spares_picture.log 2>&1 \
		|| { cat $(ECO_BUILD)/spares_picture.log; exit 1; }
	@grep -E 'spares (taken|in use)|wrote' $(ECO_BUILD)/spares_picture.log

metal-eco-spares-picture: $(ECO_SPARES_PICTURE)
