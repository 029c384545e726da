# Metal-only ECO on a routed release

ECO_PATCH ?= eco/neutral_inverter_pair.eco
ECO_RELEASE ?=
ECO_BUILD ?= $(BUILD)/eco
ECO_CPUS ?= $(BACKEND_CPUS)
ECO_THREADS ?= $(BACKEND_THREADS)
ECO_SIGNOFF_CONFIG := signoff/fcx-eco.toml
ECO_SIGNOFF_OUT ?= $(ECO_BUILD)/signoff
ECO_SIGNOFF_FLAGS ?=
ECO_BAD_CASES := tests/cases/metal_eco_bad
# The router may move other nets to make way for the patch's. None may move unless this is raised.
ECO_OTHER_NETS_MAX ?= 0

# start layout
# By default the start is this checkout's own final layout. With ECO_RELEASE the commit is extracted into a
# folder of its own and its flow builds the start there, in a clean environment, so that no setting of this
# checkout reaches the release's build.
ifeq ($(ECO_RELEASE),)
ECO_LAYOUT_BUILD := $(BACKEND_BUILD)
else
ECO_RELEASE_COMMIT := $(shell git rev-parse --short=12 '$(ECO_RELEASE)^{commit}')
ifeq ($(ECO_RELEASE_COMMIT),)
$(error ECO_RELEASE=$(ECO_RELEASE) names no commit)
endif
ECO_RELEASE_DIR := $(ECO_BUILD)/release-$(ECO_RELEASE_COMMIT)
ECO_LAYOUT_BUILD := $(ECO_RELEASE_DIR)/build/fcx
endif
ECO_START := $(ECO_LAYOUT_BUILD)/final/$(DESIGN_TOP).odb
ECO_START_DEF := $(ECO_LAYOUT_BUILD)/final/$(DESIGN_TOP).def
ECO_START_SPEF := $(ECO_LAYOUT_BUILD)/final/$(DESIGN_TOP).spef
METAL_ECO_OUT := $(ECO_LAYOUT_BUILD)/metal_eco
ECO_CLEAN_ENV := env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 TMPDIR=/tmp FLOW_HOME="$$FLOW_HOME" \
	PDK_ROOT="$$PDK_ROOT" PYENV_ROOT="$$PYENV_ROOT"

export ECO_PATCH ECO_START_SPEF ECO_OTHER_NETS_MAX

.PHONY: metal-eco metal-eco-start metal-eco-check metal-eco-bad metal-eco-signoff metal-eco-spares

ifneq ($(ECO_RELEASE),)
$(ECO_RELEASE_DIR)/Makefile:
	@echo "metal eco: extracting $(ECO_RELEASE) ($(ECO_RELEASE_COMMIT)) into $(ECO_RELEASE_DIR)"
	@mkdir -p $(ECO_RELEASE_DIR)
	@git archive --format=tar $(ECO_RELEASE_COMMIT) | tar -x -C $(ECO_RELEASE_DIR)

$(ECO_START_DEF): $(ECO_RELEASE_DIR)/Makefile
	@echo "metal eco: building the final layout of $(ECO_RELEASE_COMMIT) in $(ECO_RELEASE_DIR)"
	@cd $(ECO_RELEASE_DIR) && $(ECO_CLEAN_ENV) $(MAKE) --no-print-directory final \
		FLOW_CPUS=$(ECO_CPUS) BACKEND_CPUS=$(ECO_CPUS) FLOW_THREADS=$(ECO_THREADS) BACKEND_THREADS=$(ECO_THREADS)
endif

metal-eco-start: $(ECO_START_DEF)

# Check the patch against the start layout, without changing it.
metal-eco-check: $(ECO_START_DEF)
	@ECO_START=$(ECO_START) taskset -c $(ECO_CPUS) $(PNR) -exit -no_splash -threads 1 $(FLOW_DIR)/metal_eco_check.tcl \
		2>&1 | grep -E '^(metal eco|  )'; exit $${PIPESTATUS[0]}

# the patched layout: database, DEF, netlist and SPEF, then GDS
$(METAL_ECO_OUT)/$(DESIGN_TOP).def: $(ECO_START_DEF) $(ECO_PATCH) $(FLOW_DIR)/metal_eco.tcl $(FLOW_DIR)/metal_eco_patch.tcl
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

# sign-off of the patched layout, with the start as the frozen reference
metal-eco-signoff: $(METAL_ECO_OUT)/$(DESIGN_TOP).gds
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) -D layout=$(ECO_LAYOUT_BUILD) -j $(ECO_THREADS) $(ECO_SIGNOFF_FLAGS)

# free spares by cluster, and around one cluster the nets with their slack
ECO_CLUSTER ?=
ECO_RADIUS ?= 15
metal-eco-spares: $(ECO_START_DEF)
	@mkdir -p $(ECO_BUILD)
	@ECO_START=$(ECO_START) ECO_CLUSTER=$(ECO_CLUSTER) ECO_RADIUS=$(ECO_RADIUS) taskset -c $(ECO_CPUS) \
		$(PNR) -exit -no_splash -threads $(ECO_THREADS) $(FLOW_DIR)/metal_eco_spares.tcl > $(ECO_BUILD)/spares.log 2>&1; \
	status=$$?; grep -E '^(metal eco|  )' $(ECO_BUILD)/spares.log; exit $$status
