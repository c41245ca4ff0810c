# Release 1.2 layout: the functional ECO on release 1.1's routed top, included
# by the top Makefile after flow/eco.mk
#
# Order: eco-patch (the cells that the resynthesized RTL adds), eco-change
# (patch, sweep, placement in free sites, repair), eco-route (the touched
# nets), eco-vt (SLVT twins on short paths), eco-final (fill, database, GDS).
# Release 1.1's database and scripts are read, never written.

ECO_TOP := build/eco_top
ECO_TOP_RUN := $(ECO_TOP)/run

.PHONY: eco-patch eco-change eco-route eco-vt eco-final

$(ECO_TOP)/patch.sha: $(TOP_BUILD)/synth/1_synth.v $(ECO_BUILD)/synth/1_synth.v $(SLICE_BUILD)/views/kelvin_slice.lef FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^) scripts/eco_patch.py,$(ECO_QUIET))

# With no error response the changed walker behaves as release 1.1's: the
# new registers and the sticky error bit stay 0, which is where the new
# logic's gates reduce to nets that the routed design already has.
ECO_QUIET := u_walker/axi_error

$(ECO_TOP)/patch.tcl: $(ECO_TOP)/patch.sha
	$(PYTHON_EXE) scripts/eco_patch.py --old $(TOP_BUILD)/synth/1_synth.v --new $(ECO_BUILD)/synth/1_synth.v \
	    --lef $(SLICE_BUILD)/views/kelvin_slice.lef --quiet $(ECO_QUIET) --work $(ECO_TOP)/patch --out $@ > $(ECO_TOP)/patch.log
	@head -5 $(ECO_TOP)/patch.log

eco-patch: $(ECO_TOP)/patch.tcl

$(ECO_TOP)/change.sha: $(TOP_BUILD)/final.odb $(ECO_TOP)/patch.tcl FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^) $(TOP_BUILD)/reports/final_SS.spef $(TOP_SDC) $(SLICE_BUILD)/views/kelvin_slice_SS.lib $(SLICE_BUILD)/views/kelvin_slice_FF.lib $(STAGE_TCL) flow/scripts/change_eco.tcl,)

$(ECO_TOP)/1_change.odb: $(ECO_TOP)/change.sha
	$(call openroad_stage,flow/scripts/change_eco.tcl,$(ECO_TOP)/logs/1_change.log,KELVIN_LEVEL=top KELVIN_TREE=1 KELVIN_CORNERS='SS FF' KELVIN_IN=$(TOP_BUILD)/final.odb KELVIN_SPEF=$(TOP_BUILD)/reports/final_SS.spef KELVIN_PATCH=$(ECO_TOP)/patch.tcl KELVIN_OUT=$@)

eco-change: $(ECO_TOP)/1_change.odb

$(ECO_TOP)/route.sha: $(ECO_TOP)/1_change.odb FORCE
	$(call content_stamp,$@,$< $(STAGE_TCL) flow/scripts/change_route.tcl flow/scripts/change_route.sh,)

$(ECO_TOP)/2_route.odb: $(ECO_TOP)/route.sha
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	@echo "flow/scripts/change_route.sh > $(ECO_TOP)/logs/2_route.log"
	@/usr/bin/time -f 'elapsed %e s, peak %M kB' bash flow/scripts/change_route.sh $(ECO_TOP)/1_change.odb $@ $(ECO_TOP) \
	    > $(ECO_TOP)/logs/2_route.log 2>&1 || { tail -20 $(ECO_TOP)/logs/2_route.log; exit 1; }
	@tail -1 $(ECO_TOP)/logs/2_route.log

eco-route: $(ECO_TOP)/2_route.odb

$(ECO_TOP)/vt.sha: $(ECO_TOP)/2_route.odb FORCE
	$(call content_stamp,$@,$< $(TOP_SDC) $(SLICE_BUILD)/views/kelvin_slice_SS.lib $(SLICE_BUILD)/views/kelvin_slice_FF.lib $(STAGE_TCL) flow/scripts/extract.tcl flow/scripts/vt_eco.tcl flow/scripts/vt_swap.tcl,)

