# ============================================================================
# checks.mk  Project checks beside the sign-off command
# ============================================================================

FLOW_OUT ?= build/flow

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Synthesized netlist until the final one exists, then override on the
# command line (make check-slvt CHECK_NETLIST=build/flow/7_final.odb)
CHECK_NETLIST ?= $(FLOW_OUT)/1_synth.v
SCAN_DB       ?= $(FLOW_OUT)/4_place.odb
LAYOUT_DB     ?= $(FLOW_OUT)/4_place.odb
POWER_NETLIST ?= $(FLOW_OUT)/1_synth.v
POWER_SPEF    ?=
XPROP_NETLIST ?=
LAYOUT_GDS    ?= $(FLOW_OUT)/7_final.gds

CHECKS := check-slvt check-gating check-xprop check-scan check-idle-power check-utilization check-tip-spacing

.PHONY: checks clock-report lookup-timing $(CHECKS)

checks: $(CHECKS)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

check-slvt: $(CHECK_NETLIST)
	python3 scripts/check_slvt.py $(CHECK_NETLIST)

check-gating: $(CHECK_NETLIST)
	python3 scripts/check_gating.py $(CHECK_NETLIST)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Empty XPROP_NETLIST simulates the RTL
check-xprop: $(XPROP_NETLIST)
	NETLIST=$(XPROP_NETLIST) bash scripts/check_xprop.sh

check-scan: $(SCAN_DB)
	python3 scripts/check_scan.py $(SCAN_DB)

check-idle-power: $(POWER_NETLIST) $(POWER_SPEF)
	python3 scripts/check_idle_power.py $(POWER_NETLIST) $(POWER_SPEF)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

check-utilization: $(LAYOUT_DB)
	ODB=$(LAYOUT_DB) openroad -no_init -exit scripts/check_utilization.tcl

# The kit's deck drops most tip-to-side and tip-to-tip gaps on M1 to M3,
# so the whole GDS is measured here against the design rule manual
check-tip-spacing: $(LAYOUT_GDS)
	python3 scripts/check_tip_spacing.py $(LAYOUT_GDS)

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# Insertion delay, skew and port-register spread of the final database, one
# corner a session, for the run records
clock-report:
	for corner in SS TT FF; do \
	    CORNER=$$corner FLOW_OUT=$(FLOW_OUT) openroad -no_init -exit scripts/clock_report.tcl || exit 1; \
	done

# ----------------------------------------------------------------------------
# Lookup pipeline
# ----------------------------------------------------------------------------

# Setup of the host lookup pipeline in func at SS, collars on their
# functional select, on the final database and its parasitics
lookup-timing:
	ODB=$(FLOW_OUT)/7_final.odb SPEF=$(FLOW_OUT)/7_final.spef FLOW_OUT=$(FLOW_OUT) \
	    openroad -no_init -exit scripts/lookup_timing.tcl
