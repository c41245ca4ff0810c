# Hand-off views for chip integration, from the routed databases, each
# checked in the tool that reads it
#
# Sessions run four at a time with one thread each, since the machine is
# shared with flow runs. The parallel sub-make reads this file alone, so it
# sets what it needs itself.

HANDOFF_MK := $(lastword $(MAKEFILE_LIST))
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON_EXE ?= python3
SLICE_SIGNOFF ?= build/signoff/slice_full
TOP_SIGNOFF ?= build/signoff/top_full
# Release 1.2 would hand off the ECO'd top: make handoff RELEASE=1.2
RELEASE ?= 1.1.2
HANDOFF_TOP_BUILD := $(if $(filter 1.2,$(RELEASE)),build/eco_top,build/top)
HANDOFF_TOP_TARGET := $(if $(filter 1.2,$(RELEASE)),eco-final,top-final)
HANDOFF_TOP_LEVEL := $(if $(filter 1.2,$(RELEASE)),kelvin_sce-eco,kelvin_sce)
export HANDOFF_TOP_BUILD
ifeq ($(RELEASE),1.2)
TOP_SIGNOFF := build/signoff/eco_full
endif

HANDOFF := build/handoff
HANDOFF_JOBS := 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LEVELS := kelvin_slice kelvin_sce
HANDOFF_OPENROAD := openroad -no_splash -threads 1 -exit
HANDOFF_SUBMAKE := $(MAKE) --no-print-directory -f $(HANDOFF_MK) -j$(HANDOFF_JOBS) -k
HANDOFF_SLICE := $(HANDOFF)/kelvin_slice
HANDOFF_TOP := $(HANDOFF)/kelvin_sce
HANDOFF_LOGS := $(HANDOFF)/logs

.PHONY: handoff handoff-views handoff-checks handoff-link handoff-gds handoff-spef handoff-sdc handoff-negative

# The databases come from the flow first, so that a clean checkout builds
# every view.
# The manifest checks the databases against the run identity of make signoff,
# which is written here only when the build folder has none.
handoff:
	$(MAKE) --no-print-directory slice-views $(HANDOFF_TOP_TARGET)
	@[ -f build/run_identity.txt ] || $(MAKE) --no-print-directory run-identity
	@start=$$(date +%s); rm -f $(HANDOFF_LOGS)/check_*.log; \
	$(HANDOFF_SUBMAKE) handoff-checks; status=$$?; \
	if [ $$status -eq 0 ]; then $(PYTHON_EXE) scripts/handoff/manifest.py --handoff $(HANDOFF) \
	    --slice-run $(SLICE_SIGNOFF) --top-run $(TOP_SIGNOFF) --top-build $(HANDOFF_TOP_BUILD) \
	    --top-level $(HANDOFF_TOP_LEVEL) || status=1; fi; \
	echo "handoff: $$(( $$(date +%s) - start )) s, $$(grep -h '^PASS ' $(HANDOFF_LOGS)/check_*.log | wc -l) checks passed, \
	$$(grep -h '^FAIL ' $(HANDOFF_LOGS)/check_*.log | wc -l) failed"; \
	exit $$status

# $(call handoff_session,LOG,COMMAND)
define handoff_session
	@mkdir -p $(dir $(1))
	@echo "$(notdir $(1))"
	@$(2) > $(1) 2>&1 || { tail -20 $(1); exit 1; }
endef

# A check prints one PASS or FAIL line; a tool error without one is a failure too.
# $(call handoff_check,LOG,COMMAND,NAME)
define handoff_check
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1; status=$$?; \
	verdict=$$(grep -E '^(PASS|FAIL) ' $(1) | tail -1); \
	if [ $$status -eq 0 ] && [[ "$$verdict" == PASS* ]]; then echo "$$verdict"; exit 0; fi; \
	grep -E '^(differs|missing|not annotated|\[ERROR|Error)' $(1) | head -8; \
	if [[ "$$verdict" != FAIL* ]]; then verdict="FAIL $(3): tool error, exit $$status, see $(1)"; echo "$$verdict" >> $(1); fi; \
	echo "$$verdict"; exit 1
endef