$(ECO_TOP)/3_vt.odb: $(ECO_TOP)/vt.sha
	$(call openroad_stage,flow/scripts/extract.tcl,$(ECO_TOP)/logs/3_extract.log,KELVIN_IN=$(ECO_TOP)/2_route.odb KELVIN_SPEF=$(ECO_TOP)/reports/routed.spef)
	$(call openroad_stage,flow/scripts/vt_eco.tcl,$(ECO_TOP)/logs/3_vt.log,KELVIN_LEVEL=top KELVIN_TREE=1 KELVIN_CORNERS='SS FF' KELVIN_IN=$(ECO_TOP)/2_route.odb KELVIN_SPEF=$(ECO_TOP)/reports/routed.spef KELVIN_OUT=$@)

eco-vt: $(ECO_TOP)/3_vt.odb

# finish.tcl writes its reports under build/top, so it runs from the route's
# folder, whose build/top is this one
$(ECO_TOP)/final.sha: $(ECO_TOP)/3_vt.odb $(SLICE_BUILD)/final.gds FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^) $(TOP_SDC) $(STAGE_TCL) flow/scripts/finish.tcl flow/scripts/stream.py,)

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.sha
	@echo "openroad flow/scripts/finish.tcl > $(ECO_TOP)/logs/4_finish.log"
	@cd $(ECO_TOP_RUN) && KELVIN_LEVEL=top KELVIN_TREE=1 KELVIN_IN=$(CURDIR)/$(ECO_TOP)/3_vt.odb KELVIN_OUT=$(CURDIR)/$@ \
	    /usr/bin/time -f 'elapsed %e s, peak %M kB' $(OPENROAD) flow/scripts/finish.tcl > $(CURDIR)/$(ECO_TOP)/logs/4_finish.log 2>&1 \
	    || { tail -20 $(CURDIR)/$(ECO_TOP)/logs/4_finish.log; exit 1; }
	@tail -1 $(ECO_TOP)/logs/4_finish.log
	GDS_ALLOW_EMPTY='fake.*' $(PYTHON_EXE) flow/scripts/stream.py --def $(ECO_TOP)/final.def --top kelvin_sce --out $(ECO_TOP)/final.gds \
	    --lef $(SLICE_BUILD)/views/kelvin_slice.lef --block-gds $(SLICE_BUILD)/final.gds \
	    > $(ECO_TOP)/logs/5_stream.log 2>&1 || { tail -20 $(ECO_TOP)/logs/5_stream.log; exit 1; }
	@tail -1 $(ECO_TOP)/logs/5_stream.log

eco-final: $(ECO_TOP)/final.odb

# The committed exceptions of the frozen check must be the ones that the ECO
# wrote; a run against tests/cases/eco_except/stale.toml must fail.
.PHONY: eco-except-check
eco-except-check: $(ECO_TOP)/1_change.odb
	diff -u signoff/kelvin_sce_eco.frozen.toml $(ECO_TOP)/frozen_except.toml
	@if diff -q tests/cases/eco_except/stale.toml $(ECO_TOP)/frozen_except.toml > /dev/null; then \
	    echo "eco-except-check: the stale list matched"; exit 1; \
	else echo "eco-except-check: a stale list differs, as it must"; fi

# the area that the ECO changed, for its record
.PHONY: eco-image
eco-image: $(ECO_TOP)/final.odb
	$(PYTHON_EXE) flow/scripts/eco_image.py --def $(ECO_TOP)/final.def --start $(TOP_BUILD)/final.def \
	    --report $(ECO_TOP)/change_eco.rpt --lef $(SLICE_BUILD)/views/kelvin_slice.lef --out $(ECO_TOP)/eco_area.png
