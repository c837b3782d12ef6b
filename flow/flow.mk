# ============================================================================
# flow.mk  Synthesis to GDS with the team's own Tcl
# ============================================================================

FLOW_OUT       ?= build/flow
FLOW_MODES     := func mbist shift

RTL_FILES  := rtl/lme_pkg.sv $(filter-out rtl/lme_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES  := $(wildcard sdc/*.sdc)
FLOW_SHARE := flow/common.tcl flow/checks.tcl

YOSYS    := TERM=xterm TMPDIR=/tmp FLOW_OUT=$(FLOW_OUT) yosys -c
OPENROAD := FLOW_OUT=$(FLOW_OUT) openroad -no_init -exit
STAMPS   := $(FLOW_OUT)/stamps

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when its file's content changes, so a saved
# file without edits does not restart the flow
$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

stamps = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(FLOW_OUT)/1_synth.v: $(call stamps,$(RTL_FILES) flow/1_synth.tcl $(FLOW_SHARE))
	@mkdir -p $(FLOW_OUT)/logs
	RTL_FILES="$(abspath $(RTL_FILES))" \
	    $(YOSYS) flow/1_synth.tcl > $(FLOW_OUT)/logs/1_synth.log 2>&1 \
	    || (tail -20 $(FLOW_OUT)/logs/1_synth.log; exit 1)
	@grep -A3 "Number of cells\|Chip area" $(FLOW_OUT)/reports/synth_stat.txt | head -8

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/1_synth.v $(call stamps,flow/2_floorplan.tcl $(FLOW_SHARE))
	$(OPENROAD) flow/2_floorplan.tcl > $(FLOW_OUT)/logs/2_floorplan.log 2>&1 \
	    || (tail -20 $(FLOW_OUT)/logs/2_floorplan.log; exit 1)
	@grep "^Outline\|^Directory\|^Scan\|^Clock gates" $(FLOW_OUT)/logs/2_floorplan.log

$(FLOW_OUT)/3_pdn.odb: $(FLOW_OUT)/2_floorplan.odb $(call stamps,flow/3_pdn.tcl $(FLOW_SHARE))
	$(OPENROAD) flow/3_pdn.tcl > $(FLOW_OUT)/logs/3_pdn.log 2>&1 \
	    || (tail -20 $(FLOW_OUT)/logs/3_pdn.log; exit 1)

$(FLOW_OUT)/4_gpl.odb: $(FLOW_OUT)/3_pdn.odb $(call stamps,flow/4_gpl.tcl flow/scan_stitch.tcl $(FLOW_SHARE) $(SDC_FILES))
	$(OPENROAD) flow/4_gpl.tcl > $(FLOW_OUT)/logs/4_gpl.log 2>&1 \
	    || (tail -20 $(FLOW_OUT)/logs/4_gpl.log; exit 1)
	@grep "^Scan stitch\|^Constraints\|^Macros\|^Supplies" $(FLOW_OUT)/logs/4_gpl.log

$(FLOW_OUT)/4_place.odb: $(FLOW_OUT)/4_gpl.odb $(call stamps,flow/4_place.tcl $(FLOW_SHARE) $(SDC_FILES))
	$(OPENROAD) flow/4_place.tcl > $(FLOW_OUT)/logs/4_place.log 2>&1 \
	    || (tail -20 $(FLOW_OUT)/logs/4_place.log; exit 1)

$(FLOW_OUT)/5_cts.odb: $(FLOW_OUT)/4_place.odb $(call stamps,flow/5_cts.tcl $(FLOW_SHARE) $(SDC_FILES))
	$(OPENROAD) flow/5_cts.tcl > $(FLOW_OUT)/logs/5_cts.log 2>&1 \
	    || (tail -20 $(FLOW_OUT)/logs/5_cts.log; exit 1)

$(FLOW_OUT)/5_hold.odb: $(FLOW_OUT)/5_cts.odb $(call stamps,flow/5_hold.tcl $(FLOW_SHARE) $(SDC_FILES))
	$(OPENROAD) flow/5_hold.tcl > $(FLOW_OUT)/logs/5_hold.log 2>&1 \
	    || (tail -20 $(FLOW_OUT)/logs/5_hold.log; exit 1)

$(FLOW_OUT)/6_grt.odb: $(FLOW_OUT)/5_hold.odb $(call stamps,flow/6_grt.tcl $(FLOW_SHARE) $(SDC_FILES))
	$(OPENROAD) flow/6_grt.tcl > $(FLOW_OUT)/logs/6_grt.log 2>&1 \
	    || (tail -20 $(FLOW_OUT)/logs/6_grt.log; exit 1)

$(FLOW_OUT)/6_route.odb: $(FLOW_OUT)/6_grt.odb $(call stamps,flow/6_route.tcl flow/fill.tcl $(FLOW_SHARE))
	$(if $(ROUTE_END_ITER),ROUTE_END_ITER=$(ROUTE_END_ITER)) $(OPENROAD) flow/6_route.tcl > $(FLOW_OUT)/logs/6_route.log 2>&1 \
	    || (tail -20 $(FLOW_OUT)/logs/6_route.log; exit 1)

$(FLOW_OUT)/6_route.spef: $(FLOW_OUT)/6_route.odb $(call stamps,flow/6_extract.tcl $(FLOW_SHARE))
	$(OPENROAD) flow/6_extract.tcl > $(FLOW_OUT)/logs/6_extract.log 2>&1 \
	    || (tail -20 $(FLOW_OUT)/logs/6_extract.log; exit 1)

$(FLOW_OUT)/6_eco_grt.odb: $(FLOW_OUT)/6_route.odb $(FLOW_OUT)/6_route.spef $(call stamps,flow/6_eco.tcl $(FLOW_SHARE) $(SDC_FILES))
	$(OPENROAD) flow/6_eco.tcl > $(FLOW_OUT)/logs/6_eco.log 2>&1 \
	    || (tail -20 $(FLOW_OUT)/logs/6_eco.log; exit 1)

# Exit status 3 asks for another attempt (flow/6_eco_route.tcl)
$(FLOW_OUT)/6_eco.odb: $(FLOW_OUT)/6_eco_grt.odb $(call stamps,flow/6_eco_route.tcl flow/fill.tcl $(FLOW_SHARE))
	@rm -f $(FLOW_OUT)/6_eco_retry.txt
	@for attempt in 1 2 3 4 5 6; do \
	    log=$(FLOW_OUT)/logs/6_eco_route_$$attempt.log; \
	    echo "ECO route attempt $$attempt: $$log"; \
	    $(OPENROAD) flow/6_eco_route.tcl > $$log 2>&1; status=$$?; \
	    [ $$status -eq 0 ] && exit 0; \
	    [ $$status -eq 3 ] || { tail -20 $$log; exit 1; }; \
	    grep "^ECO route" $$log; \
	done; \
	echo "ECO route: no clean attempt in six"; exit 1

$(FLOW_OUT)/6_drc_fix.odb: $(FLOW_OUT)/6_eco.odb $(call stamps,flow/6_drc_fix.tcl $(FLOW_SHARE))
	$(OPENROAD) flow/6_drc_fix.tcl > $(FLOW_OUT)/logs/6_drc_fix.log 2>&1 \
	    || (tail -20 $(FLOW_OUT)/logs/6_drc_fix.log; exit 1)
	@grep "^DRC fix" $(FLOW_OUT)/logs/6_drc_fix.log

$(FLOW_OUT)/7_final.odb: $(FLOW_OUT)/6_drc_fix.odb $(call stamps,flow/7_finish.tcl flow/stream.py $(FLOW_SHARE))
	$(OPENROAD) flow/7_finish.tcl > $(FLOW_OUT)/logs/7_finish.log 2>&1 \
	    || (tail -20 $(FLOW_OUT)/logs/7_finish.log; exit 1)

# ----------------------------------------------------------------------------
# Reports by mode
# ----------------------------------------------------------------------------

$(FLOW_OUT)/reports/%_summary.rpt: $(FLOW_OUT)/%.odb flow/report.tcl flow/checks.tcl
	@rm -f $@
	@for mode in $(FLOW_MODES); do \
	    STAGE=$* MODE=$$mode $(OPENROAD) flow/report.tcl > $(FLOW_OUT)/logs/$*_$$mode.log 2>&1 \
	        || { tail -20 $(FLOW_OUT)/logs/$*_$$mode.log; exit 1; }; \
	    grep "^$*" $(FLOW_OUT)/logs/$*_$$mode.log >> $@; \
	done
	@cat $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# CI stops at global placement, whose database the floorplan check and the
# early sign-off read
check_floorplan: $(FLOW_OUT)/4_gpl.odb
	ODB=$(FLOW_OUT)/4_gpl.odb $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: synth floorplan pdn gpl place cts hold grt route eco drc_fix finish check_floorplan FORCE

synth:     $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
pdn:       $(FLOW_OUT)/3_pdn.odb
gpl:       $(FLOW_OUT)/4_gpl.odb $(FLOW_OUT)/reports/4_gpl_summary.rpt
place:     $(FLOW_OUT)/4_place.odb $(FLOW_OUT)/reports/4_place_summary.rpt
cts:       $(FLOW_OUT)/5_cts.odb $(FLOW_OUT)/reports/5_cts_summary.rpt
hold:      $(FLOW_OUT)/5_hold.odb $(FLOW_OUT)/reports/5_hold_summary.rpt
grt:       $(FLOW_OUT)/6_grt.odb
route:     $(FLOW_OUT)/6_route.odb $(FLOW_OUT)/reports/6_route_summary.rpt
eco:       $(FLOW_OUT)/6_eco.odb $(FLOW_OUT)/reports/6_eco_summary.rpt
drc_fix:   $(FLOW_OUT)/6_drc_fix.odb
finish:    $(FLOW_OUT)/7_final.odb $(FLOW_OUT)/reports/7_final_summary.rpt