# slice views, as the flow wrote them
$(HANDOFF_SLICE)/kelvin_slice.lef: build/slice/views/kelvin_slice.lef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_SLICE)/kelvin_slice_%: build/slice/views/kelvin_slice_%
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_SLICE)/kelvin_slice.gds: build/slice/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# top layout, which holds the slices' layout
$(HANDOFF_TOP)/kelvin_sce.gds: $(HANDOFF_TOP_BUILD)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# netlists, and the top's abstract
$(HANDOFF_SLICE)/kelvin_slice.v $(HANDOFF_SLICE)/kelvin_slice.pg.v &: build/slice/final.odb scripts/handoff/netlist.tcl
	$(call handoff_session,$(HANDOFF_LOGS)/netlist_kelvin_slice.log,HANDOFF_LEVEL=kelvin_slice HANDOFF_DIR=$(HANDOFF) $(HANDOFF_OPENROAD) scripts/handoff/netlist.tcl)

$(HANDOFF_TOP)/kelvin_sce.v $(HANDOFF_TOP)/kelvin_sce.pg.v $(HANDOFF_TOP)/kelvin_sce.lef &: $(HANDOFF_TOP_BUILD)/final.odb scripts/handoff/netlist.tcl
	$(call handoff_session,$(HANDOFF_LOGS)/netlist_kelvin_sce.log,HANDOFF_LEVEL=kelvin_sce HANDOFF_DIR=$(HANDOFF) $(HANDOFF_OPENROAD) scripts/handoff/netlist.tcl)

# top parasitics, one extraction for every corner
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/kelvin_sce_$(corner).spef) &: $(HANDOFF_TOP_BUILD)/final.odb scripts/handoff/top_spef.tcl
	$(call handoff_session,$(HANDOFF_LOGS)/spef_kelvin_sce.log,HANDOFF_DIR=$(HANDOFF) $(HANDOFF_OPENROAD) scripts/handoff/top_spef.tcl)

# source constraints as sign-off reads them, from the project root
$(HANDOFF)/%.sdc: FORCE
	@mkdir -p $(dir $@)
	@cmp -s constraints/$(notdir $@) $@ || cp -v constraints/$(notdir $@) $@

# level's views read by a session at a corner
handoff_views_kelvin_slice = $(HANDOFF_SLICE)/kelvin_slice_$(1).spef
# The top reads the slice's early view at FF, as sign-off does.
handoff_slice_lib = $(HANDOFF_SLICE)/kelvin_slice_$(if $(filter FF,$(1)),FF_early,$(1)).lib
handoff_views_kelvin_sce = $(HANDOFF_TOP)/kelvin_sce_$(1).spef $(call handoff_slice_lib,$(1))
handoff_database_kelvin_slice := build/slice/final.odb
handoff_database_kelvin_sce := $(HANDOFF_TOP_BUILD)/final.odb

# numeric constraints of one level, mode and corner, and their check
# $(call handoff_numeric,LEVEL,MODE,CORNER)
define handoff_numeric
$(HANDOFF)/$(1)/constraints/$(1).$(2).$(3).sdc: $(HANDOFF)/$(1)/constraints/$(1).$(2).sdc $(HANDOFF)/$(1)/constraints/$(1).ports.sdc \
        $$(handoff_database_$(1)) $$(call handoff_views_$(1),$(3)) scripts/handoff/numeric_sdc.tcl scripts/handoff/load.tcl
	$$(call handoff_session,$(HANDOFF_LOGS)/numeric_$(1).$(2).$(3).log,HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) CORNER=$(3) HANDOFF_DIR=$(HANDOFF) $(HANDOFF_OPENROAD) scripts/handoff/numeric_sdc.tcl)

handoff-sdc-$(1).$(2).$(3): $(HANDOFF)/$(1)/constraints/$(1).$(2).$(3).sdc
	$$(call handoff_check,$(HANDOFF_LOGS)/check_sdc_$(1).$(2).$(3).log,HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) CORNER=$(3) HANDOFF_DIR=$(HANDOFF) $(HANDOFF_OPENROAD) scripts/handoff/check_sdc.tcl,sdc $(1) $(2) $(3))
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_numeric,$(level),$(mode),$(corner))))))

HANDOFF_SDC_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    handoff-sdc-$(level).$(mode).$(corner))))

HANDOFF_VIEWS := $(HANDOFF_SLICE)/kelvin_slice.lef $(HANDOFF_SLICE)/kelvin_slice.gds \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/kelvin_slice_$(corner).lib $(HANDOFF_SLICE)/kelvin_slice_$(corner).spef) \
    $(HANDOFF_SLICE)/kelvin_slice_FF_early.lib \
    $(HANDOFF_SLICE)/kelvin_slice.v $(HANDOFF_SLICE)/kelvin_slice.pg.v \
    $(HANDOFF_TOP)/kelvin_sce.gds $(HANDOFF_TOP)/kelvin_sce.lef $(HANDOFF_TOP)/kelvin_sce.v $(HANDOFF_TOP)/kelvin_sce.pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/kelvin_sce_$(corner).spef) \
    $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/constraints/$(level).$(mode).sdc \
        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/constraints/$(level).$(mode).$(corner).sdc)) \
        $(HANDOFF)/$(level)/constraints/$(level).ports.sdc)

handoff-views: $(HANDOFF_VIEWS)

# 1. the top's netlists link with the slice's abstract and each of its timing views
HANDOFF_LINK_CHECKS := handoff-link-SS handoff-link-TT handoff-link-FF handoff-link-SS-pg

$(HANDOFF_LINK_CHECKS): handoff-link-%: $(HANDOFF_SLICE)/kelvin_slice.lef $(HANDOFF_SLICE)/kelvin_slice_SS.lib $(HANDOFF_SLICE)/kelvin_slice_TT.lib \
        $(HANDOFF_SLICE)/kelvin_slice_FF.lib $(HANDOFF_SLICE)/kelvin_slice_FF_early.lib $(HANDOFF_TOP)/kelvin_sce.v $(HANDOFF_TOP)/kelvin_sce.pg.v
	$(call handoff_check,$(HANDOFF_LOGS)/check_link_$*.log,CORNER=$(firstword $(subst -, ,$*)) \
	    HANDOFF_NETLIST=$(HANDOFF_TOP)/kelvin_sce$(if $(findstring -pg,$*),.pg).v HANDOFF_DIR=$(HANDOFF) \
	    $(HANDOFF_OPENROAD) scripts/handoff/check_link.tcl,link $*)

handoff-link: $(HANDOFF_LINK_CHECKS)

# 2. each layout against its abstract, in KLayout
# 3. each parasitics file on its netlist
# $(call handoff_level_checks,LEVEL)
define handoff_level_checks
handoff-gds-$(1): $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef
	$$(call handoff_check,$(HANDOFF_LOGS)/check_gds_$(1).log,$(PYTHON_EXE) scripts/handoff/check_gds.py \
	    --gds $(HANDOFF)/$(1)/$(1).gds --lef $(HANDOFF)/$(1)/$(1).lef --top $(1),gds $(1))

$(foreach corner,$(HANDOFF_CORNERS),
handoff-spef-$(1).$(corner): $(HANDOFF)/$(1)/$(1).v $$(call handoff_views_$(1),$(corner)) $(HANDOFF_SLICE)/kelvin_slice.lef
	$$(call handoff_check,$(HANDOFF_LOGS)/check_spef_$(1).$(corner).log,HANDOFF_LEVEL=$(1) CORNER=$(corner) \
	    HANDOFF_DIR=$(HANDOFF) $(HANDOFF_OPENROAD) scripts/handoff/check_spef.tcl,spef $(1) $(corner))
)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_checks,$(level))))

HANDOFF_GDS_CHECKS := $(foreach level,$(HANDOFF_LEVELS),handoff-gds-$(level))
HANDOFF_SPEF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),handoff-spef-$(level).$(corner)))
handoff-gds: $(HANDOFF_GDS_CHECKS)
handoff-spef: $(HANDOFF_SPEF_CHECKS)

# 4. numeric constraints against their source
handoff-sdc: $(HANDOFF_SDC_CHECKS)

handoff-checks: handoff-views handoff-link handoff-gds handoff-spef handoff-sdc

.PHONY: $(HANDOFF_LINK_CHECKS) $(HANDOFF_GDS_CHECKS) $(HANDOFF_SPEF_CHECKS) $(HANDOFF_SDC_CHECKS)

# Each check must fail once on a broken copy of its view.
HANDOFF_NEGATIVE := $(HANDOFF)/negative

handoff-negative:
	@$(HANDOFF_SUBMAKE) handoff-views
	@mkdir -p $(HANDOFF_NEGATIVE)
	$(PYTHON_EXE) scripts/handoff/break_copy.py lef-size $(HANDOFF_SLICE)/kelvin_slice.lef $(HANDOFF_NEGATIVE)/kelvin_slice.lef
	$(PYTHON_EXE) scripts/handoff/break_copy.py spef-net $(HANDOFF_SLICE)/kelvin_slice_SS.spef $(HANDOFF_NEGATIVE)/kelvin_slice_SS.spef
	$(PYTHON_EXE) scripts/handoff/break_copy.py netlist-cell $(HANDOFF_TOP)/kelvin_sce.v $(HANDOFF_NEGATIVE)/kelvin_sce.v
	$(PYTHON_EXE) scripts/handoff/break_copy.py sdc-number $(HANDOFF_SLICE)/constraints/kelvin_slice.func.SS.sdc \
	    $(HANDOFF_NEGATIVE)/kelvin_slice.func.SS.sdc
	@$(HANDOFF_SUBMAKE) handoff-negative-gds handoff-negative-spef handoff-negative-link handoff-negative-sdc; status=$$?; \
	failed=$$(grep -h '^FAIL ' $(HANDOFF_NEGATIVE)/*.log | wc -l); \
	echo "handoff-negative: $$failed of 4 checks failed on their broken copy"; \
	[ $$failed -eq 4 ] && [ $$status -eq 0 ]

# $(call handoff_expect_failure,LOG,COMMAND,NAME)
define handoff_expect_failure
	@if $(2) > $(1) 2>&1; then echo "$(3) passed a broken copy"; exit 1; fi; \
	grep -E '^(differs|missing|not annotated|\[ERROR)' $(1) | head -3; \
	verdict=$$(grep -E '^FAIL ' $(1) | tail -1); \
	echo "$${verdict:-FAIL $(3): tool error, see $(1)}"; \
	[ -n "$$verdict" ] || echo "FAIL $(3): tool error" >> $(1)
endef

.PHONY: handoff-negative-gds handoff-negative-spef handoff-negative-link handoff-negative-sdc

handoff-negative-gds:
	$(call handoff_expect_failure,$(HANDOFF_NEGATIVE)/gds.log,$(PYTHON_EXE) scripts/handoff/check_gds.py \
	    --gds $(HANDOFF_SLICE)/kelvin_slice.gds --lef $(HANDOFF_NEGATIVE)/kelvin_slice.lef --top kelvin_slice,gds)

handoff-negative-spef:
	$(call handoff_expect_failure,$(HANDOFF_NEGATIVE)/spef.log,HANDOFF_LEVEL=kelvin_slice CORNER=SS HANDOFF_DIR=$(HANDOFF) \
	    HANDOFF_SPEF=$(HANDOFF_NEGATIVE)/kelvin_slice_SS.spef $(HANDOFF_OPENROAD) scripts/handoff/check_spef.tcl,spef)

handoff-negative-link:
	$(call handoff_expect_failure,$(HANDOFF_NEGATIVE)/link.log,CORNER=SS HANDOFF_DIR=$(HANDOFF) \
	    HANDOFF_NETLIST=$(HANDOFF_NEGATIVE)/kelvin_sce.v $(HANDOFF_OPENROAD) scripts/handoff/check_link.tcl,link)

handoff-negative-sdc:
	$(call handoff_expect_failure,$(HANDOFF_NEGATIVE)/sdc.log,HANDOFF_LEVEL=kelvin_slice HANDOFF_MODE=func CORNER=SS \
	    HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$(HANDOFF_NEGATIVE)/kelvin_slice.func.SS.sdc $(HANDOFF_OPENROAD) \
	    scripts/handoff/check_sdc.tcl,sdc)

.PHONY: FORCE
FORCE:
